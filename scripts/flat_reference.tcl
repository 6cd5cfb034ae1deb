# ============================================================================
# flat_reference.tcl : port reference register of the top alone
# ============================================================================

# Views, with the tile as its timing view
foreach library $::env(FLAT_LIBS) {
    read_liberty $library
}
read_liberty $::env(FLAT_TILE_VIEW)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design srs_top
read_spef $::env(FLAT_TOP_SPEF)

# Constraints, read as sign-off reads the top
set ::env(SIGNOFF_MODE)   $::env(FLAT_MODE)
set ::env(SIGNOFF_CORNER) $::env(FLAT_CORNER)
set ::env(SIGNOFF_ROLE)   [dict get {SS slow FF fast} $::env(FLAT_CORNER)]
set ::SIGNOFF_MODE        $::env(SIGNOFF_MODE)
set ::SIGNOFF_CORNER      $::env(SIGNOFF_CORNER)
set ::SIGNOFF_ROLE        $::env(SIGNOFF_ROLE)
set ::clock_tree_built    1
read_sdc $::env(FLAT_SDC)

foreach key [lsort [array names ::clock_arrival::chosen]] {
    puts "FLAT reference [string map {, { }} $key]"
}
puts "FLAT done"
