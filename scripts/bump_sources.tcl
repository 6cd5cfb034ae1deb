# ============================================================================
# bump_sources.tcl : sign-off feed points of the top's bumps
# ============================================================================

source flow/common.tcl

read_db $build/final.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set output $::env(BUMP_SOURCES)

# Straps of each net on the top layer, in um
set straps {VDD {} VSS {}}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $grid_pin_layer} {
                continue
            }
            dict lappend straps $net_name [list [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] \
                [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]]
        }
    }
}

# ============================================================================
# Feed points
# ============================================================================

# A pad feeds every strap of its net that crosses it, at points along the
# strap's centre line across the pad, so the drop sees the pad's width.
set point_pitch_um 2.0
set half_pad [expr {$bump_pad_um / 2}]
set points {VDD {} VSS {}}
set pads   {VDD 0 VSS 0}
lassign $bump_origin_um origin_x origin_y
for {set column 0} {$column < $bump_columns} {incr column} {
    for {set row 0} {$row < $bump_rows} {incr row} {
        set net_name [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
        set x [expr {$origin_x + $column * $bump_pitch_um}]
        set y [expr {$origin_y + $row * $bump_pitch_um}]
        set count 0
        foreach strap [dict get $straps $net_name] {
            lassign $strap x_low y_low x_high y_high
            if {$x_high <= $x - $half_pad || $x_low >= $x + $half_pad ||
                $y_high <= $y - $half_pad || $y_low >= $y + $half_pad} {
                continue
            }
            set centre [expr {($x_low + $x_high) / 2}]
            for {set along [expr {$y - $half_pad}]} {$along <= $y + $half_pad + 1e-6} {set along [expr {$along + $point_pitch_um}]} {
                if {$along >= $y_low && $along <= $y_high} {
                    dict lappend points $net_name [list $centre $along]
                    incr count
                }
            }
        }
        if {$count == 0} {
            error "bump_sources: the $net_name bump at ($x, $y) covers no $grid_pin_layer strap of its net"
        }
        dict incr pads $net_name
    }
}

# ============================================================================
# Output
# ============================================================================

set handle [open $output.part w]
puts $handle "# ============================================================================"
puts $handle "# [file tail $output] : bump feed points of the top for sign-off"
puts $handle "# ============================================================================"
puts $handle ""
puts $handle "# Written by scripts/bump_sources.tcl (make top-bumps) from the grid of"
puts $handle "# [file tail $build]/final.odb, for bumps on a [format %g $bump_pitch_um] um grid with pads of [format %g $bump_pad_um] um,"
puts $handle "# VDD and VSS in a checkerboard. Each pad feeds its net's $grid_pin_layer straps every [format %g $point_pitch_um] um."
puts $handle ""
puts $handle "\[power\]"
foreach net_name {VDD VSS} {
    puts $handle ""
    puts $handle "# [dict get $pads $net_name] pads, [llength [dict get $points $net_name]] points"
    puts $handle "sources.$net_name = \["
    foreach point [dict get $points $net_name] {
        puts $handle [format "    \[\"%s\", %.3f, %.3f\]," $grid_pin_layer {*}$point]
    }
    puts $handle "\]"
}
close $handle
file rename -force $output.part $output
puts "bumps: [dict get $pads VDD] VDD and [dict get $pads VSS] VSS pads, [llength [dict get $points VDD]] and [llength [dict get $points VSS]] points, written to $output"
