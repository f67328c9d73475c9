# ------------------------------------------------------------------
# backend_settings.tcl -- settings of the clock tree, routing and
# hand-off stages, kept apart from settings.tcl so that a change here
# does not redo synthesis and placement
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------
# Stage that the tree starts from; make passes CTS_INPUT
set cts_input             detail_place
set clock_gate_pattern    ICGx*_ASAP7_75t_*

# Trunk along the centre line, in um. Its longest unbuffered wire is
# the step from the middle to a quarter of the outline.
set clock_trunk_buffer    BUFx16f_ASAP7_75t_L
set clock_trunk_spacing   135
set clock_tap_columns     8
set clock_tap_rows        2

# A clock gate's sinks in one tap region are halved at the median
# until each group has at most this many sinks within this half
# perimeter in um, and a copy of the gate of the leaf master drives each
# group without a tree. With a tree below each copy, the copies of the
# 24 SINR phase gates, whose registers are intermixed, met at the
# middle of their groups: 230 clock buffers among 1,330 flip-flops in
# 40 x 40 um (r32), where the detailed router's violations stayed.
# The leaf master's transition at TT is 46 ps into 23 fF (24 register
# clock pins of 0.47 fF and about 12 fF of wire), against the 60 ps
# clock pin slew limit.
set clock_gate_leaf_sinks  24
set clock_gate_leaf_span   40
set clock_gate_leaf_master ICGx5_ASAP7_75t_R

# Tree below the taps
set clock_tree_buffers    {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer     BUFx16f_ASAP7_75t_L
set clock_buffer_patterns {BUF* HB*}

# Branch balance after the tree. Delay cells, with a first estimate of
# their delay in a chain at each corner in ps (slow, fast), are mixed so
# that one chain fits both corners. The hold buffers are barred from
# repair but serve here.
set clock_delay_masters {
    BUFx2_ASAP7_75t_L   {24 13}
    BUFx2_ASAP7_75t_R   {29 15}
    HB1xp67_ASAP7_75t_L {32 17}
    HB2xp67_ASAP7_75t_L {45 24}
    HB4xp67_ASAP7_75t_L {75 41}
    HB4xp67_ASAP7_75t_R {104 53}
}
set clock_delay_max_cells   6
set clock_delay_cell_charge 1.0
set clock_balance_tolerance 3.0
set clock_balance_rounds    8
set clock_balance_settled   3

# SRAM clock pins join the register tree this far ahead of the
# registers that feed them, in ps at the fast corner, where their hold
# is shortest
set sram_clock_pin        clk
set sram_clock_buffer     BUFx4f_ASAP7_75t_L
set sram_buffer_delay     30
set sram_join_margin      10
set sram_clock_lead       50
set sram_join_distance    60
set sram_lead_tolerance   5

# Timing repair after the tree, with both corners loaded. The placed
# design misses setup by tens of ps only, so setup repair works on the
# worst fifth of the failing endpoints as well as the worst one.
set cts_setup_tns_percent 20
set cts_setup_passes      4
set cts_setup_iterations  30
set cts_hold_margin       10
# The resizer takes its hold buffer from the lowest-leakage flavor, so
# with only the L delay cells freed it chose BUFx2_ASAP7_75t_R (r12)
set cts_hold_cells        {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L
                           */HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}
set cts_max_displacement  {100 20}

# ------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------
set global_route_iterations 100
set antenna_iterations      5
set global_route_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}

# ------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------
# Each global route gcell is split into this many parts along each axis
# before the detailed route, and every guide still ends on a gcell edge.
# The router's memory follows the size of its workers, which are seven
# gcells square. On the global router's own 0.57 um gcells its resident
# size passed 43 GB and kept rising, while on half that pitch it peaked
# at 33 GB (r13).
set detail_route_gcell_split 2

# An empty value lets the router iterate until it converges. A number
# stops it after that iteration, for trials only.
set detail_route_end_iteration {}
set rcx_rules               $platform_dir/rcx_patterns.rules

# ------------------------------------------------------------------
# Finish and hand-off views
# ------------------------------------------------------------------
set fill_cells       {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set physical_cells   {FILLER* TAPCELL*}
set klayout_tech     $platform_dir/KLayout/asap7.lyt
set macro_gds        {}
