# ============================================================================
# late_tile_clock.tcl : tile 3 clocked late, for the flat timing fault
# ============================================================================

# The cell that drives u_tile3/clk is derated ten times, early and late, so
# the tile's registers fall some hundreds of ps behind the rest of the tree.
set clock_net [get_nets -of_objects [get_pins u_tile3/clk]]
set driver    [get_pins -of_objects $clock_net -filter "direction == output"]
set cell      [get_cells -of_objects $driver]
set_timing_derate -early 10.0 -cell_delay $cell
set_timing_derate -late  10.0 -cell_delay $cell
puts "late_tile_clock: [get_full_name $cell] derated ten times"
