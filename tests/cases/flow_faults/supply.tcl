# ============================================================================
# supply.tcl : placed tile with a ground pin off VSS, for the checks
# ============================================================================

# Deliberate fault: the first scan flop by name has its VSS pin on a net of its
# own, which global_connect leaves alone because the pin is not free.
set db [odb::dbDatabase_create]
odb::read_db $db $::env(FAULT_SOURCE)
set block [[$db getChip] getBlock]

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops [$inst getName]
    }
}
if {![llength $flops]} {
    error "supply: no scan flop in [$block getName]"
}
set flop [$block findInst [lindex [lsort $flops] 0]]

set pin [$flop findITerm VSS]
$pin disconnect
$pin connect [odb::dbNet_create $block loose_ground]

odb::write_db $db $::env(FAULT_ODB)
