# ============================================================================
# eco.tcl : hold repair and incremental route of the routed top
# ============================================================================

# Detailed routing of a routed block can stop with DRT-1231 (a pin without
# access point) on a net that the ECO did not touch. Each routing round runs
# in a session of its own, because a router that stopped keeps its partial
# routes, and a round that stops so adds that pin's net and its neighbours'
# nets to the next one.

source flow/common.tcl

set placed_db       $build/eco.placed.odb
set reroute_file    $build/eco.reroute.txt
set route_rounds    3
set neighbour_sites 2

# ============================================================================
# Routing round
# ============================================================================

# Started by the loop at the end of this script, with ECO_ROUND set.
if {[info exists ::env(ECO_ROUND)]} {
    read_kit [lindex $repair_corners 0]
    read_db $placed_db
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

    set block [ord::get_db_block]
    set handle [open $reroute_file r]
    set names [split [string trim [read $handle]] \n]
    close $handle
    set destroyed 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco: round $::env(ECO_ROUND) finds no net $name"
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    puts "eco: round $::env(ECO_ROUND), wires of $destroyed more nets destroyed"

    detailed_route -output_drc $build/eco.drc.rpt -droute_end_iter 64 -verbose 1
    set violations [drt::detailed_route_num_drvs]
    check_antennas -report_file $build/eco.antenna.txt
    set antenna_nets [ant::antenna_violation_count]

    report_cells eco
    puts [format "eco: round %d, %d antenna nets, %d routing violations" $::env(ECO_ROUND) $antenna_nets $violations]
    if {$violations > 0 || $antenna_nets > 0} {
        write_db $build/eco.failed.odb
        error "eco: $violations routing violations and $antenna_nets antenna nets remain"
    }
    save_checkpoint eco
    exit
}

# ============================================================================
# Setup
# ============================================================================

set ::clock_tree_built 1
load_checkpoint route $sdc_func $repair_corners

# A net that takes an instance's name breaks the SPEF and Verilog readers, so
# it is renamed as the final stage renames it.
foreach net [[ord::get_db_block] getNets] {
    if {[[ord::get_db_block] findInst [$net getName]] ne "NULL"} {
        $net rename [$net getName]_net
    }
}
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach adjustment $route_adjustments {
    set_global_routing_layer_adjustment {*}$adjustment
}

# Nets on the cells that lie in the same row as one of the given cells and
# within a distance of it in sites. Clock nets are left out.
proc neighbour_nets {insts sites} {
    set block [ord::get_db_block]
    set reach [expr {round($sites * $::site_um * [$block getDbUnitsPerMicron])}]
    set rows {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    set nets {}
    foreach inst $insts {
        set box [$inst getBBox]
        if {![dict exists $rows [$box yMin]]} {
            continue
        }
        set low  [expr {[$box xMin] - $reach}]
        set high [expr {[$box xMax] + $reach}]
        foreach entry [dict get $rows [$box yMin]] {
            lassign $entry left right neighbour
            if {$right < $low || $left > $high} {
                continue
            }
            foreach iterm [$neighbour getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                    dict set nets [$net getName] $net
                }
            }
        }
    }
    return $nets
}

# ============================================================================
# Slew on the extracted parasitics
# ============================================================================

# repair_design times a routed net on estimates (EST-0027: wire load models)
# and not on the SPEF read here. On r11 it left three slice drivers that
# extraction and sign-off read at up to 335.4 ps against 320 ps. The driver
# of each signal net whose slew on the extracted parasitics, at the driver or
# at a load, is over the limit less the margin is sized up one drive strength
# at a time until it is under it. The net keeps its extracted parasitics
# while its driver is sized, so the slew is read again at each step.

# Larger drive strengths of the same cell and flavour, smallest first, with
# the cells kept out of mapping and repair left out
proc drive_ladder {master_name} {
    if {![regexp {^(.*?x)(\d+)(f?)(_ASAP7_75t_\w+)$} $master_name -> base size fast suffix]} {
        return {}
    }
    set found {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set name [$master getName]
            if {![regexp "^[string map {. \\.} $base](\\d+)(f?)$suffix\$" $name -> other]} {
                continue
            }
            if {$other <= $size} {
                continue
            }
            set kept 1
            foreach pattern $::dont_use {
                if {[string match $pattern $name]} {
                    set kept 0
                }
            }
            if {$kept} {
                lappend found [list $other $name]
            }
        }
    }
    return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# Slew limits that the macros' views set at their input pins, as a dict of
# cell/pin. OpenSTA holds them but gives Tcl no property for them.
proc view_pin_slew_limits {corner} {
    set limits {}
    foreach lib [dict get $::macro_libs $corner] {
        set handle [open $lib r]
        set text [read $handle]
        close $handle
        set cells [regexp -all -inline -indices {cell \("?([^")]+)"?\) \{} $text]
        for {set i 0} {$i < [llength $cells]} {incr i 2} {
            lassign [lrange $cells $i [expr {$i + 3}]] header name next
            set cell [string range $text {*}$name]
            set body [string range $text [lindex $header 1] [expr {$next eq "" ? "end" : [lindex $next 0]}]]
            foreach {all pin limit} [regexp -all -inline \
                    {pin\("([^"]+)"\) \{\s*direction : input;\s*max_transition : ([0-9.]+);} $body] {
                dict set limits $cell/$pin $limit
            }
        }
    }
    return $limits
}

proc upsize_slew_drivers {limit_ps margin_pct} {
    set scale [expr {1.0 - $margin_pct / 100.0}]
    set view_limits [view_pin_slew_limits SS]
    set sized 0
    set missed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        # Each pin with its target: the kit's limit, or a tile's view's own
        # limit at its pin where that is lower, less the margin
        set driver ""
        set pins {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
            set inst [$iterm getInst]
            set pin_limit $limit_ps
            set key [[$inst getMaster] getName]/[[$iterm getMTerm] getName]
            if {[dict exists $view_limits $key]} {
                set pin_limit [expr {min($pin_limit, [dict get $view_limits $key])}]
            }
            lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] [expr {$pin_limit * $scale}]
        }
        if {$driver eq ""} {
            continue
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isDoNotTouch]} {
            continue
        }
        if {[slew_excess $pins] <= 0} {
            continue
        }
        set from [$master getName]
        foreach name [drive_ladder $from] {
            replace_cell [get_cells [$inst getName]] $name
            if {[slew_excess $pins] <= 0} {
                break
            }
        }
        set excess [slew_excess $pins]
        if {$excess <= 0} {
            incr sized
        } else {
            incr missed
        }
        puts [format "eco: %s on %s, %s sized to %s, %.1f ps %s its target" [$inst getName] [$net getName] \
            $from [[$inst getMaster] getName] [expr {abs($excess)}] [expr {$excess <= 0 ? "under" : "over"}]]
    }
    puts [format "eco: %d drivers sized under their targets (%.0f%% under each pin's limit), %d still over" \
        $sized $margin_pct $missed]
}

# Largest excess of slew over target among pins, given as pin and target pairs
proc slew_excess {pins} {
    set excess -1e30
    foreach {pin target} $pins {
        set excess [expr {max($excess, [get_property $pin slew_max] - $target)}]
    }
    return $excess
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
reread_constraints $sdc_func {
    foreach corner $::repair_corners {
        read_spef -corner $corner $::build/route.spef
    }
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
repair_design -slew_margin 10 -cap_margin 10
upsize_slew_drivers $slew_limit_ps 10
repair_timing -hold -hold_margin $hold_margin_ps

# ============================================================================
# Legalization
# ============================================================================

set added {}
set resized {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        lappend added $inst
    } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        lappend resized $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        lappend locked $inst
    }
}

# Unchanged cells are locked, so only new and resized cells move. New cells
# keep a free site on each side, which leaves their neighbours' pins the
# access that they had.
set added_names [lmap inst $added {$inst getName}]
if {[llength $added] > 0} {
    set_placement_padding -instances $added_names -left 1 -right 1
}
foreach inst $locked {
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
if {[llength $added] > 0} {
    set_placement_padding -instances $added_names -left 0 -right 0
}
check_placement -verbose

# ============================================================================
# Wires routed again
# ============================================================================

set moved {}
foreach inst $locked {
    if {[lindex [dict get $before [$inst getName]] 1] ne [$inst getLocation]} {
        lappend moved $inst
    }
}
set changed [concat $added $resized $moved]
set nets {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
        }
    }
}
set own_nets [dict size $nets]
set nets [dict merge $nets [neighbour_nets $changed $neighbour_sites]]
set beside_nets [expr {[dict size $nets] - $own_nets}]

# A wire that the first route split on a gcell line inside its own M1 or M2
# pin can give that pin to a router worker that holds none of its access
# points, and the route stops with DRT-1231 (bank_data[98]/D in r10). Such
# nets are routed again.
set grid [$block getGCellGrid]
set grid_x {}
foreach x [$grid getGridX] {
    dict set grid_x $x 1
}
set grid_y {}
foreach y [$grid getGridY] {
    dict set grid_y $y 1
}
set decoder [odb::dbWireDecoder]
set split_nets 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [dict exists $nets [$net getName]]} {
        continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            continue
        }
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer box
            if {[$layer getName] in {M1 M2}} {
                lappend pins [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    if {[llength $pins] == 0} {
        continue
    }
    $decoder begin $wire
    set layer ""
    set split 0
    while {!$split} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
            set layer [[$decoder getLayer] getName]
            continue
        }
        if {$opcode == $odb::dbWireDecoder_POINT} {
            lassign [$decoder getPoint] x y
        } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint_ext] x y
        } else {
            continue
        }
        if {![dict exists $grid_x $x] && ![dict exists $grid_y $y]} {
            continue
        }
        foreach pin $pins {
            lassign $pin pin_layer left bottom right top
            if {$pin_layer eq $layer && $x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
                set split 1
                break
            }
        }
    }
    if {$split} {
        dict set nets [$net getName] $net
        incr split_nets
    }
}

dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $build/eco.congestion.rpt

set summary [list [format "eco: %d cells added, %d resized, %d moved, %d nets routed again (%d on those cells, %d beside them, %d split inside a pin)" \
    [llength $added] [llength $resized] [llength $moved] [dict size $nets] $own_nets $beside_nets $split_nets]]
puts [lindex $summary end]
write_db $placed_db

# ============================================================================
# Detailed route
# ============================================================================

set reroute {}
for {set round 1} {$round <= $route_rounds} {incr round} {
    set handle [open $reroute_file w]
    puts -nonewline $handle [join $reroute \n]
    close $handle

    set log $build/eco.route$round.log
    set ::env(ECO_ROUND) $round
    set failed [catch {exec openroad -threads $threads -exit -no_init flow/eco.tcl >& $log}]
    unset ::env(ECO_ROUND)

    set handle [open $log r]
    set text [read $handle]
    close $handle
    set counts [regexp -all -inline {Number of violations = (\d+)} $text]
    set counts [lmap {match count} $counts {set count}]
    lappend summary "eco: round $round, violations by iteration: [join $counts { }]"
    puts [lindex $summary end]
    if {!$failed} {
        break
    }

    # The router names the pin, instance and terminal or PIN and port.
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
        error "eco: routing round $round failed, see $log"
    }
    set separator [string last / $pin]
    set owner [string range $pin 0 [expr {$separator - 1}]]
    set terminal [string range $pin [expr {$separator + 1}] end]
    set added_nets {}
    if {$owner eq "PIN"} {
        set net [[$block findBTerm $terminal] getNet]
        dict set added_nets [$net getName] $net
    } else {
        set inst [$block findInst $owner]
        set net [[$inst findITerm $terminal] getNet]
        dict set added_nets [$net getName] $net
        set added_nets [dict merge $added_nets [neighbour_nets [list $inst] $neighbour_sites]]
    }
    set count [llength $reroute]
    foreach name [dict keys $added_nets] {
        if {$name ni $reroute && ![dict exists $nets $name]} {
            lappend reroute $name
        }
    }
    lappend summary "eco: round $round stopped with DRT-1231 at $pin, [expr {[llength $reroute] - $count}] nets added to the next round"
    puts [lindex $summary end]
    if {[llength $reroute] == $count} {
        error "eco: the pin $pin has no access point on a net already routed again"
    }
}
if {$round > $route_rounds} {
    error "eco: detailed route did not finish in $route_rounds rounds"
}
lappend summary "eco: detailed route finished in round $round of $route_rounds"
puts [lindex $summary end]

set handle [open $build/eco.summary.txt w]
puts $handle [join $summary \n]
close $handle
