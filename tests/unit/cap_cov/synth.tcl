# ----------------------------------------------------------------------
# synth.tcl -- cell count of u_cap or u_cov alone
# ----------------------------------------------------------------------
yosys -import

set unit     $::env(UNIT)
set lib_dir  $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set out_dir  build/unit_cap_cov
file mkdir $out_dir

# Kit cells and macros as black boxes, slow corner
set liberty_files {}
foreach vt {L R} {
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                   SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        lappend liberty_files $lib_dir/asap7sc7p5t_[format $group ${vt}VT]
    }
}
foreach master {fakeram_256x64 fakeram_256x128} {
    lappend liberty_files $lib_dir/$master.lib
}
foreach file $liberty_files {
    read_liberty -overwrite -setattr liberty_cell -lib $file
}

set sources {
    rtl/anemone_pmi_pkg.sv rtl/anemone_pmi_clock_gate.sv
    rtl/anemone_pmi_sram_256x128.sv rtl/anemone_pmi_sram_256x64.sv
    rtl/anemone_pmi_cap_slots.sv rtl/anemone_pmi_cap_slot.sv rtl/anemone_pmi_cap.sv
    rtl/anemone_pmi_cov_program.sv rtl/anemone_pmi_cov_buffer.sv rtl/anemone_pmi_cov_multiplier.sv rtl/anemone_pmi_cov_mac.sv
    rtl/anemone_pmi_cov.sv
}
read_slang --ignore-assertions --top anemone_pmi_$unit {*}$sources
hierarchy -check -top anemone_pmi_$unit

# Generic synthesis
set adder_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top anemone_pmi_$unit -flatten -booth -run :fine -extra-map $adder_map
synth -top anemone_pmi_$unit -noabc -run fine:check -extra-map $adder_map
tee -o $out_dir/${unit}_generic.stat stat
yosys rename -wire

# ASAP7 cells for the count
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib -dont_use *x1p*_ASAP7* -dont_use SDF* \
    -dont_use ICG* -dont_use DFFHQx4* -dont_use DFFLQ* -dont_use DFFASRHQN* -dont_use DHL* -dont_use DLL*
opt
set liberty_args {}
foreach file $liberty_files {
    lappend liberty_args -liberty $file
}
set constraint_file $out_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.898"
close $channel
abc {*}$liberty_args -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG* \
    -constr $constraint_file -D 850
opt_clean -purge
tee -o $out_dir/${unit}_asap7.stat stat
write_verilog -noattr $out_dir/${unit}_asap7.v
