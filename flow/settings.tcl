# ------------------------------------------------------------------
# settings.tcl -- implementation settings by flow stage
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Design and platform
# ------------------------------------------------------------------
set design_name   anemone_pmi
set platform_dir  $::env(FLOW_HOME)/platforms/asap7
set lib_dir       $platform_dir/lib/NLDM
set lef_dir       $platform_dir/lef

# Thread count of every tool, from make's THREADS
if {![info exists ::env(THREADS)]} {
    error "THREADS is not set (the stages run through make)"
}
set thread_count  $::env(THREADS)

set tech_lef      $lef_dir/asap7_tech_1x_201209.lef
set macro_masters {fakeram7_128x64 fakeram_256x64 fakeram_256x128}
set withdrawn_masters {fakeram7_256x256}

# Vt flavours, by library tag (L = LVT, R = RVT, SL = SLVT)
set synth_vts     {L R}
set repair_vts    {L R}

proc stdcell_lef {vt} {
    return $::lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

proc stdcell_libs {vt corner} {
    set files {}
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
        lappend files $::lib_dir/asap7sc7p5t_[format $group ${vt}VT $corner]
    }
    return $files
}

# Library corners: slow for setup, fast for hold. The SRAMs have a
# typical view only, so it serves both corners under a 10% derate.
set corners       {slow fast}
set corner_tag(slow) SS
set corner_tag(fast) FF

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------
set synth_dont_use    {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
set synth_tie_high    {TIEHIx1_ASAP7_75t_L H}
set synth_tie_low     {TIELOx1_ASAP7_75t_L L}
set synth_delay_ps    700
set synth_driver_cell BUFx2_ASAP7_75t_L
set synth_load_ff     3.898
set synth_units       {u_regs u_seq u_ebuf u_proj u_acc u_trk u_cap u_cov u_sinr u_out}

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------
set target_utilization 0.53
set utilization_tolerance 0.01
set outline_aspect    4.0
set site_name         asap7sc7p5t
set row_height        0.270
set core_margin       0.54
set tall_core_height  84.24

# Scan flops replace the mapped flops one for one, so the core is sized
# with the scan flop's area in place of each flop's.
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# Macro keep-out and channels, in um
set macro_halo        2.16
set macro_channel     16.2
set grid_channel      24.84
set tap_cell          TAPCELL_ASAP7_75t_R
set tap_distance      25
set min_row_segment   14.0
set upright_orients   {R0 MY MX R180}
set turned_orients    {R90 R270 MXR90 MYR90}

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical   M5

# ------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------
set rail_width        0.018
set m5_strap          {width 0.12  spacing 0.072 pitch 5.4  offset 0.300}
set m6_strap          {width 0.288 spacing 0.096 pitch 5.4  offset 0.513}
set m7_strap          {width 0.544 spacing 0.160 pitch 10.8 offset 2.000}
set v6_cut_pitch      {0.08 0.08}

# SRAM straps, offset from the halo edge so that none falls on a
# macro's side
set sram_m5_strap     {width 0.12  spacing 0.072 pitch 5.4  offset 3.16}
set sram_m6_strap     {width 0.288 spacing 0.096 pitch 5.4  offset 3.16}

# ------------------------------------------------------------------
# Placement and routing layers
# ------------------------------------------------------------------
set min_routing_layer      M2
set max_routing_layer      M7
set min_clk_routing_layer  M4
set repair_dont_use        {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
set place_density          0.62
# Timing-driven placement doubled the stage's time (63 minutes at
# 258,000 cells) while the worst paths are set by logic depth, so the
# placer runs for wire length and repair follows.
set place_timing_driven    0
set place_padding          1
set max_displacement       {20 4}
set repair_tns_percent     20
set repair_passes          4
set clock_wire_layer       M5
set signal_wire_layer      M3
