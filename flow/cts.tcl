# ============================================================================
# cts.tcl : clock tree, repair at both corners, legal placement
# ============================================================================

source flow/common.tcl
source scripts/scan.tcl

load_checkpoint place $sdc_func $repair_corners
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# The platform's clock wire figure is an average over all layers. The tree is
# routed on M4 and M5, and M5 has under half that resistance, so the estimate
# takes M5's.
set_wire_rc -clock -layer $clock_wire_layer

# ============================================================================
# Tree
# ============================================================================

repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_um -repair_clock_nets
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
report_cts -out_file $build/cts.tree.txt

# Chains stitched at placement change leaf at most links, and hold repair
# pays for the skew between leaves with buffers on the scan inputs. Each chain
# is stitched again so that a leaf's flops follow each other.
scan_reorder_leaves $scan_chains $scan_not_last

# Port budgets count from the tree's mean arrival once it is built, so the
# constraints are read again with the placement's estimates in place.
set ::clock_tree_built 1
estimate_parasitics -placement
reread_constraints $sdc_func {estimate_parasitics -placement}
report_stage_timing cts.tree $repair_corners "Clock tree of $design before repair, [join $repair_corners { and }], [file tail $sdc_func]"

# ============================================================================
# Repair
# ============================================================================

repair_design -slew_margin 10 -cap_margin 10
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin_ps

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# ============================================================================
# Reports
# ============================================================================

report_cells cts
report_stage_timing cts $repair_corners "Clock tree of $design after repair, [join $repair_corners { and }], [file tail $sdc_func]"

save_checkpoint cts
