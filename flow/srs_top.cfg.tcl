# ============================================================================
# srs_top.cfg.tcl : settings of the spine with eight hardened tiles
# ============================================================================

# Design
set design     srs_top
set black_box  {srs_tile}
set bank_lef   $lef_dir/fakeram_256x64.lef
set bank_lib   $lib_dir/fakeram_256x64.lib
set tile_lef   $build/../srs_tile/abstract/srs_tile.lef
set tile_lib   $build/../srs_tile/abstract/srs_tile.lib
set macro_lefs [list $bank_lef $tile_lef]
set macro_libs [list SS [list $bank_lib $tile_lib] TT [list $bank_lib] FF [list $bank_lib]]
set synth_libs [list $bank_lib]
set sdc_func   constraints/srs_top.sdc
set sdc_shift  constraints/srs_top.shift.sdc
set period_ps  1000

# Synthesis
set clock_gate_min_flops 4

# Scan chains: clock, port bit
set scan_chains   {{clk 16} {clk 17} {pclk 18}}
set scan_exclude  {}
set scan_not_last {*.stage1*}
set scan_band_um  8.64

# Floorplan: a spine of banks and logic between two columns of four tiles
set outline_from   macros
set core_margin_um 1.08
set tile_rows      4
set channel_um     10.0
set spine_um       95.0
set macro_halo_um  2.0
set tap_distance   25

# Pins on the south edge within the spine, west to east
set pin_layer M5
set pin_edge  south
set pin_order {
    pclk presetn apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_prdata apb_pready apb_pslverr
    clk rst_n s_axis_pix_tdata s_axis_pix_tvalid s_axis_pix_tready s_axis_pix_tuser s_axis_pix_tlast
    m_axis_res_tdata m_axis_res_tvalid m_axis_res_tready m_axis_res_tuser m_axis_res_tlast
    scan_en test_mode scan_in scan_out
}

# Routing layers
set signal_layers {M2 M7}
set clock_layers  {M4 M7}

# Power grid: layer, width, spacing, pitch, offset
set grid_pin_layer M9
set grid_rails     {M1 M2}
set grid_straps {
    {M5 0.12  0.072 5.4  0.300}
    {M6 0.288 0.096 5.4  0.513}
    {M7 0.544 0.128 10.8 2.0}
    {M8 1.6   1.0   25.0 5.0}
    {M9 1.6   1.0   25.0 5.0}
}

# Connections: layers and cut pitch. The cut pitches keep the V6 and V8 arrays
# apart by the deck's spacing, which the generator's defaults break.
set grid_connects {
    {{M1 M2} {}}
    {{M2 M5} {}}
    {{M5 M6} {}}
    {{M6 M7} 0.078}
    {{M7 M8} {}}
    {{M8 M9} 0.114}
}
set macro_connects {
    {fakeram_256x64 {M4 M5}}
    {srs_tile       {M6 M7}}
}

# Placement
set place_density   0.40
set setup_margin_ps 10
set setup_target_ps -50
set unit_watch_ps   50
