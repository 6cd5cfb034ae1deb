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
