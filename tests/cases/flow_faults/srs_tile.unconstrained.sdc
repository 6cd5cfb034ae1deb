# ============================================================================
# srs_tile.unconstrained.sdc : tile constraints without one input delay
# ============================================================================

source constraints/srs_tile.sdc

# Deliberate fault: ctl_row_valid loses its input delay, which leaves the
# enable of the clock gate that it alone drives unconstrained.
unset_input_delay -clock clk [get_ports ctl_row_valid]
