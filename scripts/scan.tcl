# ============================================================================
# scan.tcl : scan flop swap, test enables and chain stitching
# ============================================================================

proc scan_enable_net {block} {
    set port [$block findBTerm scan_en]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "scan: port scan_en is missing or unconnected"
    }
    return [$port getNet]
}

proc scan_excluded {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Swap every plain flop for its scan twin of the same drive and flavour
proc scan_swap_flops {exclude} {
    set db     [ord::get_db]
    set block  [ord::get_db_block]
    set enable [scan_enable_net $block]
    set swapped 0
    set kept    0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
            continue
        }
        set name [$inst getName]
        if {[scan_excluded $name $exclude]} {
            incr kept
            continue
        }
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
        if {$twin eq "NULL"} {
            error "scan: no scan twin for $master"
        }
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_inst findITerm $pin] connect $net
            }
        }
        [$scan_inst findITerm SE] connect $enable
        incr swapped
    }
    puts "scan: $swapped flops swapped for scan flops, $kept left out"
    return $swapped
}

# Put the test enable of every clock gate on scan_en
proc scan_hook_clock_gates {} {
    set block  [ord::get_db_block]
    set enable [scan_enable_net $block]
    set hooked 0
    set gates  0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        incr gates
        set pin [$inst findITerm SE]
        if {[$pin getNet] ne $enable} {
            $pin disconnect
            $pin connect $enable
            incr hooked
        }
    }
    puts "scan: $gates clock gates, $hooked test enables moved to scan_en"
}

# Tie cells left with no load after the reconnection
proc scan_remove_idle_ties {} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {![string match TIE* [[$inst getMaster] getName]]} {
            continue
        }
        set output [lindex [$inst getITerms] 0]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set output $iterm
            }
        }
        set net [$output getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
        }
    }
}

# Flops sorted on x (axis 0) or y (axis 1)
proc scan_sorted {insts axis} {
    set keyed {}
    foreach inst $insts {
        lappend keyed [list [lindex [$inst getLocation] $axis] $inst]
    }
    set sorted {}
    foreach item [lsort -integer -index 0 $keyed] {
        lappend sorted [lindex $item 1]
    }
    return $sorted
}

# Serpentine over horizontal bands, northward or southward
proc scan_serpentine {insts band_um direction} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set band  [expr {round($band_um * $units)}]
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {$direction eq "north" ? $y / $band : -($y / $band)}]
        lappend keyed [list $row [expr {$row % 2 ? $x : -$x}] $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# One chain per vertical strip, north through the strip's west half and back
# south through its east half, so that every chain starts and ends at the
# south edge
proc scan_chain_orders {insts chain_count band_um} {
    set insts [scan_sorted $insts 0]
    set count [llength $insts]
    set orders {}
    for {set index 0} {$index < $chain_count} {incr index} {
        set strip [lrange $insts [expr {$index * $count / $chain_count}] [expr {($index + 1) * $count / $chain_count - 1}]]
        set half  [expr {[llength $strip] / 2}]
        lappend orders [concat \
            [scan_serpentine [lrange $strip 0 [expr {$half - 1}]] $band_um north] \
            [scan_serpentine [lrange $strip $half end] $band_um south]]
    }
    return $orders
}

# A chain never ends on a synchronizer's first stage: the last flop that may
# end it moves to the end.
proc scan_clear_end {members not_last} {
    for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
        set inst [lindex $members $index]
        if {![scan_excluded [$inst getName] $not_last]} {
            return [concat [lreplace $members $index $index] [list $inst]]
        }
    }
    error "scan: every flop of a chain matches $not_last"
}

# Output pins on a net, and the count of its other pins and ports
proc scan_net_pins {net} {
    set drivers {}
    set loads   [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        } else {
            incr loads
        }
    }
    return [list $drivers $loads]
}

# A scan output moves from the tie that the RTL left on it to the chain's end.
# The port's old net goes too, with the buffer and tie or the lone tie that
# synthesis put on it. Left in place, that net keeps the port's name, and the
# written netlist gives the port a second driver. A tie behind a buffer stays
# while other loads use it.
proc scan_connect_output {block port_name last_flop} {
    set port [$block findBTerm $port_name]
    if {$port eq "NULL"} {
        error "scan: port $port_name is missing"
    }
    set old_net [$port getNet]
    $port disconnect
    $port connect [[$last_flop findITerm QN] getNet]
    if {$old_net eq "NULL"} {
        return
    }

    # Old driver
    lassign [scan_net_pins $old_net] drivers loads
    if {$loads} {
        error "scan: the old net of $port_name has other loads ($loads)"
    }
    if {[llength $drivers] > 1} {
        error "scan: the old net of $port_name has [llength $drivers] drivers"
    }
    set removed {}
    set tie_net "NULL"
    if {[llength $drivers]} {
        set driver [[lindex $drivers 0] getInst]
        set master [[$driver getMaster] getName]
        if {[string match BUF* $master]} {
            set tie_net [[$driver findITerm A] getNet]
        } elseif {![string match TIE* $master]} {
            error "scan: $port_name was driven by [$driver getName] ($master), not by a buffer or a tie"
        }
        lappend removed "[$driver getName] ($master)"
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $old_net

    # Tie behind the buffer
    if {$tie_net ne "NULL"} {
        lassign [scan_net_pins $tie_net] drivers loads
        set masters {}
        foreach iterm $drivers {
            lappend masters [[[$iterm getInst] getMaster] getName]
        }
        if {[llength $drivers] != 1 || ![string match TIE* [lindex $masters 0]]} {
            error "scan: the buffer on $port_name is fed by ([join $masters {, }]) rather than by one tie"
        }
        if {!$loads} {
            set tie [[lindex $drivers 0] getInst]
            lappend removed "[$tie getName] ([lindex $masters 0])"
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tie_net
        }
    }
    if {[llength $removed]} {
        puts "scan: $port_name moved to the chain's end, [join $removed { and }] removed"
    }
}

# Stitch the chains of each clock, ordered by location
proc scan_stitch {chains band_um not_last} {
    set block [ord::get_db_block]

    set by_clock {}
    foreach chain $chains {
        lassign $chain clock bit
        dict lappend by_clock $clock $bit
    }

    set report {}
    dict for {clock bits} $by_clock {
        set flops {}
        foreach cell [all_registers -clock $clock -cells] {
            set inst [sta::sta_to_db_inst $cell]
            if {[string match SDFH* [[$inst getMaster] getName]]} {
                lappend flops $inst
            }
        }
        if {[llength $flops] < 2 * [llength $bits]} {
            error "scan: clock $clock has [llength $flops] scan flops for [llength $bits] chains"
        }
        foreach bit $bits members [scan_chain_orders $flops [llength $bits] $band_um] {
            set in_port [$block findBTerm "scan_in\[$bit\]"]
            if {$in_port eq "NULL" || [$in_port getNet] eq "NULL"} {
                error "scan: port scan_in\[$bit\] is missing or unconnected"
            }
            set previous [$in_port getNet]
            foreach inst [scan_clear_end $members $not_last] {
                set input [$inst findITerm SI]
                $input disconnect
                $input connect $previous
                set previous [[$inst findITerm QN] getNet]
                if {$previous eq "NULL"} {
                    set previous [odb::dbNet_create $block scan_[regsub -all {\W} [$inst getName] _]]
                    [$inst findITerm QN] connect $previous
                }
            }
            scan_connect_output $block "scan_out\[$bit\]" $inst
            lappend report [list $bit $clock [llength $members]]
        }
    }
    scan_remove_idle_ties
    foreach item $report {
        lassign $item bit clock length
        puts [format "scan: chain %2d  clock %-5s  %5d flops" $bit $clock $length]
    }
    return $report
}
