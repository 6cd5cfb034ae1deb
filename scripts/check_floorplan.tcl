# ============================================================================
# check_floorplan.tcl : placed tile against its floorplan and scan targets
# ============================================================================

# CHECK_ODB names the layout to check. Any failure exits with 1.
set layout_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "build/srs_tile/place.odb"}]
set config_file flow/srs_tile.cfg.tcl
set limits_file signoff/srs_tile.limits.toml
set interface   doc/interface.rst

set utilization_pct 58.0
set utilization_tol 3.0
set aspect          1.6
set aspect_tol      0.02

set failures 0
proc verdict {ok text} {
    global failures
    if {$ok} {
        puts "PASS  $text"
    } else {
        puts "FAIL  $text"
        incr failures
    }
}

proc finish {} {
    global failures
    if {$failures} {
        puts "check_floorplan: $failures failed"
        exit 1
    }
    puts "check_floorplan: all passed"
    exit 0
}

foreach file [list $layout_file $config_file $limits_file $interface] {
    if {![file exists $file]} {
        verdict 0 "input $file exists"
        finish
    }
}

# ============================================================================
# Layout and settings
# ============================================================================

set db [odb::dbDatabase_create]
odb::read_db $db $layout_file
set block [[$db getChip] getBlock]
set units [$block getDbUnitsPerMicron]

# The level's settings build on the kit section of flow/common.tcl, which
# sources them in turn.
namespace eval settings {
    set ::env(LEVEL) srs_tile
    if {![info exists ::env(BUILD_DIR)]} {
        set ::env(BUILD_DIR) build/srs_tile
    }
    source flow/common.tcl
}

set limits {}
set handle [open $limits_file]
foreach line [split [read $handle] \n] {
    if {[regexp {^\s*(top_layer|top_supply_layer)\s*=\s*"(\w+)"} $line -> key value]} {
        dict set limits $key $value
    }
}
close $handle

# Frozen pin order from the interface's tile table, south to north
set order {}
set handle [open $interface]
set section 0
foreach line [split [read $handle] \n] {
    if {[regexp {^2\. Ports of srs_tile} $line]} {
        set section 1
    } elseif {$section && [regexp {^3\. } $line]} {
        break
    } elseif {$section && [regexp {^\s+([a-z_]+)\s+(in|out)\s+(\d+)\s} $line -> name direction width]} {
        for {set bit 0} {$bit < $width} {incr bit} {
            lappend order [expr {$width > 1 ? "$name\[$bit\]" : $name}]
        }
    }
}
close $handle
verdict [expr {[llength $order] > 0}] "pin order read from $interface ([llength $order] pins)"

# ============================================================================
# Outline and utilization
# ============================================================================

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_width  [expr {double([$die dx]) / $units}]
set die_height [expr {double([$die dy]) / $units}]
set ratio      [expr {$die_height / $die_width}]
verdict [expr {abs($ratio - $aspect) <= $aspect_tol}] \
    [format "aspect %.3f (height %.2f over width %.2f um), %.1f +- %.2f, long edge vertical" \
        $ratio $die_height $die_width $aspect $aspect_tol]

set placed_area 0.0
set unplaced 0
set counts {scan 0 plain 0 gates 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[string match FILL* $name] || [string match DECAP* $name]} {
        continue
    }
    if {![$inst isPlaced]} {
        incr unplaced
    }
    set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight]}]
    switch -glob $name {
        SDFH*   { dict incr counts scan }
        DFF*    { dict incr counts plain }
        ICG*    { dict incr counts gates }
    }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $placed_area / $core_area}]
verdict [expr {$unplaced == 0}] "every instance placed ($unplaced unplaced)"
verdict [expr {abs($utilization - $utilization_pct) <= $utilization_tol}] \
    [format "utilization %.1f%% of the core (cells and taps), %.0f +- %.0f%%" $utilization $utilization_pct $utilization_tol]

# ============================================================================
# Pins
# ============================================================================

set found {}
set misplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
        lappend misplaced "[$bterm getName] has [llength $pins] shapes"
        continue
    }
    set boxes [[lindex $pins 0] getBoxes]
    set box [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    if {$layer ne "M4" || [$box xMax] != [$die xMax]} {
        lappend misplaced "[$bterm getName] on $layer at x [expr {double([$box xMax]) / $units}]"
    }
    lappend found [list [expr {([$box yMin] + [$box yMax]) / 2}] [$bterm getName]]
}
set south_to_north {}
foreach item [lsort -integer -index 0 $found] {
    lappend south_to_north [lindex $item 1]
}
verdict [expr {![llength $misplaced]}] "every pin on the east edge on M4 [lrange $misplaced 0 4]"
set first_difference -1
for {set index 0} {$index < max([llength $order], [llength $south_to_north])} {incr index} {
    if {[lindex $order $index] ne [lindex $south_to_north $index]} {
        set first_difference $index
        break
    }
}
verdict [expr {$first_difference < 0}] [expr {$first_difference < 0
    ? "pins in the frozen order, south to north"
    : "pin $first_difference from the south is [lindex $south_to_north $first_difference], the interface has [lindex $order $first_difference]"}]

# ============================================================================
# Layers in the settings
# ============================================================================

lassign $settings::signal_layers lowest highest
verdict [expr {[regexp {^M[1-5]$} $lowest] && $highest eq "M5" && $highest eq [dict get $limits top_layer]}] \
    "signal layers $lowest-$highest, limit [dict get $limits top_layer]"
set strap_layers {}
foreach strap $settings::grid_straps {
    lappend strap_layers [lindex $strap 0]
}
verdict [expr {$settings::grid_pin_layer eq "M6" && [lindex [lsort $strap_layers] end] eq "M6"
               && [dict get $limits top_supply_layer] eq "M6"}] \
    "grid straps on $strap_layers, pins on $settings::grid_pin_layer, limit [dict get $limits top_supply_layer]"

set grid_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} {
                dict set grid_layers [[$wire getTechLayer] getName] 1
            }
        }
    }
}
set grid_layers [lsort [dict keys $grid_layers]]
set grid_ok [expr {[lindex $grid_layers end] eq "M6"}]
foreach layer {M1 M2 M5 M6} {
    if {$layer ni $grid_layers} {
        set grid_ok 0
    }
}
verdict $grid_ok "grid drawn on $grid_layers, rails M1 M2, straps M5 M6, nothing above M6"

# ============================================================================
# Scan
# ============================================================================

# scan_en and the buffer tree that repair built on it
set enable_nets {}
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending]} {
    set pending [lassign $pending net]
    dict set enable_nets [$net getName] 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
            lappend pending [[$inst findITerm Y] getNet]
        }
    }
}
set loose_enables 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match SDFH* $name] || [string match ICG* $name]} {
        set net [[$inst findITerm SE] getNet]
        if {$net eq "NULL" || ![dict exists $enable_nets [$net getName]]} {
            incr loose_enables
        }
    }
}
verdict [expr {[dict get $counts scan] > 0 && [dict get $counts plain] == 0}] \
    "[dict get $counts scan] scan flops, [dict get $counts plain] plain flops"
verdict [expr {[dict get $counts gates] > 0}] "[dict get $counts gates] clock gates"
verdict [expr {$loose_enables == 0}] "every scan flop and clock gate enabled by scan_en ($loose_enables not)"

# Each chain from its scan_in through SI and QN to its scan_out, across any
# buffers that repair put on the way
proc chain_step {net} {
    set pending [list $net]
    set found {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[string match BUF* $master] && $pin eq "A"} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

set stitched 0
foreach chain $settings::scan_chains {
    set bit [lindex $chain 1]
    set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
    set length 0
    set ending "nothing"
    while {$length <= [dict get $counts scan]} {
        set steps [chain_step $net]
        if {[llength $steps] != 1} {
            set ending "[llength $steps] branches"
            break
        }
        lassign [lindex $steps 0] kind target
        if {$kind eq "port"} {
            set ending $target
            break
        }
        incr length
        set net [[$target findITerm QN] getNet]
    }
    incr stitched $length
    verdict [expr {$length > 0 && $ending eq "scan_out\[$bit\]"}] "chain $bit: $length flops, ends at $ending"
}
verdict [expr {$stitched == [dict get $counts scan]}] "chains hold $stitched of [dict get $counts scan] scan flops"

finish
