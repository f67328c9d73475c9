.. ----------------------------------------------------------------------
.. r42_eco_route_signoff.rst -- route, ECO, final database and sign-off
.. ----------------------------------------------------------------------

=========================================================
r42 Detailed route to sign-off with the flow of 398537b
=========================================================

This run takes r41's build folder (stages of commit 601c60d from
synthesis to the global route, whose inputs are unchanged at commit
398537b) through the detailed route, the ECO stage with the output port
buffers of commit b42720c, the ECO route, the threshold swaps of commit
9d98567, the final database and GDS, the views, the own checks and the
whole recorded sign-off run, all from the committed files of commit
398537b (RTL of commit 23b58f3). Commands: ``make detail_route
THREADS=14``, ``make eco THREADS=8``, ``make eco_route THREADS=14``,
``make eco_vt THREADS=8``, ``make final build/final/anemone_pmi.gds
THREADS=8``, then ``make views`` and each own check's target beside
``signoff run signoff/anemone_pmi.toml --record -j 12``.

Detailed route
==============

``make detail_route THREADS=14``: 0 violations after 8 iterations, in
1 h 50 min 11 s for the stage (router 1 h 41 min), peak 40.9 GB:

.. code-block:: text

   violations after each iteration
   182,282  13,463  6,616  435  57  8  8  0
   iteration times 30:28, 43:26, 16:17, 6:46, 1:25, 0:41, 0:19, 1:39
   wire 1.168 m, 1,997,914 vias; antennas 0

   setup_wns_slow   -96.6 ps   setup_tns_slow  -3.295 ns
   hold_wns_fast    -11.0 ps   hold_tns_fast   -0.459 ns

The counts after iterations 0 to 2 and the slack equal r41's and r38's.
r38's route took 1 h 38 min, this one 1 h 50 min on another machine.

ECO stage
=========

``make eco THREADS=8`` (8 min 26 s, 6.4 GB) gave the figures of r39 up
to the output port buffers, which come after the repairs:

.. code-block:: text

   routed: setup -96.6 ps at SS, hold -11.0 ps at FF
   eco: after the timing repairs: setup 30.1 ps at SS, hold 10.0 ps at FF
   eco: after the design repair on estimates: setup -60.0 ps at SS, hold -21.0 ps at FF
   eco: after the timing repairs on estimates: setup 27.3 ps at SS, hold 10.0 ps at FF
   eco: buffer at output port est_ready, whose driver has 5 inner loads
   eco: buffer at output port reg_ack, whose driver has 2 inner loads
   eco: buffer at output port rpt_last, whose driver has 1 inner loads
   eco: buffer at output port rpt_valid, whose driver has 1 inner loads
   eco: 2064 cells new or changed, wires destroyed here on 0 nets, 4339 signal nets without wires

The stage's report: 69 leaf gates and 2 drivers resized, 149 cells
moved from under them, 3 input ports and 4 output ports buffered. The
incremental global route took the four new buffers and their nets with
no error (r41's SIGSEGV was in a design repair after such buffers,
which this stage does not run).

ECO route
=========

``make eco_route THREADS=14`` routed every signal net (159,577) again
from its guides: 0 violations after 9 iterations, in 1 h 36 min 14 s
for the stage (router 1 h 27 min 33 s), peak 41.2 GB:

.. code-block:: text

   violations after each iteration
   190,721  15,846  8,373  889  308  133  75  1  0
   iteration times 27:13, 34:53, 14:17, 7:13, 1:37, 0:47, 0:32, 0:51, 0:02
   wire 1.167 m, 2,020,772 vias; antennas 0

   setup_wns_slow    25.3 ps   setup_tns_slow  0.0 ps
   hold_wns_fast     -4.3 ps   (u_trk.u_grid_2.read_data[45] SI; -0.5 ps at u_sinr g_value[28] word[7] SI)

r39's ECO route of the same repair without the output buffers took 13
iterations and 1 h 56 min (191,650 after iteration 0).

.. image:: r42_route.png

The picture (``python3 flow/route_map.py build/final/anemone_pmi.def
runs/r42_route.png``) gives the routed wire per micron of the final
database: M1 to M3 red, M4 and M5 green, M6 and M7 blue, SRAMs in white
outlines (M1 to M3 0.756 m, M4 and M5 0.333 m, M6 and M7 0.078 m). The
brightest patch, east of the SRAM at about x = 330 um and around
(375, 65) um, is where the ECO stage's u_sinr leaf gates lie (x 347 to
396 um in its log); the units under it were not traced further.

Threshold swaps and final database
==================================

``make eco_vt THREADS=8`` (3 min 25 s) gave 10 RVT leaf clock gates
(ICGx5) their LVT flavor, among them the two gates under r39's 28
clock pins over the slew limit, then three hold swaps; no setup swap
and no SLVT cell:

.. code-block:: text

   eco_vt: leaf gate u_cap.g_register[3].u_slot.u_gate.u_cell ICGx5_ASAP7_75t_R -> ICGx5_ASAP7_75t_L, sink slew 92.0 ps at SS
   eco_vt: leaf gate u_sinr.u_engine.u_gate.u_cell_7_0_17 ICGx5_ASAP7_75t_R -> ICGx5_ASAP7_75t_L, sink slew 88.1 ps at SS
   ... (8 more, 80.3 to 85.0 ps)
   eco_vt: 10 leaf gates to LVT: setup 25.3 ps at SS, hold -4.3 ps at FF, 11.1 ps at SS
   eco_vt: setup 25.3 -> 25.3 ps at SS, hold -4.3 -> 5.2 ps at FF, 11.0 -> 14.1 ps at SS; 0 swaps for setup, 3 for hold

``make final`` wrote names, fill, the final database and the chain file
(6 min 49 s, 932,022 cells with fill, 163,417 without), and the GDS.
The scan trace of the chain file passed its rules.

Own checks
==========

On the final database, each by its make target:

.. code-block:: text

   PASS trace        16 of 16 chains from scan_in to scan_out, 30230 flops
   PASS order        16 of 16 traced chains hold the stitch stage's flops in its order
   PASS test_enable  scan_en reaches 30230 of 30230 flop and 1773 of 1773 clock gate test pins uninverted
   scan shift: 16 passed, 0 failed
   SS clk     PASS skew   66.0 ps (limit 80) over 30175 flops
   TT clk     PASS skew   50.6 ps (limit 80) over 30175 flops
   FF clk     PASS skew   41.3 ps (limit 80) over 30175 flops
   SS reg_clk PASS skew   22.0 ps (limit 80) over 55 flops
   PASS slvt share 0.00% (0 of 163417 cells), limit 25%
   PASS VDD  270 points in the layout, 270 configured, 0 missing, 0 not on a landing
   PASS VSS  225 points in the layout, 225 configured, 0 missing, 0 not on a landing
   PASS four-state reset: no unknown control output after any reset
   floorplan check: every rule passed

The scan shift ran on the final netlist with the chain file traced from
it, the one that the views hand off. Clock skew at SS rose from r39's
52.7 ps to 66.0 ps with the ten LVT leaf gates (r40 gave 66.1 ps on
r39's wires).

Views
=====

``make views`` built every view, and the abstract check passes at
every corner:

.. code-block:: text

   slow    rpt_valid      output_max    rise clk     abstract    696.03  flat    696.22  diff   -0.19  PASS
   slow    est_ready      output_max    rise clk     abstract    658.68  flat    659.15  diff   -0.47  PASS
   slow    reg_ack        output_max    rise reg_clk abstract    214.20  flat    214.48  diff   -0.28  PASS
   slow    worst difference rpt      -2.92 ps
   views check slow: 1908 of 1908 figures within 5.0 ps
   views check typical: 1908 of 1908 figures within 5.0 ps
   views check fast: 1908 of 1908 figures within 5.0 ps

192 figures of the scan ports are not compared at each corner, as
before. r39's five misses (the output delays of ``rpt_last`` and
``rpt_valid`` at 12 fF, up to 5.55 ps early) are gone with the output
port buffers.

Sign-off
========

The ``anemone_pmi:clocks:slew/*`` row was taken out of
``signoff/pending`` before the run, which left the ``sinr-accuracy``
row alone. The whole recorded sign-off run on the final database
(``signoff run signoff/anemone_pmi.toml --record -j 12``, 1 h 35 min,
beside the views and own checks):

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 1510 s
   PASS  power        4 of 4 items passed, 2068 s
   PASS  electrical   13 of 13 items passed, 3022 s
   PASS  slack        36 of 36 items passed, 3031 s
   PASS  ir           2 of 2 items passed, 4300 s
   PASS  clocks       16 of 16 items passed, 5214 s
   PASS  routing      5 of 5 items passed, 5611 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS anemone_pmi: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst slack from its timing items:

.. code-block:: text

   mode   corner  setup (ns)  hold (ns)
   func   SS      0.025296    0.014144
   func   TT      0.27769     0.009708
   func   FF      0.37326     0.005151
   shift  SS      0.69563     0.014144
   shift  TT      0.8389      0.009708
   shift  FF      0.8991      0.005151

Other figures of the run: clock pin slew 58.75 ps at TT (limit 60,
``u_sinr.u_engine.u_qport.rank_1[7]``, 0 of 30,230 pins over); worst
slew 292.4 ps at SS (limit 320), capacitance 13.37 fF (limit 23.04),
every port buffered; IR drop 1.35% on VDD and 1.76% on VSS; power
114.1 mW at TT; LVS 0 of 164,042 nets open, no short, 441 ports
labelled; DRC on 128 of 637 windows with 57,397 markers in the 16 rules
that stock blocks break too (not judged); coverage 99.84% of lines and
99.72% of branches; mutants 28 of 30 and 18 of 20; size 137,600 logic
cells (at most 147,000); bench 16 of 16, longest 18-subband report
13,220 cycles (goal at most 24,000). ``runs/signoff.csv`` holds this
run's figures.

The run passes, but the design's SINR search still misses the accuracy
that the specification's section 4.8.1 states at rank 4 and on
few-path channels at ranks 2 to 4 (record r41, row ``sinr-accuracy``
of ``signoff/pending``, which the sign-off command does not judge).

Open
====

- SINR accuracy (above): the working format that would mend it costs
  an estimated 35,000 to 40,000 cells against the size check's margin
  of about 9,400 logic cells.
- No clean-clone ``.ci/run`` and no ``make signoff`` from a clean
  checkout were made in this run.
