.. ----------------------------------------------------------------------
.. r28_detail_route_split.rst -- detailed route on the split gcells
.. ----------------------------------------------------------------------

==============================================
r28 Detailed route of the revised RTL, split
==============================================

The detailed route stage of commit 5e06cd3 ran on the global route of
r25 (RTL of a83f1ad, 176,593 cells, chain order before r27) with
``make detail_route THREADS=14``, on the half-pitch gcells that the flow
keeps (1,696 x 424 router gcells), under jemalloc and without an
iteration cap. During iterations 0 to 2 the tree and global route of
r27 (run twice) and a clean-clone CI run shared the machine with it at
a lower priority, which lengthened those iterations.

Iterations
==========

The router's own lines:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 193130.
   [INFO DRT-0267] cpu time = 09:29:34, elapsed time = 00:47:25, memory = 6239.54 (MB), peak = 40822.66 (MB)
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 17886.
   [INFO DRT-0267] cpu time = 17:17:52, elapsed time = 01:20:21, memory = 6102.13 (MB), peak = 43094.42 (MB)
   [INFO DRT-0195] Start 2nd optimization iteration.
   [INFO DRT-0199]   Number of violations = 10294.
   [INFO DRT-0267] cpu time = 09:34:36, elapsed time = 00:46:37, memory = 8325.75 (MB), peak = 43094.42 (MB)

.. table::

   =========  ===========  ==========  ============
   Iteration  Violations   Wall time   Peak (GB)
   =========  ===========  ==========  ============
   0          193,130      47:25       40.8
   1          17,886       1:20:21     43.1
   2          10,294       46:37       43.1
   3          2,277        26:56       43.1
   4          1,042        13:15       43.1
   5          773          10:05       43.1
   6          564          7:46        43.1
   7          420          5:31        43.1
   8          371          6:25        43.1
   9          287          6:48        43.1
   10         181          5:42        43.1
   11         78           5:34        43.1
   12         17           12:44       43.1
   13         10           3:54        43.1
   14         10           2:31        43.1
   15         10           2:29        43.1
   16         4            -           43.1
   18 to 60   3            -           43.1
   =========  ===========  ==========  ============

After iteration 2 the violations lie mostly on M2 to M4: eolKeepOut
2,232 on M2, Metal Spacing 1,380 on M3, shorts 611 on M2 and 598 on M3.
The router's wire is 1.145 m (M2 281 mm, M3 441 mm, M4 242 mm), 21%
below the global router's estimate.

The router's report after iteration 5 (773 violations) puts 680 of
them in one 40 x 30 um tile, and most in 24 x 14 um around (340, 100)
um, on M2 to M4:

.. image:: r28_drc_iteration5.png

.. code-block:: text

   violation types   Lef58EolKeepOut 244, Short 221, Metal Spacing 191,
                     Lef58CutSpacingTable 57, Lef58SpacingEndOfLine 52
   most named nets   clknet_0_u_sinr.u_engine.g_phase[*].u_gate.gated_clk_5_1 (75)
                     clknet_0_u_sinr.u_engine.g_phase[*].u_gate.gated_clk (47)
                     u_sinr.u_engine.g_phase[*].u_gate.gated_clk (39)

On the global route database that area (x 328 to 352 um, y 92 to 106
um) holds 20 of the SINR search's 24 phase clock gates, the roots of
their gated trees (63 BUFx16f, 32 BUFx12 and 11 BUFx10 cells), 103 hold
buffers and 225 flip-flops, at 65% cell density against 58% over the
core. The tree stage moves every gate (and each copy) to the middle of its
registers, and the registers of the phase gates are spread over the
same part of the SINR search, so that the gates, and the upper levels
of their twenty trees with their clock wires, meet in one spot. Copies
of these gates over smaller areas, each with a local tree, would spread
them; that change has not been made or run.

Diagnosis
=========

On these gcells the route fits in memory, with peaks of 40.8 and 43.1
GB, against 49 GB and an out-of-memory kill on the global router's own
gcells (r26), so the split stays. Its first iteration leaves 193,130
violations against about 33,000 at 90% on the unsplit gcells. The
likely cause, not measured, is the size of the router's workers, which
are seven gcells square and so half as wide here.
Iteration 1 cleared nine tenths of them and iteration 2 two fifths of
the rest. Iterations 3 to 13 took 1 h 45 min to bring them from 10,294
to 10, and those ten stay. Memory falls to 6 GB once the violations are
few.

The last three
==============

Iteration 16 cleared the seven violations at the SINR phase gates'
clock roots, and from iteration 18 to the router's end after iteration
60 the same three stayed. Iterations 16 to 60 took 18 minutes
together.

.. code-block:: text

   violation type: Metal Spacing
     srcs: inst:u_acc.u_ram_even.u_macro net:u_acc.u_ram_odd.macro_data\[0\]
     bbox = (37.0000, 60.4800) - (37.0240, 60.5280) on Layer M4
   violation type: Metal Spacing
     srcs: inst:u_trk.u_grid_0.u_macro net:u_trk.u_grid_1.macro_data\[0\]
     bbox = (72.4240, 42.5760) - (72.4480, 42.6240) on Layer M4
   violation type: Metal Spacing
     srcs: inst:u_trk.u_grid_2.u_macro net:u_trk.u_grid_3.macro_data\[0\]
     bbox = (97.2000, 42.5760) - (97.2240, 42.6240) on Layer M4
   [INFO DRT-0198] Complete detail routing.
   [INFO DRT-0267] cpu time = 50:04:18, elapsed time = 05:01:40, memory = 6977.35 (MB), peak = 43094.42 (MB)

All three lie at the stacked SRAM pairs. The floorplan abuts the two
SRAMs of each pair (``u_acc`` at y = 60.48 um, ``u_trk`` grids 0 and 1
and grids 2 and 3 at y = 42.576 um), and the lowest data pin of the
upper SRAM sits on the shared edge, so that its M4 wire cannot leave
the pin without coming too near the lower SRAM's obstruction. No
amount of rip-up clears that; a gap between the stacked SRAMs does, and
it has not been made.

Routed result
=============

The stage's own report, with parasitics extracted from the routed
layout:

.. code-block:: text

   cells                        176593
   setup_wns_slow               -82.2 ps
   setup_tns_slow               -2146.0 ps
   hold_wns_fast                -32.9 ps
   hold_tns_fast                -3110.3 ps
   drc_violations               3
   antenna_violations           0
   run_time                     5:09:09
   peak_memory                  42.1 GB

Setup is 15.8 ps better than at global route (-98.0 ps) and its TNS a
third. The router's wire is 1.146 m with 2,007,302 vias. Routed wire
by layer group:

.. image:: r28_route.png

Clock skew
==========

The own clock skew script (``scripts/clock_skew.tcl``) on this database
and its extracted parasitics:

.. code-block:: text

   SS clk     PASS skew   65.8 ps (limit 80) over 29771 flops, arrival 336.7 to 402.5 ps
   SS clk     sram offset from the flop mean -92.1 to -60.0 ps over 10 clock pins
   SS reg_clk PASS skew   12.3 ps (limit 80) over 53 flops
   TT clk     PASS skew   54.8 ps (limit 80) over 29771 flops, arrival 245.4 to 300.2 ps
   FF clk     PASS skew   53.9 ps (limit 80) over 29771 flops, arrival 194.4 to 248.3 ps
   FF clk     sram offset from the flop mean -55.1 to -40.5 ps over 10 clock pins
   clock skew: every corner and domain within 80.0 ps

The SRAMs' clock pins lead the flip-flops' mean arrival by 40.5 ps or
more at every corner, as finding R13 asks.

These skew figures are void (record r30): this database keeps the
clock nets' first names while its SPEF has the unique ones, so the
read left over 1,000 clock nets untimed (1,001 STA-1650 warnings in
the run's log), and the script passed all the same. The final database
of this layout gives clk 93.4 ps at SS, 75.5 ps at TT and 74.2 ps at FF.

ECO repair
==========

``make eco THREADS=8`` repaired on this database's extracted parasitics
in 6 min 4 s (peak 6.4 GB):

.. code-block:: text

   routed: setup -82.2 ps at SS, hold -32.9 ps at FF
   [INFO RSZ-0034] Found 279 slew violations.
   [INFO RSZ-0038] Inserted 253 buffers in 279 nets.
   [INFO RSZ-0094] Found 83 endpoints with setup violations.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 509 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 510 hold buffers.
   setup_wns_slow               -1.8 ps
   hold_wns_fast                5.0 ps
   cells_changed                941

The figures after repair use estimated parasitics on the 941 new or
changed cells' nets, whose wires the incremental global route took off,
as in r21. The worst routed hold misses before repair were scan inputs
of the projection's operand file (-31.4 ps), as at global route. The
resizer could not buffer the drivers of the SINR log registers
(RSZ-0075, 132 times), the worst setup paths since placement.

ECO route
=========

``make eco_route THREADS=14`` on the ECO's database was killed for
memory in its first iteration, the fourth such end of an ECO route
(r13, r19, r21):

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 794954 violations.
   Out of memory: Killed process 26520 (openroad.bin) ... anon-rss:48926928kB
   run_time                     10:37.08
   peak_memory                  46.7 GB

Nearly 800,000 violations at a tenth of the first iteration, against
193,130 for the whole first iteration of the route from nothing, show
that the router did not take the kept wires as they were. The cause
has not been read.

Not run
=======

Names, fill, GDS, views and the whole sign-off run of this RTL.
