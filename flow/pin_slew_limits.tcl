# ============================================================================
# pin_slew_limits.tcl : slew limits at a level's input pins, for its view
# ============================================================================
#
# A level's timing view times each input from the edge at its pin, but the
# level's first cells see that edge only after the wire inside the level, which
# the view does not show. r13's flat timing found the top's long nets reaching
# the tiles' pins at up to 310 ps and the tiles' first cells at up to 573.7 ps
# against the kit's 320 ps, while the view, which set no limit at the pins,
# let the top's repair pass them over.
#
# Each input pin with loads inside the level gets, as max_transition in the
# view, the largest edge at the pin for which every load of the pin's net
# stays at the kit's limit on the level's extracted parasitics. The level
# above then buffers its nets to the pin against that limit, and sign-off of
# the level above holds it there. A pin without loads inside gets no limit.
#
# Used by flow/liberty.tcl and flow/srs_top.liberty.tcl once the view is
# written, in the same session, at the view's corner.

# Load pins inside the level of each input port with any, as a dict
proc input_pin_loads {} {
    set loads {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set net [$bterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            }
        }
        if {[llength $pins]} {
            dict set loads [$bterm getName] $pins
        }
    }
    return $loads
}

# The edge at each input pin that brings its loads to limit_ps, as a dict of
# port and edge in ps. The slew that the wire adds shrinks as the edge at the
# pin grows, so each pass lowers the edge by the load's excess over the limit
# and the edges converge from above; a pin that has not converged within the
# passes stops the stage.
proc pin_slew_limits {limit_ps} {
    set loads [input_pin_loads]
    set edges {}
    dict for {port pins} $loads {
        dict set edges $port $limit_ps
    }
    for {set pass 1} {$pass <= 8} {incr pass} {
        dict for {port edge} $edges {
            set_input_transition $edge [get_ports $port]
        }
        set over 0
        dict for {port pins} $loads {
            set slew [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
            if {$slew > $limit_ps + 0.05} {
                dict set edges $port [expr {[dict get $edges $port] - ($slew - $limit_ps)}]
                incr over
            }
        }
        puts "pin_slew_limits: pass $pass, $over of [dict size $loads] pins lowered"
        if {$over == 0} {
            break
        }
    }
    if {$over} {
        error "pin_slew_limits: $over pins still over $limit_ps ps at their loads after $pass passes"
    }
    # Rounded down to the 0.1 ps that the view prints
    dict for {port edge} $edges {
        if {$edge <= 0} {
            error "pin_slew_limits: $port has no edge that keeps its loads under $limit_ps ps"
        }
        dict set edges $port [expr {floor($edge * 10.0) / 10.0}]
    }
    return $edges
}

# Writes each pin's limit into the view's pin group, after its direction
proc add_pin_slew_limits {view edges} {
    set handle [open $view r]
    set text [read $handle]
    close $handle
    dict for {port edge} $edges {
        set at [string first "pin(\"$port\") \{" $text]
        set direction [string first "direction : input;" $text $at]
        set close [string first "\}" $text $at]
        if {$at < 0 || $direction < 0 || $direction > $close} {
            error "pin_slew_limits: no input pin group for $port in [file tail $view]"
        }
        set end [expr {[string first "\n" $text $direction] + 1}]
        set text [string range $text 0 [expr {$end - 1}]][format "      max_transition : %.1f;\n" \
            $edge][string range $text $end end]
    }
    set handle [open $view w]
    puts -nonewline $handle $text
    close $handle
    set values [dict values $edges]
    puts [format "pin_slew_limits: %d input pins limited, %.1f to %.1f ps" [dict size $edges] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
