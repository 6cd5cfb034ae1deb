# ============================================================================
# srs_top.floorplan.tcl : top outline with macro pins on the M4 tracks
# ============================================================================

source flow/common.tcl
source scripts/scan.tcl

# Netlist and constraints
read_kit {SS}
read_verilog $build/synth.v
link_design $design
read_sdc $sdc_func

set db    [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    }
}

# Scan flops and clock gate test enables
scan_swap_flops $scan_exclude
scan_hook_clock_gates
scan_remove_idle_ties

# ============================================================================
# Outline
# ============================================================================

# Two columns of abutted tiles, each a channel away from the spine, and one
# row more than the tiles need. The router finds no access point on a tile's
# clock pin, and no path from a bank's pins, while their M4 pins lie between
# the top's M4 tracks. The spare row lets the tiles move onto the tracks.
set tile_master [$db findMaster srs_tile]
set tile_width  [expr {double([$tile_master getWidth]) / $units}]
set tile_height [expr {double([$tile_master getHeight]) / $units}]
set die_width   [expr {2 * ($core_margin_um + $tile_width + $channel_um) + $spine_um}]
set die_width   [expr {ceil($die_width / $site_um) * $site_um}]
set die_height  [expr {(ceil(($tile_rows * $tile_height + 2 * $core_margin_um) / $row_um) + 1) * $row_um}]

initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_um $core_margin_um \
                    [expr {$die_width - $core_margin_um}] [expr {$die_height - $core_margin_um}]]
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_width  [expr {double([$core dx]) / $units}]
set core_height [expr {double([$core dy]) / $units}]
puts [format "floorplan: synthesized cells %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, synthesized utilization %.1f%%" \
    $cell_area $core_width $core_height $die_width $die_height \
    [expr {100.0 * $cell_area / ($core_width * $core_height)}]]

# ============================================================================
# Macros
# ============================================================================

# Tiles 0 to 3 go west in R0 and 4 to 7 east in MY, both with their pins
# facing the spine. Banks 0 to 7 line the spine's west side in MY and 8 to 15
# its east side in R0, so their pins face the central logic column.
set tiles {}
set banks {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set index  [lindex [regexp -all -inline {\d+} [$inst getName]] 0]
    if {$master eq "srs_tile"} {
        lappend tiles [list $index [$inst getName]]
    } elseif {$master eq "fakeram_256x64"} {
        lappend banks [list $index [$inst getName]]
    }
}
if {[llength $tiles] != 2 * $tile_rows || [llength $banks] != 16} {
    error "floorplan: found [llength $tiles] tiles and [llength $banks] banks"
}

set west_x    $core_margin_um
set east_x    [expr {$die_width - $core_margin_um - $tile_width}]
set spine_low [expr {$core_margin_um + $tile_width + $channel_um}]
set spine_high [expr {$spine_low + $spine_um}]
foreach item [lsort -integer -index 0 $tiles] {
    lassign $item index name
    set row [expr {$index % $tile_rows}]
    set y   [expr {$core_margin_um + $row * $tile_height}]
    if {$index < $tile_rows} {
        place_macro -macro_name $name -location [list $west_x $y] -orientation R0 -exact
    } else {
        place_macro -macro_name $name -location [list $east_x $y] -orientation MY -exact
    }
}

set bank_master [$db findMaster fakeram_256x64]
set bank_width  [expr {double([$bank_master getWidth]) / $units}]
set bank_height [expr {double([$bank_master getHeight]) / $units}]
set bank_rows   8
set bank_pitch  [expr {$core_height / $bank_rows}]
foreach item [lsort -integer -index 0 $banks] {
    lassign $item index name
    set row [expr {$index % $bank_rows}]
    set y   [expr {$core_margin_um + $row * $bank_pitch + ($bank_pitch - $bank_height) / 2}]
    set y   [expr {round($y / $row_um) * $row_um}]
    if {$index < $bank_rows} {
        place_macro -macro_name $name -location [list $spine_low $y] -orientation MY -exact
    } else {
        place_macro -macro_name $name -location [list [expr {$spine_high - $bank_width}] $y] -orientation R0 -exact
    }
}

# Each macro moves north by the least amount that puts its pins on the M4
# tracks. The tiles of a column move in order from the south and keep clear of
# each other.
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$m4_grid getGridPatternY 0] m4_offset m4_count m4_pitch
set columns {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict lappend columns [[$inst getBBox] xMin] $inst
    }
}
set shifts {}
dict for {column insts} $columns {
    set clear_from -1
    foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $insts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
                set box [$iterm getBBox]
                break
            }
        }
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        set shift  [expr {(($m4_offset - $centre) % $m4_pitch + $m4_pitch) % $m4_pitch}]
        lassign [$inst getLocation] x y
        while {$y + $shift < $clear_from} {
            incr shift $m4_pitch
        }
        $inst setPlacementStatus PLACED
        $inst setLocation $x [expr {$y + $shift}]
        set clear_from [[$inst getBBox] yMax]
        lappend shifts $shift
    }
}
puts [format "floorplan: %d macros moved north onto the M4 tracks, by %.3f um at most" \
    [llength $shifts] [expr {double([tcl::mathfunc::max {*}$shifts]) / $units}]]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}
set pin_low  $spine_low
set pin_high $spine_high

# ============================================================================
# Pins
# ============================================================================

set pins {}
foreach port $pin_order {
    set bterms {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {$name eq $port} {
            lappend bterms [list 0 $name]
        } elseif {[regexp {^(.+)\[(\d+)\]$} $name -> base bit] && $base eq $port} {
            lappend bterms [list $bit $name]
        }
    }
    if {![llength $bterms]} {
        error "floorplan: port $port of the pin order is not in $design"
    }
    foreach item [lsort -integer -index 0 $bterms] {
        lappend pins [lindex $item 1]
    }
}
if {[llength $pins] != [llength [$block getBTerms]]} {
    error "floorplan: the pin order names [llength $pins] of [llength [$block getBTerms]] pins"
}

# Pins sit evenly along their span of the edge, each on a track of M4 or M5
# (offset 12 nm, pitch 48 nm on both).
set track_pitch  0.048
set track_offset 0.012
set pin_count [llength $pins]
set index 0
foreach pin $pins {
    set along [expr {$pin_low + ($index + 0.5) * ($pin_high - $pin_low) / $pin_count}]
    set along [expr {$track_offset + round(($along - $track_offset) / $track_pitch) * $track_pitch}]
    switch $pin_edge {
        east  { set location [list $die_width $along]; set size {0.240 0.024} }
        west  { set location [list 0 $along];          set size {0.240 0.024} }
        south { set location [list $along 0];          set size {0.024 0.240} }
        north { set location [list $along $die_height]; set size {0.024 0.240} }
    }
    place_pin -pin_name $pin -layer $pin_layer -location $location -pin_size $size \
        -force_to_die_boundary -placed_status
    incr index
}

# ============================================================================
# Taps
# ============================================================================

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo_um -halo_width_y $macro_halo_um

source flow/checks.tcl
report_cells floorplan
save_checkpoint floorplan
