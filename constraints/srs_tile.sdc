# ============================================================================
# srs_tile.sdc : functional constraints of the search tile
# ============================================================================

# ============================================================================
# Clock
# ============================================================================

create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# Ports
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# The slice, the controls and rst_n leave a register at the tile's level in the
# spine, and res_row enters one, so each side of the pin gets 350 ps of the period.
# scan_en and test_mode stay free here, so that the flow also times and repairs
# the shift paths.
set_input_delay  {*}$outside -max 350 [all_inputs -no_clocks]

# A spine register may launch up to 55 ps before the tile's mean arrival at FF,
# and its clock-to-output covers 25 ps of that, so the inputs are held for the
# rest here (doc/floorplan.rst, section 3.2). With a minimum of 0, flat timing
# missed hold by 24.5 ps into a tile (r10).
set_input_delay  {*}$outside -min -30 [all_inputs -no_clocks]

# The scan inputs come from the top's ports across the top's wires, not from
# a spine register. Held at -30 ps, scan_in[1] took eight hold buffers ahead
# of its first flop, whose clock lies 56 ps after the mean at FF, and flat
# timing missed setup by 2.4 ps on that path into the farthest tile (r15).
# They are held for 0 ps here, and the top's hold repair adds what a tile
# near the ports needs (doc/floorplan.rst, section 3.2).
set_input_delay  {*}$outside -min 0   [get_ports scan_in*]

set_output_delay {*}$outside -max 350 [all_outputs]
set_output_delay {*}$outside -min 0   [all_outputs]

# ============================================================================
# Test
# ============================================================================

# Functional sign-off holds scan_en and test_mode at 0. The flow leaves them
# free so that it also repairs the shift paths, and gives scan_en 10 ns because
# it changes only between shift and capture.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
} else {
    set_multicycle_path 10 -setup -from [get_ports scan_en]
    set_multicycle_path 9  -hold  -from [get_ports scan_en]
}
