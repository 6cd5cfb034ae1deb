# ============================================================================
# srs_top.sdc : functional constraints of the spine and its tiles
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk  -period 1000  [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30  [get_clocks clk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold  8   [get_clocks {clk pclk}]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The banks have a typical view only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 20 [get_ports m_axis_res_*]

source /opt/signoff/sdc.tcl
set clk_outside  [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# ============================================================================
# Pixel input
# ============================================================================

set pixel_inputs [get_ports {s_axis_pix_tdata* s_axis_pix_tvalid s_axis_pix_tuser s_axis_pix_tlast}]
set_input_delay  {*}$clk_outside -max 400 $pixel_inputs
set_input_delay  {*}$clk_outside -min 0   $pixel_inputs
set_output_delay {*}$clk_outside -max 400 [get_ports s_axis_pix_tready]
set_output_delay {*}$clk_outside -min 0   [get_ports s_axis_pix_tready]

# ============================================================================
# Residual output
# ============================================================================

set residual_outputs [get_ports {m_axis_res_tdata* m_axis_res_tvalid m_axis_res_tuser m_axis_res_tlast}]
set_output_delay {*}$clk_outside -max 450 $residual_outputs
set_output_delay {*}$clk_outside -min 0   $residual_outputs
set_input_delay  {*}$clk_outside -max 450 [get_ports m_axis_res_tready]
set_input_delay  {*}$clk_outside -min 0   [get_ports m_axis_res_tready]

# ============================================================================
# APB
# ============================================================================

set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay  {*}$pclk_outside -max 5000 $apb_inputs
set_input_delay  {*}$pclk_outside -min 0    $apb_inputs
set_output_delay {*}$pclk_outside -max 5000 $apb_outputs
set_output_delay {*}$pclk_outside -min 0    $apb_outputs

# ============================================================================
# Test
# ============================================================================

# The test ports are held at 0 in functional use. The chains get the pixel
# budget, and chain 18, which runs on pclk, the APB budget.
set clk_scan_in  {}
set clk_scan_out {}
for {set bit 0} {$bit < 18} {incr bit} {
    lappend clk_scan_in  "scan_in\[$bit\]"
    lappend clk_scan_out "scan_out\[$bit\]"
}
set clk_test_inputs [get_ports [concat scan_en test_mode $clk_scan_in]]
set_input_delay  {*}$clk_outside  -max 400  $clk_test_inputs
set_input_delay  {*}$clk_outside  -min 0    $clk_test_inputs
set_output_delay {*}$clk_outside  -max 400  [get_ports $clk_scan_out]
set_output_delay {*}$clk_outside  -min 0    [get_ports $clk_scan_out]
set_input_delay  {*}$pclk_outside -max 5000 [get_ports {scan_in[18]}]
set_input_delay  {*}$pclk_outside -min 0    [get_ports {scan_in[18]}]
set_output_delay {*}$pclk_outside -max 5000 [get_ports {scan_out[18]}]
set_output_delay {*}$pclk_outside -min 0    [get_ports {scan_out[18]}]

# Functional sign-off holds scan_en and test_mode at 0. The flow holds
# test_mode too, since with it free the reset synchronizers' bypass gives
# rst_n a path to s_axis_pix_tready. It leaves scan_en free, so that it also
# repairs the shift paths, and gives it 10 ns because it changes only between
# shift and capture.
set_case_analysis 0 [get_ports test_mode]
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
} else {
    set_multicycle_path 10 -setup -end -from [get_ports scan_en] -to [get_clocks clk]
    set_multicycle_path 9  -hold  -end -from [get_ports scan_en] -to [get_clocks clk]
    set_multicycle_path 2  -setup -end -from [get_ports scan_en] -to [get_clocks pclk]
    set_multicycle_path 1  -hold  -end -from [get_ports scan_en] -to [get_clocks pclk]
}

# ============================================================================
# Resets
# ============================================================================

set_input_delay {*}$clk_outside  0 [get_ports rst_n]
set_input_delay {*}$pclk_outside 0 [get_ports presetn]

# rst_n and presetn are asserted asynchronously and released through
# srs_reset_sync, so each gets a bound of one clk period instead of a budget.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# ============================================================================
# Crossings
# ============================================================================

# Every path from a pclk register to a clk register ends in an srs_sync or in
# configuration data held stable while its synchronized request is asserted,
# so it needs only a bound of one clk period that keeps a word's bits together.
set_max_delay 1000 -ignore_clock_latency -from [all_registers -clock pclk] -to [all_registers -clock clk]
set_false_path -hold -from [all_registers -clock pclk] -to [all_registers -clock clk]

# Every path from a clk register to a pclk register ends in an srs_sync or in
# a BIST result held stable while its synchronized request is asserted, and
# gets the same bound.
set_max_delay 1000 -ignore_clock_latency -from [all_registers -clock clk] -to [all_registers -clock pclk]
set_false_path -hold -from [all_registers -clock clk] -to [all_registers -clock pclk]
