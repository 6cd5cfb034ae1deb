# ============================================================================
# srs_top.liberty.tcl : timing view of the routed top at one corner
# ============================================================================

source flow/common.tcl
source flow/pin_slew_limits.tcl

# Each corner gets a session of its own. With several loaded, every view would
# take the slow corner's clock-to-output, which hides hold at the level above.
set corner $::env(VIEW_CORNER)
read_kit [list $corner]
read_db $build/final.odb
read_spef $build/final.spef

# The view is timed from the propagated clocks alone. A driving cell on a
# clock port would be counted into every arc, and uncertainty and derates
# belong to the level above.
create_clock -name clk  -period $period_ps     [get_ports clk]
create_clock -name pclk -period $apb_period_ps [get_ports pclk]
set_propagated_clock [all_clocks]

file mkdir $build/views
set view $build/views/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $view.part

# Slew limits at the input pins, from this corner's delays
add_pin_slew_limits $view.part [pin_slew_limits $slew_limit_ps]
file rename -force $view.part $view
