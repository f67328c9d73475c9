.. ----------------------------------------------------------------------
.. r39_eco_route_signoff.rst -- ECO route, final database and sign-off
.. ----------------------------------------------------------------------

======================================================
r39 ECO route, final database and sign-off of 23b58f3
======================================================

This run takes the current RTL (commit 23b58f3) from r38's detailed
route to a final database and the whole sign-off run, with the flow of
commit c3fd0bd. It uses r38's build folder, so every stage up to the
detailed route is r38's. Stages ran with ``make <stage>
BUILD_DIR=<folder>`` at THREADS=8, the ECO route at THREADS=14.

ECO stage
=========

``make eco`` (10 min 15 s, 6.4 GB) repeated the trial of r38 to the
figure:

.. code-block:: text

   eco: 69 leaf clock gates and 2 of their drivers resized
   eco: buffer at port reg_req / rpt_ready / scan_en
   [INFO RSZ-0038] Inserted 327 buffers in 235 nets.
   [INFO RSZ-0032] Inserted 909 hold buffers.
   eco: after the timing repairs: setup 30.1 ps at SS, hold 10.0 ps at FF
   [INFO RSZ-0038] Inserted 597 buffers in 452 nets.
   eco: after the design repair on estimates: setup -60.0 ps at SS, hold -21.0 ps at FF
   [INFO RSZ-0099] Repairing 46 out of 92 (50.00%) violating endpoints...
   [INFO RSZ-0032] Inserted 21 hold buffers.
   eco: after the timing repairs on estimates: setup 27.3 ps at SS, hold 10.0 ps at FF
   eco: 2060 cells new or changed, wires destroyed here on 0 nets, 4332 signal nets without wires

ECO route
=========

``make eco_route THREADS=14`` routed every signal net (159,580) again
from its guides and ended with no violation after 13 iterations, in
1 h 55 min 38 s for the stage, peak 41.1 GB:

.. code-block:: text

   violations after each iteration
   191,650  14,879  8,243  997  312  131  69  14  11  11  2  2  0

   iteration times 30:41, 42:01, 16:23, 8:26, 2:15, 1:00, 0:38, ...
   wire 1.167 m, 2,019,699 vias; antennas 0

   setup_wns_slow    24.4 ps   (u_proj.u_datapath_gate.u_cell_3_1_15/ENA)
   setup_tns_slow     0.0 ps
   hold_wns_fast     -2.2 ps   (u_trk.u_grid_2.read_data[45] SI)

r37's route of the same ECO design repair on the earlier RTL stood at
one short to VDD from iteration 32 to 50. This route met no such short.
The routed setup is 2.9 ps under the ECO's own figure on estimates
(r35: 17 ps). This ECO times the nets that it makes on placement
estimates, where r35's timed them with no wire, which is the likely
reason but was not isolated.

.. image:: r39_route.png

Threshold swaps and final database
==================================

``make eco_vt`` (3 min 43 s) made no setup swap and three hold swaps
(LVT to RVT on a buffer and two scan flops), with no SLVT cell:

.. code-block:: text

   eco_vt: setup 24.4 -> 24.4 ps at SS, hold -2.2 -> 5.0 ps at FF, 12.2 -> 17.1 ps at SS; 0 swaps for setup, 3 for hold

``make final`` wrote names, fill, the GDS and the chain file (7 min
30 s, 932,033 cells with fill, 163,413 without).

Own checks
==========

On the final database, each by its make target:

.. code-block:: text

   PASS trace        16 of 16 chains from scan_in to scan_out, 30230 flops
   PASS test_enable  scan_en reaches 30230 of 30230 flop and 1773 of 1773 clock gate test pins uninverted
   scan shift: 16 passed, 0 failed
   SS clk     PASS skew   52.7 ps (limit 80) over 30175 flops
   TT clk     PASS skew   42.9 ps (limit 80) over 30175 flops
   FF clk     PASS skew   37.7 ps (limit 80) over 30175 flops
   SS reg_clk PASS skew   22.0 ps (limit 80) over 55 flops
   PASS slvt share 0.00% (0 of 163413 cells), limit 25%
   PASS VDD  270 points in the layout, 270 configured, 0 missing, 0 not on a landing
   PASS VSS  225 points in the layout, 225 configured, 0 missing, 0 not on a landing
   PASS four-state reset: no unknown control output after any reset

The scan shift ran on the final netlist with the chain file traced from
it, the one that the views hand off. The floorplan check passed on r38's
placement.

Views
=====

``make views`` built every view. The abstract check fails on five
figures, all the output delay of ``rpt_last`` and ``rpt_valid`` at the
second load of 12 fF, where the abstract is early:

.. code-block:: text

   slow    rpt_last   output_max_12.0 rise clk  abstract 712.61  flat 718.16  diff -5.55  FAIL
   slow    rpt_last   output_min_12.0 rise clk  abstract 676.10  flat 681.64  diff -5.54  FAIL
   slow    rpt_valid  output_max_12.0 rise clk  abstract 712.35  flat 717.52  diff -5.17  FAIL
   slow    rpt_valid  output_min_12.0 rise clk  abstract 676.26  flat 681.42  diff -5.16  FAIL
   typical rpt_last   output_max_12.0 rise clk  abstract 530.68  flat 535.74  diff -5.06  FAIL
   views check slow: 1904 of 1908 figures within 5.0 ps
   views check typical: 1907 of 1908 figures within 5.0 ps
   views check fast: 1908 of 1908 figures within 5.0 ps

Both ports are driven by an INVx1 (``u_out._1531_`` and ``_1532_``)
that also drives logic inside the block, so the port net has an inner
branch and a weak driver (about 6.8 ps/fF at SS). The flow buffers
input ports in the ECO stage but not output ports. A buffer of its own
on each output port whose driver has inner loads would take the inner
branch off the port net, and needs an ECO route; it was not made.

Sign-off
========

The whole recorded sign-off run on the final database
(``signoff run signoff/anemone_pmi.toml --record -j 8``, 1 h 51 min,
with the electrical pending row removed beforehand) gives SIGNOFF FAIL
on the clock check alone:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 2244 s
   PASS  drc          3 of 3 items passed, 2783 s
   PASS  power        4 of 4 items passed, 2825 s
   PASS  electrical   13 of 13 items passed, 3174 s
   PASS  slack        36 of 36 items passed, 3185 s
   FAIL  clocks       14 of 16 items passed, 5802 s
           fail slew/func/TT: 64.144 ps (at most 60), u_sinr.u_engine.u_qport.rank_1[7]$_DFF_P_/CLK; 28 of 30230 pins over
           fail slew/shift/TT: 64.144 ps (at most 60), u_sinr.u_engine.u_qport.rank_1[7]$_DFF_P_/CLK; 28 of 30230 pins over
   PASS  ir           2 of 2 items passed, 6078 s
   PASS  routing      5 of 5 items passed, 6682 s
   SIGNOFF FAIL anemone_pmi (not signed off): 27 passed; failed: clocks

Worst slack from its timing items:

.. code-block:: text

   mode   corner  setup (ns)  hold (ns)
   func   SS      0.024425    0.017143
   func   TT      0.275696    0.010750
   func   FF      0.371954    0.005026
   shift  SS      0.698497    0.017143
   shift  TT      0.840886    0.010750
   shift  FF      0.900811    0.005026

Electrical passes at every corner in both modes (worst slew 289.9 ps at
SS, 240.8 ps at FF on u_sinr u_gate u_cell_6_1_23 ENA), so the 26 slew
pins of r36 are gone. IR drop is 1.35% on VDD and 1.76% on VSS, power
114.10 mW at TT. ``runs/signoff.csv`` holds this run's figures.

The 28 clock pins lie below two leaf gate copies, 24 under
``u_cap.g_register[3].u_slot.u_gate.u_cell`` and 4 under
``u_sinr.u_engine.u_gate.u_cell_7_0_17``, both RVT ICGx5 driving 24
registers. The ECO stage had kept both, at 92.4 and 87.4 ps at SS on
its estimates, because no gate and driver size kept their registers
inside the clock arrival window. On the routed database every sink over
57 ps at TT reads 81 ps or more at SS.

Working format of the SINR search
=================================

Record r38 put the working format that keeps rank 4 within 2/32 at 20
mantissa bits, from a scratch emulation (outside the repository) on
random coefficient channels. The same emulation was run on Gaussian
estimates at the accuracy experiment's deviations (6,000 draws each,
the rank 4 hypotheses whose mean layer SINR lies from -10 to +40 dB;
misses over 2/32 with the largest error in 1/32):

.. code-block:: text

   mantissa bits   16           18          20          22         24
   deviation 100   26 (14.2)    2 (2.4)     0 (0.7)     -          -
   deviation 1000  71 (17.7)    11 (7.1)    0 (1.7)     0 (0.4)    0 (0.1)
   deviation 6700  70 (102.8)   31 (31.1)   20 (15.3)   1 (2.3)    0 (1.1)

So 20 bits are not enough at a deviation of 6,700, and 24 bits are the
first width with no miss here. The emulation uses an exact reciprocal
truncated to the width, so it approximates the specified arithmetic and
its 16-bit counts are of the same order as the model's (60 of 19,281 at
6,700, record r38). Widening every multiply-add unit, the reciprocal
and the value registers from 16 to 24 bits would cost far more than the
size check's margin of about 9,400 logic cells, so the format was not
changed.

Open
====

- Clock pin slew at TT on 28 pins below two leaf gate copies (above).
- The abstract check of the views fails on five figures at 12 fF
  (above).
- Rank 4 accuracy (the 16-bit working format, record r38).
