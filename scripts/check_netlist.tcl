# ============================================================================
# check_netlist.tcl : gate netlist of a layout database for the checks
# ============================================================================

set layout_file  $::env(CHECK_ODB)
set netlist_file $::env(CHECK_NETLIST)
if {![file exists $layout_file]} {
    puts "cannot run: missing $layout_file"
    exit 1
}
read_db $layout_file

# Taps, fill and decap have no signal pin and stay out
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {!$signals} {
            lappend physical [$master getName]
        }
    }
}

file mkdir [file dirname $netlist_file]
write_verilog -remove_cells $physical $netlist_file.part
file rename -force $netlist_file.part $netlist_file
puts "check_netlist: $netlist_file from $layout_file, [llength $physical] physical masters left out"
