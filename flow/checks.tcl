# ============================================================================
# checks.tcl : constraint, macro and supply checks that stop the flow
# ============================================================================

# A stage sources this file before it saves its checkpoint. Run alone, it loads
# CHECK_ODB with CHECK_SDC (default: the level's functional SDC). Any failure is
# a Tcl error, so the stage or the session exits non-zero.
if {[ord::get_db_block] eq "NULL"} {
    source flow/common.tcl
    read_kit {SS}
    read_db $::env(CHECK_ODB)
    if {[info exists ::env(CHECK_SDC)] && $::env(CHECK_SDC) ne ""} {
        set sdc_func $::env(CHECK_SDC)
    }
    source $platform/setRC.tcl
}

namespace eval checks {
    variable failures 0

    proc verdict {ok text} {
        variable failures
        if {$ok} {
            puts "PASS  $text"
        } else {
            puts "FAIL  $text"
            incr failures
        }
    }

    proc listed {items} {
        set shown [lrange $items 0 4]
        if {[llength $items] > 5} {
            lappend shown "and [expr {[llength $items] - 5}] more"
        }
        return [join $shown ", "]
    }

    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]

    set macros {}
    set cells  {}
    set unplaced 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        } elseif {[$inst isPlaced]} {
            lappend cells $inst
        } else {
            incr unplaced
        }
    }

    # ========================================================================
    # Macros
    # ========================================================================

    # FIRM counts as fixed: the placers leave it where it is, and DEF writes it
    # as FIXED.
    set tech [ord::get_db_tech]
    set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
    set core [$block getCoreArea]
    set boxes {}
    foreach macro $macros {
        set box [$macro getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    set macro_faults 0
    set index 0
    foreach macro $macros box $boxes {
        lassign $box x_low y_low x_high y_high
        set name   [$macro getName]
        set faults {}
        if {![$macro isFixed]} {
            lappend faults "[$macro getPlacementStatus], not fixed"
        }
        if {$x_low < [$core xMin] || $y_low < [$core yMin] || $x_high > [$core xMax] || $y_high > [$core yMax]} {
            lappend faults [format "outside the core at (%.3f %.3f) to (%.3f %.3f) um" \
                [expr {double($x_low) / $units}] [expr {double($y_low) / $units}] \
                [expr {double($x_high) / $units}] [expr {double($y_high) / $units}]]
        }
        if {$x_low % $grid || $y_low % $grid || $x_high % $grid || $y_high % $grid} {
            lappend faults "off the [expr {double($grid) / $units}] um manufacturing grid"
        }
        foreach other [lrange $macros [expr {$index + 1}] end] other_box [lrange $boxes [expr {$index + 1}] end] {
            lassign $other_box other_x_low other_y_low other_x_high other_y_high
            if {$x_low < $other_x_high && $other_x_low < $x_high && $y_low < $other_y_high && $other_y_low < $y_high} {
                lappend faults "overlaps macro [$other getName]"
            }
        }
        set covered {}
        foreach cell $cells {
            set cell_box [$cell getBBox]
            if {$x_low < [$cell_box xMax] && [$cell_box xMin] < $x_high
                && $y_low < [$cell_box yMax] && [$cell_box yMin] < $y_high} {
                lappend covered [$cell getName]
            }
        }
        if {[llength $covered]} {
            lappend faults "overlaps [llength $covered] placed cells ([listed $covered])"
        }
        foreach fault $faults {
            verdict 0 "macro $name: $fault"
            incr macro_faults
        }
        incr index
    }
    if {![llength $macros]} {
        verdict 1 "macros: none in [$block getName]"
    } elseif {!$macro_faults} {
        verdict 1 "macros: [llength $macros] fixed inside the core, on the grid, overlapping nothing"
    }

    # The floorplan stage has macros and taps placed, and no grid yet.
    if {$unplaced} {
        puts "checks: $unplaced cells are not placed yet, so constraints and supplies wait for the place stage"
    } else {
        # ====================================================================
        # Constraints
        # ====================================================================

        # The SDC is read again with the messages captured, because a command
        # whose get_ports, get_pins, get_cells or get_lib_cells matched nothing
        # only warns and constrains nothing.
        sta::redirect_string_begin
        set read_failed [catch {read_sdc $::sdc_func} message]
        set sdc_log [sta::redirect_string_end]
        if {$read_failed} {
            error "checks: $::sdc_func does not read: $message"
        }
        set warnings [regexp -all -inline -line {^\[WARNING [^\]]+\].*$} $sdc_log]
        verdict [expr {![llength $warnings]}] [expr {[llength $warnings]
            ? "sdc: $::sdc_func warns: [listed $warnings]"
            : "sdc: $::sdc_func read without warnings"}]

        sta::redirect_string_begin
        set setup_failed [catch {check_setup -verbose} clean]
        set setup_log [string trim [sta::redirect_string_end]]
        if {$setup_failed} {
            error "checks: check_setup stopped: $clean"
        }

        # Each warning of check_setup comes with its objects indented below it
        set problems {}
        foreach line [split $setup_log \n] {
            if {[regexp {^\s} $line] && [llength $problems]} {
                lset problems end 1 [concat [lindex $problems end 1] [list [string trim $line]]]
            } else {
                lappend problems [list [string trimright [regsub {^Warning: } [string trim $line] ""] .] {}]
            }
        }
        set found {}
        foreach problem $problems {
            lassign $problem heading objects
            lappend found [expr {[llength $objects] ? "$heading ([listed $objects])" : $heading}]
        }
        verdict [expr {$clean && $setup_log eq ""}] [expr {$setup_log eq ""
            ? "timing: check_setup finds every endpoint constrained"
            : "timing: check_setup: [join $found ", "]"}]

        # ====================================================================
        # Supplies
        # ====================================================================

        # Cells added since the grid stage have no supply nets until this
        # global_connect, which the checkpoint keeps.
        global_connect
        set loose {}
        set pins 0
        foreach inst [$block getInsts] {
            foreach iterm [$inst getITerms] {
                switch [[$iterm getMTerm] getSigType] {
                    POWER   { set supply VDD }
                    GROUND  { set supply VSS }
                    default { continue }
                }
                incr pins
                set net [$iterm getNet]
                if {$net eq "NULL"} {
                    lappend loose "[$inst getName]/[[$iterm getMTerm] getName] on nothing"
                } elseif {[$net getName] ne $supply} {
                    lappend loose "[$inst getName]/[[$iterm getMTerm] getName] on [$net getName]"
                }
            }
        }
        verdict [expr {$pins > 0 && ![llength $loose]}] [expr {[llength $loose]
            ? "supplies: [llength $loose] of $pins supply pins off VDD and VSS after global_connect: [listed $loose]"
            : "supplies: $pins supply pins on VDD or VSS after global_connect"}]
    }

    if {$failures} {
        error "checks: $failures failed"
    }
    puts "checks: all passed"
}
