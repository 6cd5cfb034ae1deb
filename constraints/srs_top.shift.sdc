# ============================================================================
# srs_top.shift.sdc : scan shift constraints of the spine and its tiles
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  8   [get_clocks {clk pclk}]

# ============================================================================
# Mode
# ============================================================================

# Shift holds the scan enable and the test mode high, which also bypasses the
# reset synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# The tester holds both resets inactive while it shifts, since a reset would
# clear the chains. With the synchronizers bypassed, a reset port would
# otherwise reach the registers' reset pins, and through them the outputs,
# untimed by the flow. The resets' paths are timed in the func mode.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports presetn]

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
# Ports
# ============================================================================

# The APB, presetn and chain 18 belong to pclk, every other port to clk.
set clk_scan_in  {}
set clk_scan_out {}
for {set bit 0} {$bit < 18} {incr bit} {
    lappend clk_scan_in  "scan_in\[$bit\]"
    lappend clk_scan_out "scan_out\[$bit\]"
}
set pclk_inputs  [get_ports {presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[18]}]
set pclk_outputs [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[18]}]
set clk_inputs   [get_ports [concat rst_n s_axis_pix_tdata* s_axis_pix_tvalid s_axis_pix_tuser s_axis_pix_tlast \
                      m_axis_res_tready $clk_scan_in]]
set clk_outputs  [get_ports [concat s_axis_pix_tready m_axis_res_tdata* m_axis_res_tvalid m_axis_res_tuser \
                      m_axis_res_tlast $clk_scan_out]]

set_input_delay  {*}$clk_outside  -max 5000 $clk_inputs
set_input_delay  {*}$clk_outside  -min 0    $clk_inputs
set_output_delay {*}$clk_outside  -max 5000 $clk_outputs
set_output_delay {*}$clk_outside  -min 0    $clk_outputs
set_input_delay  {*}$pclk_outside -max 5000 $pclk_inputs
set_input_delay  {*}$pclk_outside -min 0    $pclk_inputs
set_output_delay {*}$pclk_outside -max 5000 $pclk_outputs
set_output_delay {*}$pclk_outside -min 0    $pclk_outputs

# ============================================================================
# Crossings
# ============================================================================

# The clocks stay asynchronous in shift. Every path from a pclk register to a
# clk register ends in an srs_sync or in data held stable while its
# synchronized request is asserted, so it needs only a bound of one period.
set_max_delay 10000 -ignore_clock_latency -from [all_registers -clock pclk] -to [all_registers -clock clk]
set_false_path -hold -from [all_registers -clock pclk] -to [all_registers -clock clk]

# Every path from a clk register to a pclk register likewise ends in an
# srs_sync or in a held BIST result.
set_max_delay 10000 -ignore_clock_latency -from [all_registers -clock clk] -to [all_registers -clock pclk]
set_false_path -hold -from [all_registers -clock clk] -to [all_registers -clock pclk]
