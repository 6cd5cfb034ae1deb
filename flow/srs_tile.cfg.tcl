# ============================================================================
# srs_tile.cfg.tcl : settings of the search tile
# ============================================================================

# Design
set design     srs_tile
set black_box  {}
set macro_lefs {}
set macro_libs {SS {} TT {} FF {}}
set synth_libs {}
set sdc_func   constraints/srs_tile.sdc
set sdc_shift  constraints/srs_tile.shift.sdc
set period_ps  1000

# Synthesis
set clock_gate_min_flops 4
set keep_equal_registers 0

# Floorplan
set outline_from   cells
set utilization    0.58
set aspect         1.6
set area_growth    1.10
set core_margin_um 1.08
set macro_halo_um  0.0
set tap_distance   25

# Pins, south to north on the east edge
set pin_layer M4
set pin_edge  east
set pin_order {
    scan_in scan_out scan_en test_mode res_row rst_n clk
    ctl_res_read ctl_pass_last ctl_pass_first ctl_row_first ctl_row_test ctl_row_valid
    slice_pixels
}

# Routing layers
set signal_layers {M2 M5}
set clock_layers  {M4 M5}

# Power grid: layer, width, spacing, pitch, offset
set grid_pin_layer M6
set grid_rails     {M1 M2}
set grid_straps {
    {M5 0.12  0.072 5.4 0.300}
    {M6 0.288 0.096 5.4 0.513}
}
set grid_connects {
    {{M1 M2} {}}
    {{M2 M5} {}}
    {{M5 M6} {}}
}
set macro_connects {}

# Scan chains: clock, port bit
set scan_chains   {{clk 0} {clk 1}}
set scan_exclude  {}
set scan_not_last {}
set scan_band_um  4.32

# Placement
set place_density   0.68
set setup_margin_ps 10
set setup_target_ps -50
set unit_watch_ps   50

# Timing repair after placement, setup at SS and hold at both. The margin is
# kept for flat timing at the top. Global route estimates FF hold up to 5 ps
# better than extraction does, so the repair there aims that much higher.
set repair_corners    {SS FF}
set hold_margin_ps    5
set hold_allowance_ps 5

# Clock tree
set clock_root_buffer  BUFx12f_ASAP7_75t_$primary_tag
set clock_buffers      [list BUFx4_ASAP7_75t_$primary_tag BUFx8_ASAP7_75t_$primary_tag BUFx12f_ASAP7_75t_$primary_tag]
set clock_wire_layer   M5
set clock_cluster_size 20
set clock_cluster_um   40

# Routing: layer, share of tracks held back in global routing
set route_adjustments {
    {M2 0.50}
    {M3 0.30}
    {M4 0.25}
    {M5 0.25}
}

# Final: fill of every flavour, since a gap takes the implant of the cells beside it
set fill_cells {}
foreach flavour $vt_flavours {
    lappend fill_cells FILLER_ASAP7_75t_[dict get $vt_tags $flavour] FILLERxp5_ASAP7_75t_[dict get $vt_tags $flavour]
}
set rcx_rules  $platform/rcx_patterns.rules
