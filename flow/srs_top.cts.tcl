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

# Mean clock arrival at a list of flop clock pins
proc mean_arrival {pins} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        if {[regexp {^(DFF|SDF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
            set sum [expr {$sum + [clock_arrival $pin]}]
            incr count
        }
    }
    return [expr {$count ? $sum / $count : 0.0}]
}

# A buffer placed by hand, in um. Its name must differ from every net's, or
# the parasitics reader takes the net's nodes for the buffer's pins.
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

# A delay buffer in front of input pins of one net, placed at x and y in um.
# Returns the buffer's input, which then stands for those pins.
proc delay_pins {pins name x y {master ""}} {
    global trunk_delay_buffer
    if {$master eq ""} {
        set master $trunk_delay_buffer
    }
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    set source [[lindex $pins 0] getNet]
    foreach pin $pins {
        $pin disconnect
        $pin connect $net
    }
    place_buffer ${name}_delay $master $source $net $x $y
    return [[[ord::get_db_block] findInst ${name}_delay] findITerm A]
}

# ============================================================================
# Tile and bank clock gates
# ============================================================================

# The tree builder puts every clock gate on one macro tree. The tile gates
# there drove the tiles' own 250 ps of tree so late that balancing pushed the
# spine's registers to 780 ps, and the banks were clocked apart from the
# registers that feed them. Both kinds of gate leave the root before the tree
# is built. Each gate moves next to its macro's clock pin. A bank gate left
# where the placer put it drove the bank's pin over a long wire, and so was
# clocked 300 ps before the pin, which left its enable 36 ps short at SS.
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
        lappend bank_gates [list $gate [$inst getName]]
    } else {
        lappend tile_gates [list $gate [$inst getName]]
    }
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

# ============================================================================
# Spine register groups
# ============================================================================

# The builder's own balance left the spine's register groups 460 to 620 ps
# after the port at SS, and later steps kept the spread, which cost 22 ps of
# hold at FF. Each group, the registers behind one clock gate or on one leaf
# net of the free tree, gets delay buffers until its mean meets the latest
# group's, one buffer a round. A gated group is delayed ahead of its gate,
# and a free group's registers are moved behind a strong first buffer, so
# that no delay reaches another group.
proc clock_gate_above {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    while {1} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return [$inst findITerm CLK]
        }
        if {![regexp {^(BUF|INV|CKINV)} $master]} {
            error "cts: the clock of [get_full_name $pin] passes [$inst getName] ($master)"
        }
        set iterm [$inst findITerm A]
    }
}

sta::set_cmd_scene [sta::find_scene $balance_corner]
set gated {}
set free  {}
foreach pin [all_registers -clock clk -clock_pins] {
    if {![regexp {^(DFF|SDF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
    }
    set gate [clock_gate_above $pin]
    if {$gate ne ""} {
        dict lappend gated $gate $pin
    } else {
        dict lappend free [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
    }
}
set groups {}
dict for {gate pins} $gated {
    lappend groups [list [list $gate] $pins]
}
dict for {net pins} $free {
    lappend groups [list [lmap pin $pins {sta::sta_to_db_pin $pin}] $pins]
}

set group_target [tcl::mathfunc::max {*}[lmap group $groups {mean_arrival [lindex $group 1]}]]
set delays 0
for {set round 1} {1} {incr round} {
    set early 0
    set next {}
    foreach group $groups {
        lassign $group front pins
        set missing [expr {$group_target - [mean_arrival $pins]}]
        if {$missing >= $trunk_tolerance_ps} {
            if {$round > 16} {
                error "cts: 16 rounds of delay buffers still leave a spine group [format %.1f $missing] ps early"
            }
            set master [expr {[llength $front] > 1 ? $clock_line_buffer : $trunk_delay_buffer}]

            # A free group's first buffer goes to the middle of its registers.
            # At the first register, one group's far end read 128 ps of clock
            # slew against 60 ps at TT.
            set x 0
            set y 0
            foreach pin $front {
                lassign [[$pin getInst] getLocation] pin_x pin_y
                set x [expr {$x + double($pin_x) / [llength $front]}]
                set y [expr {$y + double($pin_y) / [llength $front]}]
            }
            incr delays
            set front [list [delay_pins $front spine_group_$delays \
                [expr {double($x) / $units}] [expr {double($y) / $units}] $master]]
            incr early
        }
        lappend next [list $front $pins]
    }
    set groups $next
    if {!$early} {
        break
    }
    estimate_parasitics -placement
}
set means [lmap group $groups {mean_arrival [lindex $group 1]}]
puts [format "cts: %d spine register groups at %.1f to %.1f ps, %s, after %d delay buffers" \
    [llength $groups] [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $balance_corner $delays]

# A gate alone gave a macro's clock pin a slew of 150 ps (tile) and 450 ps
# (bank), so each drives a buffer at the pin.
foreach item [concat $tile_gates $bank_gates] {
    lassign $item gate macro
    set output [[$gate findITerm GCLK] getNet]
    lassign [[[$block findInst $macro] findITerm clk] getAvgXY] found pin_x pin_y
    set name [string map {\\ {} [ _ ] {} . _} $macro]
    insert_buffer -buffer_cell $clock_pin_buffer -net [$output getName] -buffer_name clock_pin_$name \
        -location [list [expr {double($pin_x) / $units}] [expr {double($pin_y) / $units}]]
}

# Loads of the clock port's net, which the spine's delay buffers go in front of
set root [[$block findBTerm clk] getNet]
set spine_loads [lmap iterm [$root getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
}]

# ============================================================================
# Macro clock lines
# ============================================================================

# Each gate gets a buffered line of its own from a root buffer at the clock
# port. The registers of a tile are clocked between its Liberty's shortest and
# longest rising clock tree paths after its clock pin, and the middle of that
# range is to meet the mean of the spine's registers. A bank is
# to lead the registers that drive it, which eases its hold. Hanging the banks
# on the register tree instead, up to where they led, slowed that tree by
# 150 ps. The spine's tree is delayed at its root until the latest macro meets
# its target, and then each line until its macro does, at the slow corner.
set handle [open $tile_views/srs_tile_$balance_corner.lib]
set liberty [read $handle]
close $handle
foreach kind {min max} {
    set pattern [format {%s_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([\d.]+)"\);} $kind]
    if {![regexp $pattern $liberty -> tree_$kind]} {
        error "cts: the tile's Liberty at $balance_corner gives no $kind clock tree path"
    }
}
set tile_tree [expr {($tree_min + $tree_max) / 2}]

set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set trunk_x  [expr {double([$port_box xMin]) / $units}]
set trunk_y  [expr {double([$port_box yMax]) / $units + $core_margin_um}]
set trunk    [odb::dbNet_create $block macro_clock]
$trunk setSigType CLOCK
place_buffer macro_clock_root $clock_root_buffer $root $trunk $trunk_x $trunk_y

set fronts {}
foreach item [concat $tile_gates $bank_gates] {
    lassign $item gate macro
    set name [string map {\\ {} [ _ ] {} . _} $macro]
    lassign [[$gate findITerm CLK] getAvgXY] found gate_x gate_y
    set gate_x [expr {double($gate_x) / $units}]
    set gate_y [expr {double($gate_y) / $units}]

    # Repeaters at even steps along the path up the spine, then across to
    # the gate
    set rise   [expr {abs($gate_y - $trunk_y)}]
    set length [expr {$rise + abs($gate_x - $trunk_x)}]
    set steps  [expr {max(1, int(ceil($length / $line_repeater_um)))}]
    set net    [odb::dbNet_create $block macro_clock_$name]
    $net setSigType CLOCK
    place_buffer macro_clock_line_$name $clock_root_buffer $trunk $net $trunk_x $trunk_y
    dict set fronts $macro [$gate findITerm CLK]
    for {set step 1} {$step < $steps} {incr step} {
        set along [expr {$length * $step / $steps}]
        if {$along <= $rise} {
            set x $trunk_x
            set y [expr {$trunk_y + ($gate_y > $trunk_y ? $along : -$along)}]
        } else {
            set x [expr {$trunk_x + ($gate_x > $trunk_x ? 1 : -1) * ($along - $rise)}]
            set y $gate_y
        }
        set next [odb::dbNet_create $block macro_clock_${name}_$step]
        $next setSigType CLOCK
        place_buffer macro_clock_line_${name}_$step $clock_line_buffer $net $next $x $y
        set net $next
    }
    [$gate findITerm CLK] connect $net
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::set_cmd_scene [sta::find_scene $balance_corner]

# ============================================================================
# Balance
# ============================================================================

# Registers that drive each bank
set spine_pins [all_registers -clock clk -clock_pins]
set bank_drivers {}
foreach item $bank_gates {
    set bank [lindex $item 1]
    set drivers [get_fanin -to [get_pins -of_objects [get_cells $bank] -filter "direction == input"] \
        -startpoints_only -flat]
    dict set bank_drivers $bank [get_pins -quiet -of_objects [get_cells -quiet -of_objects $drivers] -filter "lib_pin_name == CLK"]
}

# Target arrival at each macro's clock pin
proc macro_targets {} {
    global tile_gates bank_gates spine_pins bank_drivers tile_tree bank_lead_ps
    set targets {}
    set spine [mean_arrival $spine_pins]
    foreach item $tile_gates {
        dict set targets [lindex $item 1] [expr {$spine - $tile_tree}]
    }
    foreach item $bank_gates {
        set bank [lindex $item 1]
        dict set targets $bank [expr {[mean_arrival [dict get $bank_drivers $bank]] - $bank_lead_ps}]
    }
    return $targets
}

# Largest lateness of any macro against its target
proc macro_lateness {targets} {
    set lateness -1e9
    dict for {macro target} $targets {
        set lateness [expr {max($lateness, [clock_arrival [get_pins $macro/clk]] - $target)}]
    }
    return $lateness
}

# Spine behind the latest macro
set delays 0
set front $spine_loads
while {[macro_lateness [macro_targets]] > $trunk_tolerance_ps} {
    if {[incr delays] > 40} {
        error "cts: 40 delay buffers at the spine's root still leave a macro late"
    }
    set front [list [delay_pins $front spine_clock_$delays $trunk_x $trunk_y]]
    estimate_parasitics -placement
}
set targets [macro_targets]
puts [format "cts: spine registers at %.1f ps after %d delay buffers, %s" [mean_arrival $spine_pins] $delays $balance_corner]

# Each line up to its target, one delay buffer a line and round, each at
# the gate
set delays 0
for {set round 1} {1} {incr round} {
    set early {}
    dict for {macro target} $targets {
        if {[clock_arrival [get_pins $macro/clk]] < $target - $trunk_tolerance_ps} {
            lappend early $macro
        }
    }
    if {![llength $early]} {
        break
    }
    if {$round > 40} {
        error "cts: 40 delay buffers on their lines still leave [join $early {, }] early"
    }
    foreach macro $early {
        set name [string map {\\ {} [ _ ] {} . _} $macro]
        lassign [[[dict get $fronts $macro] getInst] getLocation] x y
        dict set fronts $macro [delay_pins [list [dict get $fronts $macro]] macro_clock_${name}_delay_$round \
            [expr {double($x) / $units}] [expr {double($y) / $units}]]
        incr delays
    }
    estimate_parasitics -placement
}
puts "cts: $delays delay buffers on the macro lines"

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

# Clock arrival at each macro against its target
sta::set_cmd_scene [sta::find_scene $balance_corner]
set file $build/cts.macros.txt
set handle [open $file w]
puts $handle "Clock arrival at the tile and bank clock pins at $balance_corner against the balance, late, ps"
puts $handle [format "%-36s %8s %8s" pin arrival target]
dict for {macro target} [macro_targets] {
    puts $handle [format "%-36s %8.1f %8.1f" $macro/clk [clock_arrival [get_pins $macro/clk]] $target]
}
puts $handle [format "%-36s %8.1f" "spine registers, mean" [mean_arrival $spine_pins]]
puts $handle [format "%-36s %8.1f" "tile clock tree path" $tile_tree]
close $handle
foreach corner $repair_corners {
    report_clock_latency -scenes $corner -include_internal_latency -digits 1 >> $file
    report_clock_skew -setup -scenes $corner -include_internal_latency -digits 1 >> $file
}

save_checkpoint cts
