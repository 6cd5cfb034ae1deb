# ============================================================================
# srs_top.cts.tcl : clock tree of the top, with tiles and banks
# ============================================================================

source flow/common.tcl
source scripts/scan.tcl

load_checkpoint place $sdc_func $repair_corners
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
# Clock wires are estimated at 22 ohm/um and 0.13 fF/um. The leaves route on
# M2 and M3 through many vias and the trunks on M5 with less capacitance than
# the kit's figure for it, and against extraction of a routed top this put
# leaves within 15 ps and lines within 16 ps, where M5's figure read leaves
# 45 ps late (scripts/clock_correlation.tcl).
set_wire_rc -clock {*}$clock_wire_rc

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# repair_design passes over nets that case analysis holds, and test_mode's
# port buffer drove 13 pins spread over the spine at 926 ps of slew. Those
# nets are repaired here with the case lifted.
estimate_parasitics -placement
unset_case_analysis [get_ports $case_held_ports]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports $case_held_ports]

# Clock arrival at a pin, in ps: late at the slow corner, early at the fast
# one. A pin's arrival properties take the worst over the corners loaded, so
# these two are the only ones that can be read apart.
proc clock_arrival {pin corner} {
    if {$corner eq [lindex $::repair_corners 0]} {
        return [get_property $pin arrival_max_rise]
    }
    return [get_property $pin arrival_min_rise]
}

proc mean_arrival {pins corner} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [clock_arrival $pin $corner]}]
    }
    return [expr {[llength $pins] ? $sum / [llength $pins] : 0.0}]
}

proc um {dbu} {
    return [expr {double($dbu) / $::units}]
}

# A buffer placed by hand, in um. Its name must differ from every net's, or
# the parasitics reader takes the net's nodes for the buffer's pins.
proc place_buffer {name master net_in net_out x y} {
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    [$buffer findITerm A] connect $net_in
    [$buffer findITerm Y] connect $net_out
    $buffer setSourceType TIMING
    $buffer setLocation [expr {round($x * $::units)}] [expr {round($y * $::units)}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc clock_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    return $net
}

# A delay buffer in front of input pins of one net, at x and y in um.
# Returns the buffer's input, which then stands for those pins.
proc delay_pins {pins name x y {master ""}} {
    if {$master eq ""} {
        set master $::clock_delay_buffer
    }
    set net [clock_net $name]
    set source [[lindex $pins 0] getNet]
    foreach pin $pins {
        $pin disconnect
        $pin connect $net
    }
    set buffer [place_buffer ${name}_delay $master $source $net $x $y]
    return [$buffer findITerm A]
}

# Sinks of a clock net, through the buffers that placement put on it. The
# buffers are removed, and the sinks are left unconnected.
proc take_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            set output [[$inst findITerm Y] getNet]
            $iterm disconnect
            [$inst findITerm Y] disconnect
            lappend sinks {*}[take_sinks $output]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
        } elseif {[regexp {^(INV|CKINV)} $master]} {
            error "cts: inverter [$inst getName] on clock net [$net getName]"
        } else {
            $iterm disconnect
            lappend sinks $iterm
        }
    }
    return $sinks
}

# ============================================================================
# Sinks
# ============================================================================

# Every sink of clk and pclk, with the clock gates of the tiles and banks
# apart. Each of those gates moves next to its macro's clock pin: a bank gate
# left where the placer put it drove the bank's pin over a long wire.
set clk_net  [[$block findBTerm clk] getNet]
set pclk_net [[$block findBTerm pclk] getNet]
set spine_sinks {}
set macro_gates {}
foreach sink [take_sinks $clk_net] {
    set gate [$sink getInst]
    set output [$gate findITerm GCLK]
    if {$output ne "NULL"} {
        set macro ""
        foreach load [[$output getNet] getITerms] {
            if {[[[$load getInst] getMaster] isBlock]} {
                set macro [$load getInst]
            }
        }
        if {$macro ne ""} {
            dict set macro_gates [$macro getName] $gate
            lassign [[$macro findITerm clk] getAvgXY] found pin_x pin_y
            set box [$macro getBBox]
            set side [expr {$pin_x > ([$box xMin] + [$box xMax]) / 2 ? 1 : -1}]
            set x [expr {$pin_x + $side * round(($macro_halo_um + 0.5) * $units)}]
            if {$side < 0} {
                set x [expr {$x - [[$gate getMaster] getWidth]}]
            }
            $gate setLocation $x $pin_y
            $gate setPlacementStatus PLACED
            continue
        }
    }
    lappend spine_sinks $sink
}
set gated_nets {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [lsearch -exact [dict values $macro_gates] $inst] < 0} {
        set net [[$inst findITerm GCLK] getNet]
        set sinks [take_sinks $net]
        foreach sink $sinks {
            $sink connect $net
        }
        lappend gated_nets [$net getName]
    }
}
# ============================================================================
# Clock gate clones
# ============================================================================

# One gate from synthesis may clock a thousand registers across the spine, and
# the tree below it then came out 100 to 300 ps deeper than a small gate's.
# Each gate is cloned until every copy clocks at most clone_flops registers
# within clone_um, so that every register sits one gate and a leaf below the
# band's tree. The copies share the gate's enable and test inputs.
proc clusters {points count} {
    set sorted [lsort -real -index 1 [lsort -real -index 0 $points]]
    set centres {}
    for {set index 0} {$index < $count} {incr index} {
        lappend centres [lrange [lindex $sorted [expr {$index * [llength $sorted] / $count}]] 0 1]
    }
    for {set round 0} {$round < 10} {incr round} {
        set members [lrepeat $count {}]
        foreach point $points {
            lassign $point x y
            set best 0
            set distance 1e30
            set index 0
            foreach centre $centres {
                lassign $centre cx cy
                set d [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$d < $distance} {
                    set distance $d
                    set best $index
                }
                incr index
            }
            lset members $best [concat [lindex $members $best] [list $point]]
        }
        set centres {}
        foreach group $members {
            if {![llength $group]} {
                lappend centres {1e30 1e30}
                continue
            }
            set sx 0.0
            set sy 0.0
            foreach point $group {
                set sx [expr {$sx + [lindex $point 0]}]
                set sy [expr {$sy + [lindex $point 1]}]
            }
            lappend centres [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
        }
    }
    return [lmap group $members {if {![llength $group]} continue; set group}]
}

proc extent {group} {
    set xs [lmap point $group {lindex $point 0}]
    set ys [lmap point $group {lindex $point 1}]
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

set clones 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [lsearch -exact [dict values $macro_gates] $inst] >= 0} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend points [list [um $x] [um $y] $iterm]
        }
    }
    set count [expr {int(ceil(double([llength $points]) / $clone_flops))}]
    while {1} {
        set groups [clusters $points $count]
        if {[tcl::mathfunc::max {*}[lmap group $groups {extent $group}]] <= $clone_um || $count >= [llength $points]} {
            break
        }
        incr count
    }

    set index 0
    foreach group $groups {
        set gate $inst
        if {$index > 0} {
            set gate [odb::dbInst_create $block [$inst getMaster] [$inst getName]_clone_$index]
            foreach iterm [$inst getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {$pin ni {CLK GCLK} && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                    [$gate findITerm $pin] connect [$iterm getNet]
                }
            }
            set output [clock_net [$inst getName]_clone_$index]
            [$gate findITerm GCLK] connect $output
            foreach point $group {
                [lindex $point 2] disconnect
                [lindex $point 2] connect $output
            }
            lappend gated_nets [$output getName]
            lappend spine_sinks [$gate findITerm CLK]
            incr clones
        }
        set sx 0.0
        set sy 0.0
        foreach point $group {
            set sx [expr {$sx + [lindex $point 0]}]
            set sy [expr {$sy + [lindex $point 1]}]
        }
        $gate setLocation [expr {round($sx / [llength $group] * $units)}] [expr {round($sy / [llength $group] * $units)}]
        $gate setPlacementStatus PLACED
        incr index
    }
}
puts "cts: $clones clock gate clones, [llength $gated_nets] spine clock gates in all"

# A buffer just inside the pclk port drives the tree. Without it the port's
# timing view carried the 15 fF of wire to the tree's root.
set pclk_sinks [take_sinks $pclk_net]
set pclk_box   [[lindex [[$block findBTerm pclk] getBPins] 0] getBBox]
set core       [$block getCoreArea]
set pclk_x     [expr {min(max([um [$pclk_box xCenter]], [um [$core xMin]] + $core_margin_um),
                          [um [$core xMax]] - $core_margin_um - 2.0)}]
set pclk_y     [expr {min(max([um [$pclk_box yCenter]], [um [$core yMin]] + $core_margin_um),
                          [um [$core yMax]] - $core_margin_um - 1.0)}]
set pclk_root  [clock_net pclk_port_clock]
place_buffer pclk_port_root $clock_band_buffer $pclk_net $pclk_root $pclk_x $pclk_y
foreach sink $pclk_sinks {
    $sink connect $pclk_root
}
puts "cts: pclk port buffer at [format %.2f $pclk_x] [format %.2f $pclk_y]"
puts "cts: [llength $spine_sinks] spine sinks of clk, [llength $gated_nets] spine clock gates, [dict size $macro_gates] macro gates, [llength $pclk_sinks] pclk sinks"

# ============================================================================
# Trunk
# ============================================================================

# An H-tree up the middle of the spine to one tap in each row of tiles. Every
# tap sees the same buffers and wire, so the tiles, banks and registers below
# the taps keep their balance from corner to corner. Each branch starts with
# a buffer of its own at the fork and has a repeater every line_repeater_um.
set die      [$block getDieArea]
set trunk_x  [um [expr {([$die xMin] + [$die xMax]) / 2}]]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_y   [expr {[um [$port_box yMax]] + $core_margin_um}]

set bands {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "srs_tile"} {
        set box [$inst getBBox]
        dict set bands [format %.3f [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]] 1
    }
}
set taps [lsort -real [dict keys $bands]]
if {[llength $taps] != $tile_rows} {
    error "cts: [llength $taps] rows of tiles, not $tile_rows"
}

# The lines from one fork run side by side, and half of a line's capacitance
# was to its neighbours once extracted, so trunk and lines keep a free track
# between them.
create_ndr -name clock_line -spacing $line_spacing_um

set buffers 0
proc branch {net x0 y0 x1 y1 name} {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set steps  [expr {max(1, int(ceil($length / $::line_repeater_um)))}]
    set next [clock_net $name]
    assign_ndr -ndr clock_line -net $name
    place_buffer ${name}_start $::clock_line_buffer $net $next $x0 $y0
    incr ::buffers
    for {set step 1} {$step < $steps} {incr step} {
        set fraction [expr {double($step) / $steps}]
        set net $next
        set next [clock_net ${name}_$step]
        assign_ndr -ndr clock_line -net ${name}_$step
        place_buffer ${name}_${step}_repeater $::clock_line_buffer $net $next \
            [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]
        incr ::buffers
    }
    return $next
}

# Returns a dict from tap position to the net that reaches it.
proc fork {net y0 taps name} {
    set middle [expr {([lindex $taps 0] + [lindex $taps end]) / 2}]
    if {[llength $taps] == 1} {
        return [dict create [lindex $taps 0] [branch $net $::trunk_x $y0 $::trunk_x $middle $name]]
    }
    set node [branch $net $::trunk_x $y0 $::trunk_x $middle $name]
    set half [expr {[llength $taps] / 2}]
    return [dict merge [fork $node $middle [lrange $taps 0 [expr {$half - 1}]] ${name}_south] \
                       [fork $node $middle [lrange $taps $half end] ${name}_north]]
}
set tap_nets [fork $clk_net $root_y $taps clock_trunk]
puts "cts: trunk of $buffers buffers to [llength $taps] taps at x [format %.1f $trunk_x], y [join $taps {, }]"

# ============================================================================
# Bands
# ============================================================================

# Each tap drives the spine's sinks within its row of tiles through a band
# root, and a line to each tile and bank gate of the row. The tree builder
# skips a net driven by one of its own buffer cells, so the band root is of
# another size.
proc band_of {y} {
    set best 0
    set index 0
    foreach tap $::taps {
        if {abs($y - $tap) < abs($y - [lindex $::taps $best])} {
            set best $index
        }
        incr index
    }
    return $best
}

set band_roots {}
set band_nets {}
set index 0
foreach tap $taps {
    set net [clock_net band_clock_$index]
    lappend band_roots [place_buffer band_clock_${index}_root $clock_band_buffer [dict get $tap_nets $tap] $net $trunk_x $tap]
    lappend band_nets $net
    incr index
}
foreach sink $spine_sinks {
    lassign [[$sink getInst] getLocation] x y
    $sink connect [lindex $band_nets [band_of [um $y]]]
}

set macro_lines {}
dict for {macro gate} $macro_gates {
    lassign [[$gate findITerm CLK] getAvgXY] found x y
    set x [um $x]
    set y [um $y]
    set tap [lindex $taps [band_of $y]]
    set name [string map {\\ {} [ _ ] {} . _} $macro]
    set net [branch [dict get $tap_nets $tap] $trunk_x $tap $x $y macro_clock_$name]
    [$gate findITerm CLK] connect $net
    dict set macro_lines $macro [$gate findITerm CLK]
}

# ============================================================================
# Spine tree
# ============================================================================

# The builder makes a tree below each band root and each spine clock gate,
# with the same leaf size and diameter everywhere. A gated net left out of
# the list would get no tree at all.
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -clk_nets [concat [lmap net $band_nets {$net getName}] $gated_nets [list [$pclk_root getName]]] \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_um \
    -repair_clock_nets
set_propagated_clock [all_clocks]

# The tree builder moves the driver of each net that it is given toward the
# net's sinks, and it took the pclk port buffer 96 um from the pin, with the
# wire between them on the port. The buffer goes back beside the pin here; the
# next detailed placement legalizes it there, and it is then held (FIRM).
set pclk_buffer [$block findInst pclk_port_root]
lassign [$pclk_buffer getLocation] moved_x moved_y
puts [format "cts: pclk port buffer left at %.2f %.2f by the tree builder" [um $moved_x] [um $moved_y]]
$pclk_buffer setLocation [expr {round($pclk_x * $units)}] [expr {round($pclk_y * $units)}]
$pclk_buffer setPlacementStatus PLACED
estimate_parasitics -placement

# A gate alone gave a macro's clock pin a slew of 150 ps (tile) and 450 ps
# (bank), so each drives a buffer at the pin.
dict for {macro gate} $macro_gates {
    set output [[$gate findITerm GCLK] getNet]
    lassign [[[$block findInst $macro] findITerm clk] getAvgXY] found pin_x pin_y
    set name [string map {\\ {} [ _ ] {} . _} $macro]
    insert_buffer -buffer_cell $clock_pin_buffer -net [$output getName] -buffer_name clock_pin_$name \
        -location [list [um $pin_x] [um $pin_y]]
}
estimate_parasitics -placement

# ============================================================================
# Register groups
# ============================================================================

# The registers behind one clock gate, or on one leaf of the free tree, form
# a group. The builder does not balance gated nets against free ones, so each
# group is delayed ahead of its gate or leaf until its mean meets the latest
# group's. A delay goes in only where it brings the group nearer at both
# corners, SS and FF.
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
        if {![regexp {^BUF} $master]} {
            error "cts: the clock of [get_full_name $pin] passes [$inst getName] ($master)"
        }
        set iterm [$inst findITerm A]
    }
}

proc flop_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[regexp {^(DFF|SDF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend pins $pin
        }
    }
    return $pins
}

set spine_pins [flop_pins clk]
set gated {}
set free  {}
foreach pin $spine_pins {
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

# Delay of one delay buffer in each corner, in ps
set step_ps {}
foreach corner $repair_corners {
    dict set step_ps $corner [dict get $clock_delay_step_ps $corner]
}

# Whether one more delay brings a figure nearer its target at the worse corner.
# missing: corner to ps still to add
proc worth_delay {missing} {
    set before 0.0
    set after 0.0
    dict for {corner ps} $missing {
        set before [expr {max($before, abs($ps))}]
        set after  [expr {max($after, abs($ps - [dict get $::step_ps $corner]))}]
    }
    return [expr {$after < $before - 1.0}]
}

proc group_spread {groups} {
    set line ""
    foreach corner $::repair_corners {
        set means [lmap group $groups {mean_arrival [lindex $group 1] $corner}]
        append line [format " %s %.1f to %.1f ps," $corner [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
    }
    return [string trimright $line ,]
}
puts "cts: [llength $groups] spine register groups before balance:[group_spread $groups]"
foreach group [lsort -real -index 2 [lmap group $groups {
        list [[[lindex $group 0 0] getInst] getName] [llength [lindex $group 1]] [mean_arrival [lindex $group 1] SS]}]] {
    puts [format "cts: group %-40s %5d flops %7.1f ps SS" {*}$group]
}

set group_target {}
foreach corner $repair_corners {
    dict set group_target $corner [tcl::mathfunc::max {*}[lmap group $groups {mean_arrival [lindex $group 1] $corner}]]
}
set delays 0
for {set round 1} {1} {incr round} {
    set added 0
    set next {}
    foreach group $groups {
        lassign $group front pins
        set missing {}
        foreach corner $repair_corners {
            dict set missing $corner [expr {[dict get $group_target $corner] - [mean_arrival $pins $corner]}]
        }
        if {[worth_delay $missing]} {
            if {$round > 12} {
                error "cts: 12 rounds of delay buffers still leave a spine group early"
            }

            # A free group's first delay goes to the middle of its registers.
            # At the first register, one group's far end read 128 ps of clock
            # slew against 60 ps at TT.
            set x 0.0
            set y 0.0
            foreach pin $front {
                lassign [[$pin getInst] getLocation] pin_x pin_y
                set x [expr {$x + [um $pin_x] / [llength $front]}]
                set y [expr {$y + [um $pin_y] / [llength $front]}]
            }
            incr delays
            set master [expr {[llength $front] > 1 ? $clock_line_buffer : $clock_delay_buffer}]
            set front [list [delay_pins $front spine_group_$delays $x $y $master]]
            incr added
        }
        lappend next [list $front $pins]
    }
    set groups $next
    if {!$added} {
        break
    }
    estimate_parasitics -placement
}
puts "cts: [llength $groups] spine register groups after $delays delay buffers:[group_spread $groups]"

# ============================================================================
# Tiles and banks
# ============================================================================

# A tile's registers are clocked between its Liberty's shortest and longest
# clock tree paths after its pin, and the middle of that range, derated as the
# arrivals are, is to meet the spine's registers. A bank is to lead the registers that drive it, which
# eases its 50 ps of hold. Where a tile is later than the spine, every band
# root is delayed, and then each macro line until its macro meets its target.
set tile_tree {}
foreach corner $repair_corners {
    set handle [open $tile_views/srs_tile_$corner.lib]
    set liberty [read $handle]
    close $handle
    foreach kind {min max} {
        set pattern [format {%s_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([\d.]+)"\);} $kind]
        if {![regexp $pattern $liberty -> tree_$kind]} {
            error "cts: the tile's Liberty at $corner gives no $kind clock tree path"
        }
    }
    set derate [expr {$corner eq [lindex $repair_corners 0] ? 1.05 : 0.95}]
    dict set tile_tree $corner [expr {$derate * ($tree_min + $tree_max) / 2}]
}

set bank_drivers {}
dict for {macro gate} $macro_gates {
    if {[[[$block findInst $macro] getMaster] getName] eq "fakeram_256x64"} {
        set drivers [get_fanin -to [get_pins -of_objects [get_cells $macro] -filter "direction == input"] \
            -startpoints_only -flat]
        dict set bank_drivers $macro [get_pins -quiet -of_objects [get_cells -quiet -of_objects $drivers] -filter "lib_pin_name == CLK"]
    }
}

# Arrival each macro's clock pin is to meet in one corner
proc macro_target {macro corner} {
    if {[dict exists $::bank_drivers $macro]} {
        return [expr {[mean_arrival [dict get $::bank_drivers $macro] $corner] - [dict get $::bank_lead_ps $corner]}]
    }
    return [expr {[mean_arrival $::spine_pins $corner] - [dict get $::tile_tree $corner]}]
}

proc macro_missing {macro} {
    set missing {}
    foreach corner $::repair_corners {
        dict set missing $corner [expr {[macro_target $macro $corner] - [clock_arrival [get_pins $macro/clk] $corner]}]
    }
    return $missing
}

# Spine behind the latest macro
set delays 0
while {1} {
    set late 0
    dict for {macro gate} $macro_gates {
        dict for {corner ps} [macro_missing $macro] {
            if {$ps < -$trunk_tolerance_ps} {
                set late 1
            }
        }
    }
    if {!$late} {
        break
    }
    if {[incr delays] > 20} {
        error "cts: 20 delays at the band roots still leave a macro late"
    }
    foreach root $band_roots {
        lassign [$root getLocation] x y
        delay_pins [list [$root findITerm A]] band_root_[$root getName]_$delays [um $x] [um $y]
    }
    estimate_parasitics -placement
}
puts "cts: $delays delay buffers at each band root"

# Each line up to its target, one delay a line and round, at the gate
set delays 0
for {set round 1} {1} {incr round} {
    set added 0
    dict for {macro front} $macro_lines {
        if {[worth_delay [macro_missing $macro]]} {
            if {$round > 30} {
                error "cts: 30 delays on the line of $macro still leave it early"
            }
            set name [string map {\\ {} [ _ ] {} . _} $macro]
            lassign [[$front getInst] getLocation] x y
            dict set macro_lines $macro [delay_pins [list $front] macro_clock_${name}_delay_$round [um $x] [um $y]]
            incr delays
            incr added
        }
    }
    if {!$added} {
        break
    }
    estimate_parasitics -placement
}
puts "cts: $delays delay buffers on the macro lines"

detailed_placement
lassign [$pclk_buffer getLocation] placed_x placed_y
set pclk_offset [expr {abs([um $placed_x] - $pclk_x) + abs([um $placed_y] - $pclk_y)}]
puts [format "cts: pclk port buffer at %.2f %.2f, %.2f um from its place" [um $placed_x] [um $placed_y] $pclk_offset]
if {$pclk_offset > 5.0} {
    error "cts: the pclk port buffer was legalized [format %.2f $pclk_offset] um from the pin"
}
$pclk_buffer setPlacementStatus FIRM
estimate_parasitics -placement
report_cts -out_file $build/cts.tree.txt

# Chains stitched at placement change leaf at most links, and hold repair
# pays for the skew between leaves with buffers on the scan inputs. Each of
# the top's own chains is stitched again so that a leaf's flops follow each
# other.
scan_reorder_leaves $scan_chains $scan_not_last

# Port budgets count from the tree's mean arrival once it is built, so the
# constraints are read again with the placement's estimates in place.
set ::clock_tree_built 1
estimate_parasitics -placement
reread_constraints $sdc_func {estimate_parasitics -placement}
report_stage_timing cts.tree $repair_corners "Clock tree of $design before repair, [join $repair_corners { and }], [file tail $sdc_func]"

# ============================================================================
# Tree report
# ============================================================================

# Arrival at every macro against its target, the groups' spread, and the
# leaves: a leaf's reach is the farthest clock pin from its driver.
set file $build/cts.macros.txt
set handle [open $file w]
puts $handle "Clock arrival at the tile and bank clock pins against the balance, late, ps"
puts $handle [format "%-36s %8s %8s %8s %8s" pin "SS" "target" "FF" "target"]
dict for {macro gate} $macro_gates {
    puts $handle [format "%-36s %8.1f %8.1f %8.1f %8.1f" $macro/clk \
        [clock_arrival [get_pins $macro/clk] SS] [macro_target $macro SS] \
        [clock_arrival [get_pins $macro/clk] FF] [macro_target $macro FF]]
}
puts $handle [format "%-36s %8.1f %8s %8.1f" "spine registers, mean" [mean_arrival $spine_pins SS] "" [mean_arrival $spine_pins FF]]
puts $handle [format "%-36s %8.1f %8s %8.1f" "tile clock tree path" [dict get $tile_tree SS] "" [dict get $tile_tree FF]]
puts $handle "Spine register groups:[group_spread $groups]"

set reaches {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set reach 0.0
    set flops 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
            lassign [$iterm getAvgXY] found x y
            set reach [expr {max($reach, [um [expr {abs($x - $driver_x) + abs($y - $driver_y)}]])}]
            incr flops
        }
    }
    if {$flops} {
        lappend reaches [list [$net getName] $flops $reach]
    }
}
set reaches [lsort -real -decreasing -index 2 $reaches]
puts $handle "Leaves by reach from the driver, um (first 10 of [llength $reaches])"
foreach leaf [lrange $reaches 0 9] {
    puts $handle [format "%-48s %5d %8.1f" {*}$leaf]
}
close $handle
foreach corner $repair_corners {
    report_clock_latency -scenes $corner -include_internal_latency -digits 1 >> $file
    report_clock_skew -setup -scenes $corner -include_internal_latency -digits 1 >> $file
}
puts "cts: widest leaf [lindex $reaches 0 0], [lindex $reaches 0 1] flops within [format %.1f [lindex $reaches 0 2]] um"

# ============================================================================
# Repair
# ============================================================================

repair_design -slew_margin 10 -cap_margin 10
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -skip_last_gasp
# Setup repair takes buffers out of critical nets without heed to the slew
# limit that a tile's view sets at its pin: on r13's placement with r15's
# views it left scan_in[5]'s net to u_tile2 at 438.7 ps against its 319.8 ps.
# Repeaters go back where a limit is broken, ahead of hold repair.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin $hold_margin_ps

# ============================================================================
# Legal placement
# ============================================================================

# Cells are mirrored by the rule of optimize_mirroring, with nets of equal
# length taken in id order. The command takes such nets in the order of their
# addresses in memory, which follow the session's threads and history: on the
# same placement it mirrored hold6249 in r17 at 8 threads and not at 4, and
# global routing then differed (r19).
proc mirror_cells {} {
    set block [ord::get_db_block]
    set flipped {R0 MY MY R0 MX R180 R180 MX}

    # Net boxes, longest first. Nets of over 100 pins are left out, as the
    # command leaves them out. lsort is a stable merge sort, so nets of equal
    # length keep their id order.
    set boxes {}
    set order {}
    set before 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}
                || [llength [$net getITerms]] > 100} {
            continue
        }
        set box [$net getTermBBox]
        set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        dict set boxes $net $edges
        set length [expr {[$box dx] + [$box dy]}]
        incr before $length
        lappend order [list $net $length]
    }
    set order [lsort -integer -decreasing -index 1 $order]

    # Cells with a pin on a box edge
    set candidates {}
    foreach entry $order {
        set net [lindex $entry 0]
        lassign [dict get $boxes $net] left bottom right top
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[dict exists $candidates $inst] || ![[$inst getMaster] isCore] || [$inst isFixed]} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            if {$found && ($x == $left || $x == $right || $y == $bottom || $y == $top)} {
                dict set candidates $inst 1
            }
        }
    }

    # Flips that lengthen no net
    set count 0
    foreach inst [dict keys $candidates] {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [dict exists $boxes $net]} {
                lappend nets $net
            }
        }
        set saved {}
        set old 0
        foreach net $nets {
            set edges [dict get $boxes $net]
            dict set saved $net $edges
            lassign $edges left bottom right top
            incr old [expr {$right - $left + $top - $bottom}]
        }
        set orient [$inst getOrient]
        $inst setLocationOrient [dict get $flipped $orient]
        set new 0
        foreach net $nets {
            set box [$net getTermBBox]
            dict set boxes $net [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            incr new [expr {[$box dx] + [$box dy]}]
        }
        if {$new > $old} {
            $inst setLocationOrient $orient
            dict for {net edges} $saved {
                dict set boxes $net $edges
            }
        } else {
            incr count
        }
    }

    set after 0
    dict for {net edges} $boxes {
        lassign $edges left bottom right top
        incr after [expr {$right - $left + $top - $bottom}]
    }
    set units [$block getDbUnitsPerMicron]
    puts [format "cts: %d of %d candidates mirrored, net boxes from %.1f to %.1f um" \
        $count [dict size $candidates] [expr {double($before) / $units}] [expr {double($after) / $units}]]
}

detailed_placement
mirror_cells
check_placement -verbose
estimate_parasitics -placement

# ============================================================================
# Reports
# ============================================================================

report_cells cts
report_stage_timing cts $repair_corners "Clock tree of $design after repair, [join $repair_corners { and }], [file tail $sdc_func]"

save_checkpoint cts
