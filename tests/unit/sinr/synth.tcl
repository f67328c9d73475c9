# ------------------------------------------------------------------
# synth.tcl -- u_sinr alone, mapped as the flow maps it
# ------------------------------------------------------------------
yosys -import

set rtl_dir   $::env(SINR_RTL)
set out_dir   $::env(SINR_OUT)
set lib_dir   $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set dont_use  {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
file mkdir $out_dir

# Slow corner, LVT and RVT
set liberty_files {}
foreach vt {L R} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
        lappend liberty_files $lib_dir/asap7sc7p5t_[format $group ${vt}VT SS]
    }
}
foreach file $liberty_files {
    read_liberty -overwrite -setattr liberty_cell -lib $file
}

# Packages first
set sources [list rtl/anemone_pmi_pkg.sv $rtl_dir/anemone_pmi_sinr_schedule_pkg.sv rtl/anemone_pmi_clock_gate.sv]
foreach file [lsort [glob $rtl_dir/anemone_pmi_sinr*.sv]] {
    if {![string match *schedule_pkg* $file]} {
        lappend sources $file
    }
}
set hierarchy {}
if {[info exists ::env(SINR_HIERARCHY)]} {
    set hierarchy --keep-hierarchy
}
read_slang -D SYNTHESIS --ignore-assertions {*}$hierarchy --top anemone_pmi_sinr {*}$sources
setattr -unset init
hierarchy -check -top anemone_pmi_sinr

# Generic synthesis, flat unless cells by module are asked for
set flatten -flatten
if {[info exists ::env(SINR_HIERARCHY)]} {
    set flatten ""
}
synth -top anemone_pmi_sinr {*}$flatten -booth -run :fine \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top anemone_pmi_sinr -noabc -run fine:check \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
yosys rename -wire
opt -purge

# Flip-flops and logic
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty [lindex $liberty_files 4] {*}$dont_use_args
opt
setundef -zero

set constraint_file $out_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.898"
close $channel
set liberty_args {}
foreach file $liberty_files {
    lappend liberty_args -liberty $file
}
set abc_delay 850
if {[info exists ::env(SINR_ABC_DELAY)]} {
    set abc_delay $::env(SINR_ABC_DELAY)
}
abc {*}$liberty_args {*}$dont_use_args -constr $constraint_file -D $abc_delay

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
splitnets -ports
check -assert -mapped
tee -q -o $out_dir/stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/anemone_pmi_sinr.v
