# ============================================================================
# check_flat_timing.tcl : flat timing of the top and its tiles, one corner
# ============================================================================

# Views
foreach library $::env(FLAT_LIBS) {
    read_liberty $library
}
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design srs_top

# Parasitics, one copy of the tile's for each instance
set tiles [get_cells u_tile*]
puts "FLAT tiles [llength $tiles]"

proc read_parasitics {} {
    read_spef $::env(FLAT_TOP_SPEF)
    foreach tile $::tiles {
        read_spef -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)
    }
}

read_parasitics

# Drivers without parasitics count only where they drive a load. The tree's
# dummy loads (clkload*) and the unread inputs drive none.
proc loads {name} {
    set count 0
    foreach vertex [[sta::get_port_pin_error driver $name] vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            if {[[$edges next] role] eq "wire"} {
                incr count
            }
        }
        $edges finish
    }
    return $count
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set counts {unannotated 0 partially 0 unloaded 0}
set kind ""
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (unannotated|partially)} $line -> kind]} {
        continue
    }
    set name [string trim $line]
    if {$kind eq "" || $name eq "" || [string match " *" [string range $line 1 end]]} {
        continue
    }
    if {[loads $name]} {
        dict incr counts $kind
        puts "FLAT missing $kind $name"
    } else {
        dict incr counts unloaded
    }
}
puts "FLAT parasitics [dict get $counts unannotated] [dict get $counts partially] [dict get $counts unloaded]\
      [llength [get_cells -hierarchical *]]"

# ============================================================================
# Constraints
# ============================================================================

# The SDC is read as sign-off reads it, with the mode and corner named and the
# tree built. Its port budgets count from the register that the top alone
# chooses (flat_reference.tcl), because the mean over both levels lies later
# than the top's own mean, which is the reference given to the chip.
set ::env(SIGNOFF_MODE)   $::env(FLAT_MODE)
set ::env(SIGNOFF_CORNER) $::env(FLAT_CORNER)
set ::env(SIGNOFF_ROLE)   [dict get {SS slow FF fast} $::env(FLAT_CORNER)]
set ::SIGNOFF_MODE        $::env(SIGNOFF_MODE)
set ::SIGNOFF_CORNER      $::env(SIGNOFF_CORNER)
set ::SIGNOFF_ROLE        $::env(SIGNOFF_ROLE)
set ::clock_tree_built    1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
if {$::env(FLAT_EXTRA) ne ""} {
    source $::env(FLAT_EXTRA)
}

# The parasitics are read once. A second read of a tile's SPEF with -path,
# with no delays computed in between, left its nets with more capacitance
# (u_tile2/copy_window 17.8 fF against 10.7 fF).

# ============================================================================
# Slack
# ============================================================================

proc worst {side pins} {
    if {$pins eq ""} {
        set ends [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
    } else {
        set ends [find_timing_paths -path_delay $side -through $pins -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
    }
    if {![llength $ends]} {
        return "none"
    }
    set end [lindex $ends 0]
    return [format "%.1f %s %s" [expr {[$end slack] * 1e12}] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

# The crossings are the slice, the controls and the reset into the tiles, and
# the residual rows out of them. The clock and the test pins stay out, and
# their paths count among all others.
proc crossing {direction} {
    set pins {}
    foreach pin [get_pins -of_objects $::tiles -filter "direction == $direction"] {
        if {![regexp {/(clk|scan_in\[\d+\]|scan_out\[\d+\]|scan_en|test_mode)$} [get_full_name $pin]]} {
            lappend pins $pin
        }
    }
    return $pins
}

set into_tiles   [crossing input]
set out_of_tiles [crossing output]
puts "FLAT crossing [llength $into_tiles] [llength $out_of_tiles]"

foreach side {max min} {
    puts "FLAT $side all [worst $side {}]"
    puts "FLAT $side into_tiles [worst $side $into_tiles]"
    puts "FLAT $side out_of_tiles [worst $side $out_of_tiles]"
}

# Worst paths in full for the record
set report $::env(FLAT_REPORT)
report_checks -path_delay max -format full_clock_expanded -digits 1 > $report
report_checks -path_delay min -format full_clock_expanded -digits 1 >> $report
foreach pins [list $into_tiles $out_of_tiles] {
    report_checks -path_delay max -through $pins -format full_clock_expanded -digits 1 >> $report
    report_checks -path_delay min -through $pins -format full_clock_expanded -digits 1 >> $report
}

# ============================================================================
# Slew
# ============================================================================

# A tile's view sets no slew limit at its pins, so only a flat read sees the
# slew that the top's wires bring to the tile's first cells.
with_output_to_variable violators { report_check_types -max_slew -violators -digits 1 }
set slew_count 0
set slew_worst ""
foreach line [split $violators \n] {
    if {[regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
        incr slew_count
        if {$slew_worst eq "" || $slew > [lindex $slew_worst 0]} {
            set slew_worst [list $slew $limit $pin]
        }
    } elseif {[regexp {VIOLATED} $line]} {
        puts "FLAT unparsed slew line $line"
    }
}
if {$slew_count} {
    puts "FLAT slew $slew_count [join $slew_worst]"
} else {
    puts "FLAT slew 0"
}
set slew_report [open $report a]
puts $slew_report $violators
close $slew_report

# ============================================================================
# Clock skew
# ============================================================================

# Arrivals of the active edge at every clk flip-flop of both levels, as the
# SDC helper gathers them. The banks are macros and stay out, as sign-off
# leaves them out of its own skew.
set arrivals [::clock_arrival::latencies {fakeram_256x64}]
if {![dict exists $arrivals clk]} {
    puts "FLAT skew none"
} else {
    set ranges {}
    dict for {pin corners} [dict get $arrivals clk] {
        set name  [get_full_name $pin]
        set level [expr {[string match u_tile* $name] ? "tiles" : "top"}]
        dict for {corner seconds} $corners {
            foreach scope [list all $level] {
                if {![dict exists $ranges $scope]} {
                    dict set ranges $scope [list $seconds $name $seconds $name 0]
                }
                lassign [dict get $ranges $scope] low early high late count
                if {$seconds < $low} {
                    set low   $seconds
                    set early $name
                }
                if {$seconds > $high} {
                    set high $seconds
                    set late $name
                }
                dict set ranges $scope [list $low $early $high $late [incr count]]
            }
        }
    }
    lassign [dict get $ranges all] low early high late count
    puts [format "FLAT skew %.1f %d %s %s" [expr {($high - $low) * 1e12}] $count $early $late]
    dict for {scope range} $ranges {
        lassign $range low early high late count
        puts [format "FLAT latency %s %.1f %.1f %d" $scope [expr {$low * 1e12}] [expr {$high * 1e12}] $count]
    }
}
puts "FLAT done"
