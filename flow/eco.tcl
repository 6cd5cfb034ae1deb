# ============================================================================
# eco.tcl : hold repair on the routed database from extraction
# ============================================================================
#
# make top-eco. Not on the way to the final stage. In its first run on the
# routed top, with the extraction in the same session, detailed_route stopped
# with a segmentation fault after "bp.y() >= ep.y()" errors. With the SPEF of
# flow/extract.tcl (r09), 184 cells were added, and the router went through
# its first iteration (1,202 violations left) and half of the second without
# that error before it was stopped to free memory. On r10, with 952 cells
# added, it left 1,279 and then 409 violations, and stopped in its third
# iteration with DRT-1231 (no access point) at a register's D pin on a net
# that the ECO had not touched. Each iteration took 10 to 25 minutes.

source flow/common.tcl

set ::clock_tree_built 1
load_checkpoint route $sdc_func $repair_corners
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach adjustment $route_adjustments {
    set_global_routing_layer_adjustment {*}$adjustment
}

# ============================================================================
# Parasitics
# ============================================================================

# Routed clock lines to the banks came out later than global routing had
# estimated them, which left the banks' 50 ps hold short by up to 48 ps at
# FF. Hold is repaired here on the parasitics of flow/extract.tcl.
foreach corner $repair_corners {
    read_spef -corner $corner $build/route.spef
}
report_stage_timing eco.before $repair_corners "Routed $design before the ECO, extracted, [join $repair_corners { and }], [file tail $sdc_func]"

# ============================================================================
# Repair
# ============================================================================

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental

# buffer_ports passes over inputs under case analysis, so their nets are
# driven by the port alone, and repair leaves them so. test_mode's net read
# 535 ps of slew at SS against 320 ps in sign-off (r09).
foreach port {test_mode} {
    insert_buffer -buffer_cell $port_buffer -net $port -buffer_name input_$port
}
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin $hold_margin_ps

# Only new and resized cells move in legalization.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of every net on a new, resized or moved cell are routed again.
set changed 0
set nets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
        }
    }
}
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set added [expr {[llength [$block getInsts]] - [dict size $before]}]
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        incr resized
    }
}
puts "eco: $added cells added, $resized resized, [expr {$changed - $added - $resized}] moved, [dict size $nets] nets routed again"
global_route -end_incremental -congestion_report_file $build/eco.congestion.rpt

# ============================================================================
# Detailed route
# ============================================================================

detailed_route -output_drc $build/eco.drc.rpt -droute_end_iter 64 -verbose 1
set violations [drt::detailed_route_num_drvs]
check_antennas -report_file $build/eco.antenna.txt
set antenna_nets [ant::antenna_violation_count]

report_cells eco
set line [format "eco: %d antenna nets, %d routing violations" $antenna_nets $violations]
puts $line
if {$violations > 0 || $antenna_nets > 0} {
    write_db $build/eco.failed.odb
    error "eco: $violations routing violations and $antenna_nets antenna nets remain"
}
save_checkpoint eco
