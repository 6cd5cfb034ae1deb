# ============================================================================
# extract.tcl : parasitics of the routed database
# ============================================================================

source flow/common.tcl

# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own and the ECO reads its SPEF on unchanged wires.
read_kit $repair_corners
read_db $build/route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/route.spef.part
file rename -force $build/route.spef.part $build/route.spef
