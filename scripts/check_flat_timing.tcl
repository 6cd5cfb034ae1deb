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
read_spef $::env(FLAT_TOP_SPEF)
set tiles [get_cells u_tile*]
foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)
}
puts "FLAT tiles [llength $tiles]"
with_output_to_variable annotation { report_parasitic_annotation }
regexp {Found (\d+) unannotated} $annotation -> unannotated
regexp {Found (\d+) partially} $annotation -> partial
puts "FLAT parasitics $unannotated $partial [llength [get_cells -hierarchical *]]"

# Constraints as sign-off reads them, which holds the test controls at 0 in func
set ::env(SIGNOFF_MODE) 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
if {$::env(FLAT_EXTRA) ne ""} {
    source $::env(FLAT_EXTRA)
}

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

set into_tiles {}
foreach pin [get_pins -of_objects $tiles -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "clk"} {
        lappend into_tiles $pin
    }
}
set out_of_tiles [get_pins -of_objects $tiles -filter "direction == output"]

foreach side {max min} {
    puts "FLAT $side all [worst $side {}]"
    puts "FLAT $side into_tiles [worst $side $into_tiles]"
    puts "FLAT $side out_of_tiles [worst $side $out_of_tiles]"
}

# ============================================================================
# Clock skew
# ============================================================================

# Arrivals of the active edge at every register clock pin of both levels, as
# the SDC helper gathers them
set arrivals [::clock_arrival::latencies]
if {![dict exists $arrivals clk]} {
    puts "FLAT skew none"
} else {
    set low  1.0
    set high -1.0
    set count 0
    dict for {pin corners} [dict get $arrivals clk] {
        dict for {corner seconds} $corners {
            if {$seconds < $low} {
                set low $seconds
                set early [get_full_name $pin]
            }
            if {$seconds > $high} {
                set high $seconds
                set late [get_full_name $pin]
            }
        }
        incr count
    }
    puts [format "FLAT skew %.1f %d %s %s" [expr {($high - $low) * 1e12}] $count $early $late]
}
puts "FLAT done"
