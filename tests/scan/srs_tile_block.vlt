// ============================================================================
// srs_tile_block.vlt : tile netlist as a hierarchical Verilator block
// ============================================================================

`verilator_config

// The tile netlist is verilated once as a block of its own and shared by its
// eight instances. Inlined eight times, the top's build runs for over ten
// minutes.
hier_block -module "srs_tile"
