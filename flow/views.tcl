# ============================================================================
# views.tcl : abstract, netlist, parasitics and constraints for the top
# ============================================================================

source flow/common.tcl

set ::clock_tree_built 1
read_kit {SS}
read_db $build/final.odb
set views $build/views
file mkdir $views

# Abstract and netlist
write_abstract_lef -bloat_occupied_layers $views/$design.lef.part
write_verilog -remove_cells [concat $fill_cells [list $tap_cell]] $views/$design.v

# One extraction serves the slow and the fast corner alike.
foreach corner {SS FF} {
    file copy -force $build/final.spef $views/${design}_$corner.spef
}

# Functional constraints as timed after the tree
read_spef $build/final.spef
read_sdc $sdc_func
write_sdc -no_timestamp $views/$design.sdc

file rename -force $views/$design.lef.part $views/$design.lef
