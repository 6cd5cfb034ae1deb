# ============================================================================
# check_power.tcl : standard-cell power of one level per activity file
# ============================================================================

source flow/common.tcl

# Layout, views and constraints at the power corner
read_kit {SS}
read_db $::env(POWER_ODB)
set ::env(SIGNOFF_MODE) 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# Nets that share a cell's name take their names in the SPEF copy
foreach {old new} $::env(POWER_RENAMED) {
    [[ord::get_db_block] findNet $old] rename $new
}
if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
} else {
    estimate_parasitics -placement
}

# POWER_RUNS holds pairs of an activity file and the scope of one copy
foreach {activity scope} $::env(POWER_RUNS) {
    puts "POWER run $activity $scope"
    read_saif -scope $scope $activity
    report_activity_annotation
    report_power -digits 6
}
puts "POWER done"
