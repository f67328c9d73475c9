# ------------------------------------------------------------------
# synth_unit.tcl -- the flow's synthesis steps on one unit alone
# ------------------------------------------------------------------
# Environment: UNIT_TOP, UNIT_SOURCES (package first), OUT
yosys -import

source flow/settings.tcl
set top     $::env(UNIT_TOP)
set out_dir $::env(OUT)
file mkdir $out_dir

# ------------------------------------------------------------------
# Libraries and sources, as in flow/synth.tcl
# ------------------------------------------------------------------
set liberty_files {}
foreach vt $synth_vts {
    lappend liberty_files {*}[stdcell_libs $vt SS]
}
foreach master $macro_masters {
    lappend liberty_files $lib_dir/$master.lib
}
foreach file $liberty_files {
    read_liberty -overwrite -setattr liberty_cell -lib $file
}

read_slang -D SYNTHESIS --ignore-assertions --keep-hierarchy --top $top {*}$::env(UNIT_SOURCES)
setattr -unset init
hierarchy -check -top $top

# ------------------------------------------------------------------
# Generic synthesis and mapping, the flow's steps and settings
# ------------------------------------------------------------------
synth -top $top -flatten -booth -nordff -run :fine \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $top -noabc -run fine:check \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print

yosys rename -wire
opt -purge

set dont_use_args {}
foreach pattern $synth_dont_use {
    lappend dont_use_args -dont_use $pattern
}
set flop_lib [lsearch -inline [stdcell_libs [lindex $synth_vts 0] SS] *SEQ*]
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

set constraint_file $out_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell $synth_driver_cell"
puts $channel "set_load $synth_load_ff"
close $channel
set liberty_args {}
foreach file $liberty_files {
    lappend liberty_args -liberty $file
}
abc {*}$liberty_args {*}$dont_use_args -constr $constraint_file -D $synth_delay_ps

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$synth_tie_high -locell {*}$synth_tie_low

# ------------------------------------------------------------------
# Counts as the flow's cell report takes them
# ------------------------------------------------------------------
tee -q -o $out_dir/stat.txt stat {*}$liberty_args
proc count_cells {pattern} {
    set listed [string trim [tee -q -s result.string select -list $::top/$pattern]]
    return [expr {$listed eq "" ? 0 : [llength [split $listed "\n"]]}]
}
set report [open $out_dir/cells.txt w]
puts $report [format "%-20s %8s %8s %6s" module cells flops gates]
puts $report [format "%-20s %8d %8d %6d" $top [count_cells c:*] [count_cells t:DFF*] [count_cells t:ICG*]]
close $report
write_verilog -noattr -noexpr -nohex -nodec $out_dir/netlist.v
