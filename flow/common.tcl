# ============================================================================
# common.tcl : level settings and kit files for every stage
# ============================================================================

# Run environment
set level   $::env(LEVEL)
set build   $::env(BUILD_DIR)
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
file mkdir $build

# ============================================================================
# Kit
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set lef_dir  $platform/lef

set tech_lef  $lef_dir/asap7_tech_1x_201209.lef
set site_name asap7sc7p5t
set row_um    0.27
set site_um   0.054

# The kit's default_max_transition at every corner, which sign-off holds
set slew_limit_ps 320

# Flops and clock buffers take the first flavour named.
set vt_flavours {LVT RVT SLVT}
set vt_tags     {LVT L RVT R SLVT SL}

proc cell_libs {corner} {
    global lib_dir vt_flavours
    set files {}
    foreach flavour $vt_flavours {
        foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                       OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                       SEQ_%s_%s_nldm_220123.lib} {
            lappend files $lib_dir/asap7sc7p5t_[format $group $flavour $corner]
        }
    }
    return $files
}

# Cells kept out of mapping and repair. The asynchronous flop stays allowed for
# the reset synchronizers.
set dont_use {
    *x1p*_ASAP7*
    *xp*_ASAP7*
    DFFHQx4_ASAP7*
    DFFLQ*_ASAP7*
    SDF*_ASAP7*
    ICG*_ASAP7*
    DHL*_ASAP7*
    DLL*_ASAP7*
}

set primary_tag [dict get $vt_tags [lindex $vt_flavours 0]]
set tie_hi      [list TIEHIx1_ASAP7_75t_$primary_tag H]
set tie_lo      [list TIELOx1_ASAP7_75t_$primary_tag L]
set port_buffer BUFx2_ASAP7_75t_$primary_tag
set tap_cell    TAPCELL_ASAP7_75t_$primary_tag
set clock_gate  ICGx1_ASAP7_75t_R

# Level settings
source flow/$level.cfg.tcl

# ============================================================================
# OpenROAD sessions
# ============================================================================

# One corner loads as the default scene, several as named scenes.
proc read_kit {corners} {
    global tech_lef macro_lefs macro_libs threads
    set_thread_count $threads
    source $::platform/liberty_suppressions.tcl

    # The kit's RVT FF file is a later release than the SS one, and splits the
    # XOR arcs differently. The timer warns on every such cell, so it is quiet.
    suppress_message STA 1111

    read_lef $tech_lef
    foreach flavour $::vt_flavours {
        read_lef $::lef_dir/asap7sc7p5t_28_[dict get $::vt_tags $flavour]_1x_220121a.lef
    }
    foreach lef $macro_lefs {
        read_lef $lef
    }
    set options {}
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        if {[llength $corners] > 1} {
            set options [list -corner $corner]
        }
        foreach lib [concat [cell_libs $corner] [dict get $macro_libs $corner]] {
            read_liberty {*}$options $lib
        }
    }
}

proc load_checkpoint {stage sdc {corners {SS}}} {
    global build
    read_kit $corners
    read_db $build/$stage.odb
    read_sdc $sdc
    source $::platform/setRC.tcl
    set_dont_use $::dont_use
}

# Port budgets count from the register nearest the mean clock arrival, and
# the SDC chooses that register when it is read. A stage that times a built
# tree reads the SDC again once its own parasitics are in place, or the
# reference is chosen on other wires than those it then times: read ahead of
# the SPEF on r11's routed top, the reference arrived 12.4 ps after the mean
# at FF, and the ECO read port hold better than sign-off did. The parasitics
# are set again afterwards, since the mean arrival reduced each net's
# parasitics with the loads then set.
proc reread_constraints {sdc parasitics} {
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    uplevel #0 $parasitics
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        puts "reference [string map {, { }} $key]"
    }
}

proc save_checkpoint {stage} {
    global build
    write_db $build/$stage.odb.part
    file rename -force $build/$stage.odb.part $build/$stage.odb
}

# Cell counts by kind and flavour, taps and fill aside
proc report_cells {stage} {
    global build
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set counts {cells 0 area 0.0 scan 0 plain 0 gates 0 L 0 R 0 SL 0 macros 0}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock]} {
            dict incr counts macros
            continue
        }
        if {[string match TAPCELL* $name] || [string match FILL* $name] || [string match DECAP* $name]} {
            continue
        }
        dict incr counts cells
        dict set counts area [expr {[dict get $counts area] + double([$master getWidth]) * [$master getHeight] / $units / $units}]
        if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
            dict incr counts $flavour
        }
        switch -glob $name {
            SDFH*   { dict incr counts scan }
            DFFHQN* { dict incr counts plain }
            ICG*    { dict incr counts gates }
        }
    }
    set cells [dict get $counts cells]
    set line [format "%s: %d cells, %.1f um2, %d scan flops, %d plain flops, %d clock gates, %d macros, LVT %d, RVT %d, SLVT %d (%.1f%%)" \
        $stage $cells [dict get $counts area] [dict get $counts scan] [dict get $counts plain] \
        [dict get $counts gates] [dict get $counts macros] [dict get $counts L] [dict get $counts R] \
        [dict get $counts SL] [expr {$cells ? 100.0 * [dict get $counts SL] / $cells : 0.0}]]
    puts $line
    set handle [open $build/$stage.cells.txt w]
    puts $handle $line
    close $handle
    return $counts
}

# ============================================================================
# Timing reports
# ============================================================================

# Worst setup slack, setup TNS and worst hold slack of each corner, in ps
proc corner_slacks {corners} {
    set figures {}
    foreach corner $corners {
        set scene [sta::find_scene $corner]
        dict set figures $corner [list \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    }
    return $figures
}

# Paths, limits, skew and area of a stage at each corner, and one summary line
proc report_stage_timing {stage corners title} {
    global build
    set file $build/$stage.timing.txt
    set handle [open $file w]
    puts $handle $title
    close $handle

    foreach corner $corners {
        report_checks -path_delay max -scenes $corner -fields {slew cap fanout} -digits 1 >> $file
        report_checks -path_delay min -scenes $corner -fields {slew cap fanout} -digits 1 >> $file
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file

    set line "$stage:"
    foreach corner $corners {
        sta::redirect_string_begin
        report_clock_latency -scenes $corner -digits 1
        set latency [sta::redirect_string_end]
        set handle [open $file a]
        puts $handle "Clock latency at $corner, early and late\n$latency"
        close $handle
        lassign {? ? ?} early late skew
        regexp {([-\d.]+)\s+([-\d.]+) latency\s+([-\d.]+) skew} $latency -> early late skew
        lassign [dict get [corner_slacks [list $corner]] $corner] wns tns hold
        append line [format " %s WNS %.1f TNS %.1f hold %.1f latency %s to %s skew %s ps," \
            $corner $wns $tns $hold $early $late $skew]
    }
    report_design_area >> $file
    puts [string trimright $line ,]
    set handle [open $file a]
    puts $handle [string trimright $line ,]
    close $handle
}
