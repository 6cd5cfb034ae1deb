# ============================================================================
# synth.tcl : Yosys synthesis of one level at the slow corner
# ============================================================================

yosys -import
source flow/common.tcl

set rtl_files $::env(RTL_FILES)
set seq_lib   $lib_dir/asap7sc7p5t_SEQ_[lindex $vt_flavours 0]_SS_nldm_220123.lib
set logic_libs {}
foreach lib [cell_libs SS] {
    if {![string match *SEQ* $lib]} {
        lappend logic_libs $lib
    }
}

set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}

# Cells and macros as black boxes
foreach lib [concat [cell_libs SS] $synth_libs] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Elaboration
set slang_args [list --top $design -D SYNTHESIS --compat=vcs --ignore-assertions]
foreach module $black_box {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$rtl_files
hierarchy -check -top $design

# The elaborator copies a black box's local parameters onto its instances, where
# they break the netlist for the other tools. The RTL overrides none of them, so
# they are removed.
foreach module $black_box {
    set names {}
    foreach {- name} [regexp -all -inline -line {^\s+parameter\s+\\(\S+)} [tee -q -s result.string dump t:$module]] {
        lappend names $name
    }
    set unset_args {}
    foreach name [lsort -unique $names] {
        lappend unset_args -unset $name
    }
    if {[llength $unset_args]} {
        setparam {*}$unset_args t:$module
    }
}

# Coarse and fine generic synthesis
# Adders take the Kogge-Stone carry map instead of the kit's full-adder cells, and
# the generic ABC pass is skipped, because on this kit both leave 1 GHz paths too
# slow at the slow corner.
set extra_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# The steps of synth -flatten -noabc. A level that keeps equal registers apart
# runs each opt with -keepdc, since opt_merge would join registers that load
# the same data (the slices that neighbouring tiles share, the banks' BIST
# pipes). The register left starts from one state where the RTL's start from
# two, and the comparison with the RTL can't prove what they feed.
set opt_args [expr {$keep_equal_registers ? {-keepdc} : {}}]

hierarchy -check -top $design
yosys proc
check
flatten
opt_expr
opt_clean
check
opt -nodffe -nosdff {*}$opt_args
fsm
opt {*}$opt_args
wreduce
peepopt
opt_clean
alumacc
share
opt {*}$opt_args
memory -nomap
opt_clean

opt -fast -full {*}$opt_args
memory_map
opt -full {*}$opt_args
techmap -map +/techmap.v -map $extra_map
opt -fast {*}$opt_args

# Registers that hold a constant still go
opt_dff
opt_clean

hierarchy -check
check
chformal -remove
opt -purge {*}$opt_args

# Clock gates on register enables
clockgate -pos $clock_gate ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min_flops

# Flops keep the names of their registers
splitnets
yosys rename -wire t:*DFF*

# Flop mapping without DFFHQx4, which has no scan twin
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# Logic mapping at the clock period
set abc_script $::env(FLOW_HOME)/scripts/abc_speed.script
set constraints $build/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $port_buffer"
puts $handle "set_load 3.898"
close $handle

set liberty_args {}
foreach lib $logic_libs {
    lappend liberty_args -liberty $lib
}
setundef -zero
abc -script $abc_script {*}$liberty_args {*}$dont_use_args -constr $constraints -D $period_ps
splitnets
opt_clean -purge

# Ties and port feedthroughs
hilomap -singleton -hicell {*}$tie_hi -locell {*}$tie_lo
insbuf -buf $port_buffer A Y

# Reports and netlist
set stat_args {}
foreach lib [concat [cell_libs SS] $synth_libs] {
    lappend stat_args -liberty $lib
}
tee -o $build/synth.check.txt check -assert -mapped
tee -o $build/synth.stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v.part
file rename -force $build/synth.v.part $build/synth.v
