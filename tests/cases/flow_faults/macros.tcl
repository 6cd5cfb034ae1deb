# ============================================================================
# macros.tcl : top floorplan with four illegal macros, for the checks
# ============================================================================

# Deliberate faults, one a macro: tile 0 leaves the core westward, bank 1 lies
# on bank 0, bank 15 sits on the logic column, and bank 9 is merely PLACED.
set db [odb::dbDatabase_create]
odb::read_db $db $::env(FAULT_SOURCE)
set block [[$db getChip] getBlock]

# A FIRM instance refuses a new origin, so it is released for the move.
proc move {block name x y} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "macros: no instance $name"
    }
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    return $inst
}

set tile [$block findInst u_tile0]
move $block u_tile0 0 [lindex [$tile getLocation] 1]

set bank_0 [$block findInst {gen_bank\[0\].u_bank.u_ram}]
move $block {gen_bank\[1\].u_bank.u_ram} {*}[$bank_0 getLocation]

set bank_15 [$block findInst {gen_bank\[15\].u_bank.u_ram}]
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax] - [[$bank_15 getMaster] getWidth]) / 2}]
move $block {gen_bank\[15\].u_bank.u_ram} $middle [lindex [$bank_15 getLocation] 1]

[move $block {gen_bank\[9\].u_bank.u_ram} {*}[[$block findInst {gen_bank\[9\].u_bank.u_ram}] getLocation]] \
    setPlacementStatus PLACED

odb::write_db $db $::env(FAULT_ODB)
