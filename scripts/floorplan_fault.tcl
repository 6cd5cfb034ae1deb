# ============================================================================
# floorplan_fault.tcl : placed tile with two pins swapped, for the check
# ============================================================================

# Deliberate fault: ctl_row_valid and ctl_row_test trade places, so the frozen
# pin order breaks while every other rule still holds.
set build $::env(BUILD_DIR)
set db [odb::dbDatabase_create]
odb::read_db $db $build/place.odb
set block [[$db getChip] getBlock]

set boxes {}
foreach name {ctl_row_valid ctl_row_test} {
    set pin [lindex [[$block findBTerm $name] getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    lappend boxes [list $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach this $boxes other [lreverse $boxes] {
    set pin [lindex $this 0]
    lassign $other - layer x_low y_low x_high y_high
    foreach box [$pin getBoxes] {
        odb::dbBox_destroy $box
    }
    odb::dbBox_create $pin $layer $x_low $y_low $x_high $y_high
}

odb::write_db $db $build/fault.odb
