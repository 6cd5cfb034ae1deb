# ============================================================================
# final.tcl : fill, final database, extraction and timing
# ============================================================================

source flow/common.tcl

set ::clock_tree_built 1
# A level with an ECO stage starts from its database.
load_checkpoint [expr {[info exists ::env(FINAL_FROM)] ? $::env(FINAL_FROM) : "route"}] $sdc_func $repair_corners
set_propagated_clock [all_clocks]

# A net that takes an instance's name breaks the Verilog and SPEF readers of
# the netlist, so such a net is renamed.
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        puts "final: net [$net getName] renamed [$net getName]_net, apart from the instance of that name"
        $net rename [$net getName]_net
    }
}

# Fill
filler_placement $fill_cells
check_placement -verbose
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
report_cells final

# The database and the DEF are written before extraction, which drops the
# router's patches. The database keeps a scratch name until the stage ends.
write_db $build/final.odb.part
write_def $build/final.def
write_verilog -remove_cells [concat $fill_cells [list $tap_cell]] $build/final.v

# ============================================================================
# Extraction
# ============================================================================

# The kit has one set of extraction rules, so one extraction serves every
# corner. Each corner still reads it on its own, because a single unnamed
# read leaves the fast corner's hold a few ps off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/final.spef
foreach corner $repair_corners {
    read_spef -corner $corner $build/final.spef
}
reread_constraints $sdc_func {
    foreach corner $::repair_corners {
        read_spef -corner $corner $::build/final.spef
    }
}

# ============================================================================
# Reports
# ============================================================================

report_stage_timing final $repair_corners "Final $design from extracted parasitics, [join $repair_corners { and }], [file tail $sdc_func]"
report_power -scene [lindex $repair_corners 0] > $build/final.power.txt

file rename -force $build/final.odb.part $build/final.odb
