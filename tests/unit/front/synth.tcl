# ----------------------------------------------------------------------
# synth.tcl -- cell count of one control front-end unit
# ----------------------------------------------------------------------
yosys -import

set unit    $::env(UNIT)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set out_dir build/unit_front/synth
file mkdir $out_dir

# Kit cells and the estimate RAM as black boxes, slow corner
set liberty_files {}
foreach vt {L R} {
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                   SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        lappend liberty_files $lib_dir/asap7sc7p5t_[format $group ${vt}VT]
    }
}
lappend liberty_files $lib_dir/fakeram7_128x64.lib
foreach file $liberty_files {
    read_liberty -overwrite -setattr liberty_cell -lib $file
}

set sources {
    rtl/anemone_pmi_pkg.sv rtl/anemone_pmi_sync.sv rtl/anemone_pmi_clock_gate.sv
    rtl/anemone_pmi_sram_128x64.sv rtl/anemone_pmi_regs.sv rtl/anemone_pmi_seq.sv
    rtl/anemone_pmi_ebuf.sv rtl/anemone_pmi_out.sv
}
read_slang --ignore-assertions --top anemone_pmi_$unit {*}$sources
hierarchy -check -top anemone_pmi_$unit

# Generic synthesis
synth -top anemone_pmi_$unit -flatten -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
tee -o $out_dir/${unit}_generic.stat stat

# ASAP7 cells for the count
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib -dont_use *x1p*_ASAP7* -dont_use SDF* \
    -dont_use ICG* -dont_use DFFHQx4* -dont_use DFFLQ* -dont_use DFFASRHQN* -dont_use DHL* -dont_use DLL*
opt
set liberty_args {}
foreach file $liberty_files {
    lappend liberty_args -liberty $file
}
abc {*}$liberty_args -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG* -D 850
opt_clean -purge
tee -o $out_dir/${unit}_asap7.stat stat
write_verilog -noattr $out_dir/${unit}_asap7.v
