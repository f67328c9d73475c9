.. ----------------------------------------------------------------------
.. r33_leaf_clock_gates.rst -- clock gate copies at the leaves, tree and
.. global route, and the detailed route that follows
.. ----------------------------------------------------------------------

======================================================================
r33 Clock gate copies at the leaves: tree, global route, detailed route
======================================================================

The SINR clock hub of r32 (230 clock BUFx16f among 1,330 flip-flops in
the 40 x 40 um window x 320 to 360 um, y 80 to 120 um, where nine tenths
of the detailed router's violations stayed) came from the trees below
the copies of the 24 SINR phase gates: the copies of each third of a
tap column all stood at one point, and each had a tree of its own. The
trial of r32 (smaller copies, each still with a tree) put more clock
buffers there. This run removes the trees below the gates.

Change (commit 22e77f2)
=======================

``split_clock_gates`` in ``flow/clock_tree.tcl`` groups a gate's
registers by tap region as before, then halves each group at the
median along the longer side of its bounding box until it has at most
24 sinks within 40 um of half perimeter (``clock_gate_leaf_sinks`` and
``clock_gate_leaf_span`` in the back-end settings). Each group gets a
copy of the gate, and every gate and copy takes the ICGx5 master
(``clock_gate_leaf_master``), whose transition at TT is 46 ps into
23 fF, about 24 register clock pins of 0.47 fF and 12 fF of wire.
``flow/cts.tcl`` no longer hands the gates' output nets to the tree
builder, which then builds the gate taps' trees down to the copies'
clock pins; the copies drive their registers directly. The split into
thirds of a tap column (commit 505964d) is gone.

The balance still treats each gate copy as a branch, with a chain ahead
of its gate tap shared by the tap's copies. A first form of the change
made each gate tap one branch over all its copies' registers; its first
balance pass left a spread of 76.1 ps at SS within those branches, and
the tree stage stopped in the second pass:

.. code-block:: text

   clock balance pass 0: 30 branch chains and 0 SRAM clocks changed, slow 76.1 ps (498.6 to 574.7), fast 38.9 ps (329.4 to 368.3)
   Error: cts.tcl, 53 no clock buffer within 60 um of u_ebuf.u_ram.u_macro is early enough

Tree and global route
=====================

``make BUILD_DIR=... cts global_route THREADS=4`` from the detailed
placement of the r30 trial chain (the same placement as r32), against
the same stages of commit bda9109's flow on that placement:

.. code-block:: text

   stage                  bda9109 (r30 trial)    22e77f2 (this run)
   clock tree
     gate_copies          409                    1,650
     clock_delay_cells    961                    1,969
     hold_buffers         6,953                  7,526
     cells                164,726                163,006
     cell_area            25,740.1 um2           25,161.3 um2
     skew_clk_slow        40.1 ps                42.5 ps (535.8 to 578.3)
     skew_clk_fast        34.2 ps                25.0 ps
     insertion_clk_slow   584.2 ps               555.1 ps
     skew_reg_clk_slow    9.0 ps                 21.0 ps
     setup_wns_slow       -21.7 ps               -15.0 ps (TNS -0.633 ns)
     hold_wns_fast        +6.8 ps                +6.2 ps
     run_time             14:19.53               16:40.08
   global route
     overflow             0                      0
     cells                167,767                166,491
     wire_length_um       1,466,955              1,450,126
     clock_delay_cells    1,307                  2,734
     branch_spread_after  slow 55.4, fast 33.9   slow 42.7, fast 42.3 ps
     setup_wns_slow       -99.1 ps               -211.6 ps (TNS -10.243 ns)
     hold_wns_fast        -6.0 ps                -16.9 ps (TNS -0.392 ns)
     run_time             14:56.95               15:53.75

A census of the clock tree databases (every instance whose centre lies
in the window; clock buffers are buffers whose output net is a clock
net), with the worst register clock pin slew at TT on placement
estimates, from a query script run outside the flow:

.. code-block:: text

                                      bda9109         22e77f2
   window x 320-360, y 80-120 um
     flip-flops                       1,331           1,331
     clock gates (original or copy)   49              128
     clock BUFx16f                    229             35
     clock buffers of any size        283             163 (122 of them
                                                      BUFx2 and HB1 delay cells)
   die
     clock gates                      634             1,875
     clock buffers                    4,749           2,723
   worst clock pin slew at TT         45.2 ps         52.2 ps
                                      (an SRAM pin)   (u_sinr g_candidate[11] field_word[3])

The window holds a sixth of the tree buffers that it held, and the die
2,026 fewer clock buffers. The 52.2 ps is an estimate on placement
wires, 7.8 ps under the 60 ps limit; the routed figure comes from the
sign-off run.

Setup at global route is worse. Its worst paths end at the enable pins
of the copies of SINR phase gate 20 (the eight worst endpoints), where
the enable net now reaches a copy among every group of registers:

.. code-block:: text

     10   46.88  314.31  111.79 1371.27 ^ u_sinr._69043_/Y (BUFx2_ASAP7_75t_L)
     12   50.93  345.08  206.63 1577.90 ^ u_sinr._91305_/Y (AND2x2_ASAP7_75t_L)
                551.34  157.23 1735.14 ^ u_sinr.u_engine.g_phase[20].u_gate.u_cell_5_1_2/ENA (ICGx5_ASAP7_75t_R)
                               1735.14   data arrival time
                        483.56 1646.06   clock network delay (propagated)
                       -128.30 1523.57   library setup time
                               -211.57   slack (VIOLATED)

The tree stage's design repair, on placement estimates, left these
nets; on the router's guides their slews of 314 to 551 ps are over the
320 ps limit, and the ICG's setup time grows with the slew. The global
route stage repairs no timing; the ECO's design repair on the routed
parasitics buffers slew violations. The next paths end at data pins
(u_sinr g_term words, -98.5 ps), near the -99.1 ps of bda9109. The
worst hold misses at FF are u_cap register inputs (-16.9 ps).

Detailed route
==============

``make detail_route THREADS=14`` on this global route (commit 22e77f2,
on the half-pitch gcells, without an iteration cap), alone on the
machine, routed to no violation in 1 h 26 min 34 s of router time
(1 h 34 min 11 s for the stage with its extraction), peak 41.8 GB:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 186875.
   [INFO DRT-0267] cpu time = 05:12:49, elapsed time = 00:24:53, memory = 6072.70 (MB), peak = 40570.84 (MB)
   [INFO DRT-0195] Start 9th stubborn tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 17:31:41, elapsed time = 01:26:34, memory = 7351.20 (MB), peak = 42805.25 (MB)

.. table::

   =========  ===========  ==========  ===================  ===================
   Iteration  Violations   Wall time   r32 (violations)     r28 (violations)
   =========  ===========  ==========  ===================  ===================
   0          186,875      24:53       200,285 (46:54)      193,130 (47:25)
   1          15,276       35:43       21,111 (1:27:47)     17,886 (1:20:21)
   2          8,448        14:18       13,453 (53:21)       10,294 (46:37)
   3          1,199        6:31        3,839                2,277
   4          367          1:51        2,326                1,042
   5          164          0:59        1,743                773
   6          37           0:35        1,423                564
   7          1            0:53        1,276                420
   8          1            0:09        1,152                371
   9          0            0:33        1,036                287
   =========  ===========  ==========  ===================  ===================

The first three iterations took half the time of r32's and r28's, and
the route ended in iteration 9 against r32's 1,036 violations there and
r28's 5 h 2 min. After iteration 5, 158 of the 164 markers still lay in
the window x 320 to 360 um, y 80 to 120 um (Lef58EolKeepOut 65, Short
46, Metal Spacing 24), so the SINR search stays the densest spot, but
the router cleared it in four more iterations:

.. image:: r33_drc_iteration5.png

The router's wire is 1.158 m (M2 285 mm, M3 445 mm, M4 255 mm, M5
75 mm, M6 88 mm, M7 10 mm) with 1,988,668 vias, 20% below the global
router's estimate:

.. image:: r33_route.png

The picture (``flow/route_map.py`` on the routed DEF) draws M1 to M3
in red, M4 and M5 in green and M6 and M7 in blue, with the SRAMs
outlined. The stage's own report, on parasitics extracted from the
routed layout:

.. code-block:: text

   setup_wns_slow               -185.7 ps
   setup_tns_slow               -7873.3 ps
   hold_wns_fast                -12.2 ps
   hold_tns_fast                -227.9 ps
   drc_violations               0
   antenna_violations           0
   router_iterations            10
   run_time                     1:34:11
   peak_memory                  41.8 GB

ECO repair
==========

``make eco THREADS=8`` on the routed database, 5 min 44 s, 6.0 GB:

.. code-block:: text

   routed: setup -185.7 ps at SS, hold -12.2 ps at FF
   [INFO RSZ-0034] Found 213 slew violations.
   [INFO RSZ-0038] Inserted 239 buffers in 213 nets.
   [INFO RSZ-0094] Found 210 endpoints with setup violations.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 396 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 395 hold buffers.
   setup_wns_slow               -17.9 ps
   setup_tns_slow               -23.1 ps
   hold_wns_fast                5.0 ps
   cells_changed                739

Before repair the eight worst endpoints were the enable pins of the
copies of SINR phase gate 20 (-185.7 ps), as at global route, then
u_trk updated[92] (-87.2 ps). The figures after repair come from the
ECO session's own timing, with estimated parasitics on the nets whose
wires the incremental global route took off.

ECO route
=========

``make eco_route THREADS=14`` on the ECO's database, alone on the
machine. The first detailed route of the stage stopped in its first
iteration, 5 minutes in, on a pin without an access point, and the
stage's restart rerouted that net globally and started the detailed
route again:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 705 violations.
       elapsed time = 00:02:18, memory = 22931.39 (MB).
   [ERROR DRT-1231] Pin u_sinr.u_engine.g_value\[29\].word\[17\]$_DFF_P_/SE does not have access point
       Completing 20% with 1675 violations.
       elapsed time = 00:05:01, memory = 38507.77 (MB).
   eco route: restart 1, net11058 rerouted for u_sinr.u_engine.g_value\[29\].word\[17\]$_DFF_P_/SE
   ...
   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 193746.
   [INFO DRT-0267] cpu time = 05:31:53, elapsed time = 00:26:23, memory = 6893.65 (MB), peak = 42199.55 (MB)

The second route began as a route from nothing (193,746 violations
after its first iteration, against 186,875 for the detailed route
stage). The restart runs in the same session as the failed route, and
the likely cause, not checked in the database, is that the failed
router left it without the kept wires. The restart thus costs a whole
detailed route (about 1 h 30 min here). A restart that reads the ECO's database again
in a new process, with the failed pin's net stripped, would keep the
wires; it has not been written. The first route's memory rose to
38.5 GB by a fifth of its first iteration, as in r30.

The second route ran 1 h 30 min 36 s (peak 43.6 GB) and did not reach
zero: its count fell as the detailed route stage's did until iteration
11, then stayed at 1,675 from iteration 12 to the router's end after
iteration 64, each of those iterations taking under a second:

.. code-block:: text

   iteration    0        1       2       3      4      5      6      7      8      9      10     11     12 to 64
   violations   193,746  19,109  11,791  3,702  2,339  2,066  1,968  1,867  1,775  1,745  1,688  1,675   1,675

The router's last report (1,675 markers):

.. code-block:: text

   violation types   Short 919, Lef58EolKeepOut 510, Metal Spacing 154,
                     Lef58SpacingEndOfLine 56, Lef58CutSpacingTable 28, Cut Short 8
   layers            M2 618, M3 428, M4 307, M6 224, M5 35, M1 27
   20 um tiles       (240, 80) 240, (220, 60) 161, (220, 80) 113, (40, 40) 70
   markers naming    a net that the resizer made (netNNNN) 943, VDD or VSS 114

They lie mostly in the capture registers (u_cap, x 220 to 260 um, y 40
to 100 um), not in the SINR hub, and more than half name a net that a
repair made. Iterations that take no time and change nothing mean that
the router no longer works on these markers; the cause (the ECO's
legalized cells, their pin access, or the guides of the restart's
incremental global route) has not been read. The detailed route stage,
on the same layout without the ECO's 739 cells, ended with none.

The stage's own timing on its extraction:

.. code-block:: text

   setup_wns_slow               -294.1 ps
   setup_tns_slow               -5395.5 ps
   hold_wns_fast                -9.0 ps
   hold_tns_fast                -9.0 ps
   drc_violations               1675
   restarts                     1
   run_time                     1:48:01
   peak_memory                  42.5 GB

Setup is worse than on the detailed route's extraction (-185.7 ps),
although the ECO's own timing had reached -17.9 ps. The worst path
ends in the SINR engine (floor_converted_2[1]) through a repeater that
the ECO's design repair inserted, an HB1xp67 hold cell driving 29.6 fF
at 696 ps of slew (323 ps of delay):

.. code-block:: text

     1   10.99   92.27   67.15 1466.46 ^ u_sinr._69602_/Y (OA21x2_ASAP7_75t_R)
     1   29.60  696.45  323.00 1789.47 ^ wire11760/Y (HB1xp67_ASAP7_75t_R)
                711.41   59.56 1849.03 ^ u_sinr.u_engine.floor_converted_2[1]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                              -294.13   slack (VIOLATED)

``flow/eco.tcl`` freed the hold cells before ``repair_design``, so that
the design repair could take them as repeaters. It now frees them only
for the hold repair, as the tree stage does (the commit after this
record's run; that ECO has not been run). The enable pins of the
copies of SINR phase gate 20 follow at -266.9 to -233.8 ps: the ECO's
own figure of -17.9 ps used estimated parasitics on the nets that it
changed, and the routed wires of those nets came out slower; the
enable nets have not been changed.

Final database and own checks
=============================

``make build/final/anemone_pmi.gds THREADS=8`` from the ECO route's
database (its 1,675 router violations included): the names stage
renamed 424 port bits and no net, the final stage took 5 min 2 s
(7.7 GB), with setup -294.1 ps and hold -9.0 ps on its own extraction
and 914,032 cells with fill. The own checks on that database, each by
``make THREADS=4`` with the built files kept:

.. code-block:: text

   PASS clock-skew        SS clk 56.7 ps (limit 80) over 29,771 flops, arrival 530.8 to 587.5 ps
                          TT clk 37.7 ps, FF clk 37.9 ps; reg_clk 22.4, 15.5, 11.9 ps
                          SRAM clocks 84.0 to 55.1 ps ahead of the flop mean at SS
   PASS slvt-share        0.00% (0 of 160,142 cells), limit 25%
   PASS check-floorplan   utilization 0.5302, outline 4.000, 10 macros, pin sides, chain rules
   PASS ir-sources-check  every net matches the layout (225 VSS points, as configured)
   PASS scan-shift        16 passed, 0 failed (chains of 1,984 and 1,985 flip-flops)
   PASS four-state        no unknown control output after any reset

The clock skew of r30's final database was 93.4 ps at SS; the leaf
gate copies bring it within the limit at every corner.

Sign-off of slack, clocks and electrical
========================================

``signoff run signoff/anemone_pmi.toml --only slack,clocks,electrical
-j 8`` on the final database, started on commit 601d056 (configuration
and pending rows of that commit), 51 minutes; the rest of the whole run (routing,
DRC, LVS, IR and the others) was not run on this layout:

.. code-block:: text

   OPEN  electrical   0 of 13 items passed, 1477 s
   OPEN  slack        31 of 36 items passed, 1479 s
   OPEN  clocks       14 of 16 items passed, 3143 s
   SIGNOFF PARTIAL anemone_pmi (not signed off): 0 passed; open: slack, clocks, electrical; not run: ...

.. code-block:: text

   slack       setup/func/SS -294.1 ps, 113 of 62,275 endpoints, 5.396 ns in all
               (floor_selected[21] to floor_converted_2[1]); setup passes at TT
               (+191.9 ps) and FF, and in shift mode
               hold passes at SS (+6.6 ps); -3.1 ps at TT and -9.0 ps at FF at one
               endpoint (u_seq.sinr_context[47] to u_seq.report_ready scan input),
               the same in shift mode
   clocks      slew/TT 69.49 ps (at most 60) at u_sinr.u_engine.g_value[40].word[13]
               CLK, 66 of 29,824 pins over, both modes; the tree and port skew
               items pass (clock skew figure 51.3 ps, port skew 25.0 ps)
   electrical  slew over 320 ps at 252 pins at SS, 39 at TT, 12 at FF (worst the
               ECO's repeater wire11760, 696.5 ps); capacitance over Liberty's at
               10 pins (SS, TT) and 11 (FF), the ECO's hold cell repeaters, up to
               29.7 fF against 23.04; port_buffers: reg_req meets logic with no
               buffer or pad between

The clock pin slew misses are on the nets that the leaf gate copies
drive without buffers: the placement estimate of 52.2 ps came out at
69.5 ps on the routed wires, so the leaf groups are too large for the
ICGx5 on this layout (smaller groups or a stronger gate, not tried).
The port reg_req already drove u_regs AND5x1 _696_ directly at global
route; the cause has not been read.

What is open
============

An ECO route that keeps the routed wires and ends clean (a restart in a
new process, the stuck markers in the capture registers), the ECO with
the hold cells barred from its design repair (committed, not run), the
enable nets of the leaf gate copies, the leaf groups' clock pin slew,
the port buffer of reg_req, and the whole sign-off run on the result.
