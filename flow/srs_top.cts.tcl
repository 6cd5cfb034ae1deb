# ============================================================================
# srs_top.cts.tcl : clock tree of the top, with tiles and banks
# ============================================================================

source flow/common.tcl

load_checkpoint place $sdc_func $repair_corners
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# The platform's clock wire figure is an average over all layers. The tree is
# routed on M4 to M7, and M5 has under half that resistance, so the estimate
# takes M5's.
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set balance_corner [lindex $repair_corners 0]

# Clock arrival at a clock pin in the command scene, late, in ps
proc clock_arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

# Mean clock arrival at the flops of a clock, late, in ps
proc register_arrival {clock} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[regexp {^(DFF|SDF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
            set sum [expr {$sum + [clock_arrival $pin]}]
            incr count
        }
    }
    return [expr {$sum / $count}]
}

# ============================================================================
# Tile and bank clock gates
# ============================================================================

# The tree builder puts every clock gate on one macro tree. The tile gates
# there drove the tiles' own 250 ps of tree so late that balancing pushed the
# spine's registers to 780 ps, and the banks would be clocked apart from the
# registers that feed them. Both kinds of gate leave the root before the tree
# is built. Each tile gate moves next to its tile's clock pin, so that it
# drives a short wire only.
set tile_gates {}
set bank_gates {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ne "srs_tile" && $master ne "fakeram_256x64"} {
        continue
    }
    set clock_pin [$inst findITerm clk]
    set gate [[[$clock_pin getNet] getFirstOutput] getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
        error "cts: the clock of [$inst getName] comes from [$gate getName], not from a clock gate"
    }
    [$gate findITerm CLK] disconnect
    if {$master eq "fakeram_256x64"} {
        lappend bank_gates $gate
        continue
    }
    lappend tile_gates $gate
    lassign [$clock_pin getAvgXY] found pin_x pin_y
    set box [$inst getBBox]
    set side [expr {$pin_x > ([$box xMin] + [$box xMax]) / 2 ? 1 : -1}]
    set x [expr {$pin_x + $side * round(($macro_halo_um + 0.5) * $units)}]
    if {$side < 0} {
        set x [expr {$x - [[$gate getMaster] getWidth]}]
    }
    $gate setLocation $x $pin_y
    $gate setPlacementStatus PLACED
}
puts "cts: [llength $tile_gates] tile and [llength $bank_gates] bank clock gates held off the tree"

# ============================================================================
# Spine tree
# ============================================================================

# The builder's own clustering of the remaining clock gates spanned 220 um
# and spread their arrivals over 190 ps. Tighter clusters halve that.
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_um \
    -macro_clustering_size $clock_gate_cluster_size -macro_clustering_max_diameter $clock_gate_cluster_um \
    -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Nets of the tree that no clock gate follows, from the clock port down
set root [[$block findBTerm clk] getNet]
set free_nets [list $root]
for {set index 0} {$index < [llength $free_nets]} {incr index} {
    foreach iterm [[lindex $free_nets $index] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [$inst getSourceType] eq "TIMING" && [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
            set output [[$inst getFirstOutput] getNet]
            if {$output ne "NULL" && [lsearch -exact $free_nets $output] < 0} {
                lappend free_nets $output
            }
        }
    }
}

# Banks: each gate on the nearest leaf of those nets that clocks registers
set leaves {}
foreach net $free_nets {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
            lappend leaves [list $net {*}[lrange [[$net getFirstOutput] getAvgXY] 1 2]]
            break
        }
    }
}
if {![llength $leaves]} {
    error "cts: no net of the tree clocks registers without a clock gate"
}
foreach gate $bank_gates {
    lassign [[$gate findITerm CLK] getAvgXY] found x y
    set best [lindex [lsort -integer -index 3 [lmap leaf $leaves {
        lassign $leaf net leaf_x leaf_y
        list $net $leaf_x $leaf_y [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    }]] 0]
    [$gate findITerm CLK] connect [lindex $best 0]
    puts [format "cts: %s on %s, %.1f um from its driver" [$gate getName] [[lindex $best 0] getName] \
        [expr {double([lindex $best 3]) / $units}]]
}

# ============================================================================
# Tile clock lines
# ============================================================================

# Each tile gate gets a buffered line of its own from a root buffer at the
# clock port, and a buffer at the tile's clock pin, since the gate alone gave
# the pin a slew of 150 ps. A tile's registers are clocked its Liberty's clock
# tree path after its clock pin. The spine's tree is delayed at its root until
# the latest tile meets the mean of its registers, and then each line until its
# tile does, at the slow corner.
set handle [open $tile_views/srs_tile_$balance_corner.lib]
set liberty [read $handle]
close $handle
if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([\d.]+)"\);\s*\}\s*cell_fall\(scalar\)\s*\{\s*values\("([\d.]+)"\);} \
        $liberty -> rise fall]} {
    error "cts: the tile's Liberty at $balance_corner gives no clock tree path"
}
set tile_tree [expr {($rise + $fall) / 2}]

proc place_buffer {name master net_in net_out x y} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    [$buffer findITerm A] connect $net_in
    [$buffer findITerm Y] connect $net_out
    $buffer setSourceType TIMING
    $buffer setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
    $buffer setPlacementStatus PLACED
}

# A delay buffer in front of input pins of one net, near the clock port.
# Returns the buffer's input, which then stands for those pins.
proc delay_pins {pins name} {
    global trunk_delay_buffer trunk_x trunk_y
    set source [[lindex $pins 0] getNet]
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    foreach pin $pins {
        $pin disconnect
        $pin connect $net
    }
    place_buffer ${name}_delay $trunk_delay_buffer $source $net $trunk_x $trunk_y
    return [[[ord::get_db_block] findInst ${name}_delay] findITerm A]
}

set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set trunk_x  [expr {double([$port_box xMin]) / $units}]
set trunk_y  [expr {double([$port_box yMax]) / $units + $core_margin_um}]
set spine_loads [lmap iterm [$root getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
}]
estimate_parasitics -placement
set gated_tiles {}
foreach gate $tile_gates {
    set output [[$gate findITerm GCLK] getNet]
    set pin    [$output get1stSignalInput 0]
    set tile   [[$pin getInst] getName]
    lappend gated_tiles [list $gate $tile]
    lassign [$pin getAvgXY] found pin_x pin_y
    insert_buffer -buffer_cell $clock_line_buffer -net [$output getName] -buffer_name tile_clock_pin_$tile \
        -location [list [expr {double([lindex [$gate getLocation] 0]) / $units}] [expr {double($pin_y) / $units}]]
}

set trunk [odb::dbNet_create $block tile_clock]
$trunk setSigType CLOCK
place_buffer tile_clock_root $clock_root_buffer $root $trunk $trunk_x $trunk_y

set lines {}
foreach item $gated_tiles {
    lassign $item gate tile

    # Repeaters at even steps along the path up the spine, then across to
    # the gate
    lassign [[$gate findITerm CLK] getAvgXY] found gate_x gate_y
    set gate_x [expr {double($gate_x) / $units}]
    set gate_y [expr {double($gate_y) / $units}]
    set rise   [expr {abs($gate_y - $trunk_y)}]
    set length [expr {$rise + abs($gate_x - $trunk_x)}]
    set steps  [expr {max(1, int(ceil($length / $line_repeater_um)))}]
    set net    [odb::dbNet_create $block tile_clock_$tile]
    $net setSigType CLOCK
    place_buffer tile_clock_line_$tile $clock_root_buffer $trunk $net $trunk_x $trunk_y
    lappend lines [list $tile tile_clock_$tile]
    for {set step 1} {$step < $steps} {incr step} {
        set along [expr {$length * $step / $steps}]
        if {$along <= $rise} {
            set x $trunk_x
            set y [expr {$trunk_y + ($gate_y > $trunk_y ? $along : -$along)}]
        } else {
            set x [expr {$trunk_x + ($gate_x > $trunk_x ? 1 : -1) * ($along - $rise)}]
            set y $gate_y
        }
        set next [odb::dbNet_create $block tile_clock_${tile}_$step]
        $next setSigType CLOCK
        place_buffer tile_clock_line_${tile}_$step $clock_line_buffer $net $next $x $y
        set net $next
    }
    [$gate findITerm CLK] connect $net
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::set_cmd_scene [sta::find_scene $balance_corner]

proc latest_tile {} {
    global lines tile_tree
    set latest 0.0
    foreach item $lines {
        set latest [expr {max($latest, [clock_arrival [get_pins [lindex $item 0]/clk]] + $tile_tree)}]
    }
    return $latest
}

set delays 0
set spine [register_arrival clk]
set front $spine_loads
while {[latest_tile] > $spine + $trunk_tolerance_ps} {
    if {[incr delays] > 40} {
        error "cts: 40 delay buffers at the spine's root still leave the tiles late"
    }
    set front [list [delay_pins $front spine_clock_$delays]]
    estimate_parasitics -placement
    set spine [register_arrival clk]
}
puts [format "cts: spine registers at %.1f ps after %d delay buffers, latest tile at %.1f ps, %s" \
    $spine $delays [latest_tile] $balance_corner]

set delays 0
foreach item $lines {
    lassign $item tile line
    set front [list [[$block findInst tile_clock_line_$tile] findITerm A]]
    set step 0
    while {[clock_arrival [get_pins $tile/clk]] + $tile_tree < $spine - $trunk_tolerance_ps} {
        if {[incr delays] > 100} {
            error "cts: 100 delay buffers on the tile lines still leave $tile early"
        }
        set front [list [delay_pins $front tile_clock_${tile}_delay_[incr step]]]
        estimate_parasitics -placement
    }
    puts [format "cts: %s at %.1f ps, %.1f ps with its own tree, %s" $tile [clock_arrival [get_pins $tile/clk]] \
        [expr {[clock_arrival [get_pins $tile/clk]] + $tile_tree}] $balance_corner]
}
puts "cts: $delays delay buffers on the tile lines"

detailed_placement
estimate_parasitics -placement
report_cts -out_file $build/cts.tree.txt

# Port budgets count from the tree's mean arrival once it is built, so the
# constraints are read again.
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage_timing cts.tree $repair_corners "Clock tree of $design before repair, [join $repair_corners { and }], [file tail $sdc_func]"

# ============================================================================
# Repair
# ============================================================================

repair_design -slew_margin 10 -cap_margin 10
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin_ps

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# ============================================================================
# Reports
# ============================================================================

report_cells cts
report_stage_timing cts $repair_corners "Clock tree of $design after repair, [join $repair_corners { and }], [file tail $sdc_func]"

# Clock arrival at each macro, and at the tiles' registers by their Liberty
set file $build/cts.macros.txt
set handle [open $file w]
puts $handle "Clock arrival at the tile and bank clock pins, late, ps"
puts $handle [format "%-36s %8s %8s" pin $balance_corner "+ tile"]
foreach inst [lsort -dictionary [get_full_name [get_cells -filter "ref_name == srs_tile || ref_name == fakeram_256x64" *]]] {
    set arrival [clock_arrival [get_pins $inst/clk]]
    if {[get_property [get_cells $inst] ref_name] eq "srs_tile"} {
        puts $handle [format "%-36s %8.1f %8.1f" $inst/clk $arrival [expr {$arrival + $tile_tree}]]
    } else {
        puts $handle [format "%-36s %8.1f" $inst/clk $arrival]
    }
}
puts $handle [format "%-36s %8.1f" "spine registers, mean" [register_arrival clk]]
close $handle
foreach corner $repair_corners {
    report_clock_latency -scenes $corner -include_internal_latency -digits 1 >> $file
    report_clock_skew -setup -scenes $corner -include_internal_latency -digits 1 >> $file
}

save_checkpoint cts
