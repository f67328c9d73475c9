# ------------------------------------------------------------------
# synth.tcl -- Yosys synthesis of anemone_pmi to ASAP7 cells
# ------------------------------------------------------------------
yosys -import
package require json

source flow/settings.tcl
set out_dir     $::env(BUILD_DIR)/synth
set design_json $::env(DESIGN_JSON)
file mkdir $out_dir

# Cell libraries, slow corner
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

# Sources in the order of the design file
set design   [json::json2dict [exec cat $design_json]]
set root     [file dirname [file normalize $design_json]]
set sources  {}
foreach file [dict get $design files] {
    lappend sources [file join $root $file]
}
read_slang -D SYNTHESIS --ignore-assertions --keep-hierarchy --threads $thread_count --top $design_name {*}$sources
setattr -unset init
hierarchy -check -top $design_name

# Units keep their own module until the cell report is taken
set unit_modules {}
foreach unit $synth_units {
    set found [tee -q -s result.string select -list-mod $design_name/c:$unit %M]
    if {[llength $found] != 1} {
        error "unit $unit is not one instance of the top"
    }
    setattr -mod -set keep_hierarchy 1 {*}$found
    dict set unit_modules $unit [lindex $found 0]
}

# Generic synthesis, each unit flat inside. Table registers stay flip-flops
# (-nordff), because memory_dff would fold them into the table's read port
# and leave nothing to pair with the RTL's registers.
synth -top $design_name -flatten -booth -nordff -run :fine \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $design_name -noabc -run fine:check \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print

# Register names survive into the netlist for equivalence
yosys rename -wire
opt -purge

# Flip-flops, on the first Vt's sequential library
set dont_use_args {}
foreach pattern $synth_dont_use {
    lappend dont_use_args -dont_use $pattern
}
set flop_lib [lsearch -inline [stdcell_libs [lindex $synth_vts 0] SS] *SEQ*]
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

# Logic mapped for delay at the stage budget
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

# splitnets adds the bit wires in an order that differs from run to run,
# and the cell names below are numbered in object order, so every
# split is followed by a sort on name
splitnets
yosys sort
opt_clean -purge
hilomap -singleton -hicell {*}$synth_tie_high -locell {*}$synth_tie_low

# Cell report by unit, from the hierarchy
tee -q -o $out_dir/stat_by_module.txt stat {*}$liberty_args
proc count_cells {module pattern} {
    set listed [string trim [tee -q -s result.string select -list $module/$pattern]]
    return [expr {$listed eq "" ? 0 : [llength [split $listed "\n"]]}]
}
set report [open $out_dir/cells_by_unit.txt w]
puts $report [format "%-8s %-40s %8s %8s %6s" unit module cells flops macros]
set total_cells 0
set total_flops 0
dict for {unit module} $unit_modules {
    set macros 0
    foreach master $macro_masters {
        incr macros [count_cells $module t:$master]
    }
    set cells [expr {[count_cells $module c:*] - $macros}]
    set flops [count_cells $module t:DFF*]
    puts $report [format "%-8s %-40s %8d %8d %6d" $unit $module $cells $flops $macros]
    incr total_cells $cells
    incr total_flops $flops
}
set top_cells [expr {[count_cells $design_name c:*] - [dict size $unit_modules]}]
set top_flops [count_cells $design_name t:DFF*]
puts $report [format "%-8s %-40s %8d %8d %6d" top $design_name $top_cells $top_flops 0]
puts $report [format "%-8s %-40s %8d %8d" total "" [expr {$total_cells + $top_cells}] [expr {$total_flops + $top_flops}]]
close $report

# Flat netlist, every cell named under its unit
dict for {unit module} $unit_modules {
    yosys rename -enumerate -pattern _%_ $module
}
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
splitnets -ports
yosys sort
check -assert -mapped
tee -q -o $out_dir/stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/$design_name.v
