.. ----------------------------------------------------------------------
.. r36_slvt_swap.rst -- threshold-swap ECO with SLVT on r35's ECO route
.. ----------------------------------------------------------------------

=======================================================
r36 Threshold-swap ECO with SLVT on r35's ECO route
=======================================================

r35's final database missed setup by 28.1 ps at SS on a carry chain of
u_trk whose 22 cells were all LVT already, so that its threshold-swap
stage, which knew only LVT and RVT, had nothing left to swap. The
specification (section 9) lets SLVT cells in through timing repair,
within 25% of the cells. This run gives the stage the SLVT flavour and
runs it again on r35's ECO route, in a build folder whose stages up to
the ECO route are r35's (hard links, the same files).

Changes (commit 4a5fdcc)
========================

- ``flow/flavors.tcl``: the SLVT Liberty at each corner and the SLVT
  LEF (its macros differ from the LVT ones only in the threshold
  implant layers, by a diff of the two files), read by the stages from
  the threshold-swap ECO on. The stages before it read no new file.
- ``flow/eco_vt.tcl``: setup swaps a cell of the failing path RVT to
  LVT or LVT to SLVT, up to 40 swaps an endpoint on its worst path of
  the moment; hold swaps SLVT to LVT or LVT to RVT. Guards as before:
  hold 5 ps at FF and SS on every path through a cell swapped for
  setup, setup 20 ps at SS for one swapped for hold. The stage keeps
  SLVT under 25% of the standard cells.
- ``flow/finish.tcl``: the SLVT Liberty; the filler placer matches each
  gap's implant to its neighbours' and stopped with DPL-0050 (no
  fillers for SLVTN) until the SLVT fillers joined its list.
- ``flow/flow.mk`` and ``flow/layout_image.py``: the SLVT LEF and GDS
  in the GDS stream and the layout picture.

Run
===

``make eco_vt THREADS=8`` (3 min 10 s, 4.8 GB), then ``make final``
and the GDS (THREADS=8, 5 min 44 s, 7.9 GB):

.. code-block:: text

   routed: setup -37.8 ps at SS, hold -7.7 ps at FF, -9.0 ps at SS
   eco_vt: u_trk._9692_ XOR2x2_ASAP7_75t_L -> XOR2x2_ASAP7_75t_SL, max slack at u_trk.updated[92]$_DFF_P_/D slow -28.1 -> -14.8 ps
   eco_vt: u_trk._9690_ AO21x2_ASAP7_75t_L -> AO21x2_ASAP7_75t_SL, max slack at u_trk.updated[92]$_DFF_P_/D slow -14.8 -> -8.7 ps
   eco_vt: u_trk._9676_ OAI21x1_ASAP7_75t_L -> OAI21x1_ASAP7_75t_SL, max slack at u_trk.updated[92]$_DFF_P_/D slow -8.7 -> -3.5 ps
   eco_vt: u_trk._9663_ OA211x2_ASAP7_75t_L -> OA211x2_ASAP7_75t_SL, max slack at u_trk.updated[92]$_DFF_P_/D slow -3.5 -> 5.2 ps
   eco_vt: round 0, 28 swaps for setup and 5 for hold so far, 1 endpoints left, 23 SLVT cells
   eco_vt: round 1, 29 swaps for setup and 5 for hold so far, 1 endpoints left, 24 SLVT cells
   eco_vt: left min u_sinr.u_engine.g_value[108].word[19]$_DFF_P_/SI fast 1.8 ps, no cell on its worst path could be swapped
   eco_vt: setup -37.8 -> 5.2 ps at SS, hold -7.7 -> 1.8 ps at FF, -9.0 -> 8.1 ps at SS; 29 swaps for setup, 5 for hold

The setup swaps were 24 LVT to SLVT (buffers on the g_term word paths
of u_sinr, and four cells of the u_trk carry chain) and 5 RVT to LVT;
the hold swaps were five SDFHx1 launching registers of scan hops, LVT
to RVT, as in r35. The one endpoint left under the 3 ps hold margin
passes at 1.8 ps. The final stage's own timing on its extraction:
setup +5.2 ps at SS, hold +1.8 ps at FF, 909,824 cells with fill.

Own checks on that final database (make slvt-share, make clock-skew):

.. code-block:: text

   cells 161391: LVT 48656, RVT 112711, SLVT 24, other 0; physical cells left out 748433 (SLVT 122)
   PASS slvt share 0.01% (24 of 161391 cells), limit 25%
   SS clk     PASS skew   57.7 ps (limit 80) over 29771 flops, arrival 531.4 to 589.1 ps
   TT clk     PASS skew   38.6 ps (limit 80) over 29771 flops, arrival 417.6 to 456.1 ps
   FF clk     PASS skew   37.7 ps (limit 80) over 29771 flops, arrival 344.9 to 382.6 ps

The wires are r35's (no route ran), so r35's layout picture stands for
this database.

Sign-off
========

The whole recorded sign-off run on that final database
(``signoff run signoff/anemone_pmi.toml --record -j 6``, with the
pending file's slack row removed beforehand, since the stage's own
timing passed) gives SIGNOFF OPEN: 27 checks passed, electrical open (on its pending row), in 2 h 4 min beside r37's ECO route. Worst slack from its timing facts:

.. code-block:: text

   mode   corner  setup (ns)  hold (ns)
   func   SS      0.005196    0.008073
   func   TT      0.245552    0.010031
   func   FF      0.358075    0.001764
   shift  SS      0.644839    0.008073
   shift  TT      0.811880    0.010031
   shift  FF      0.904310    0.001764

The run's own lines for the checks that the swaps could touch:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 2168 s
   PASS  drc          3 of 3 items passed, 2547 s
   OPEN  electrical   7 of 13 items passed, 3270 s
   PASS  slack        36 of 36 items passed, 3294 s
   PASS  power        4 of 4 items passed, 3499 s
   PASS  clocks       16 of 16 items passed, 6088 s
   PASS  ir           2 of 2 items passed, 6910 s
   PASS  routing      5 of 5 items passed, 7432 s
   SIGNOFF OPEN anemone_pmi (not signed off): 27 passed; open: electrical
   figures: power_mw=114.35 setup_slack_ns=0.005196 hold_slack_ns=0.001764 cell_area_um2=25814

IR drop is 1.34% on VDD and 1.73% on VSS, as on r35. ``runs/signoff.csv``
holds this run's figures.

Electrical stays open on the same 26 pins as r35 (worst
u_cell_7_1_33 ENA 397.2 ps at SS, 411.1 ps at FF): a threshold swap
changes no wire, and a query outside the flow that swapped the BUFx24
driving the worst of them to SLVT took it to 391.0 ps only. Run r37
changes the ECO for them. LVS and DRC pass with the SLVT cells and
fillers in the GDS.

The own checks on the same database passed (make ir-sources-check,
check-floorplan, scan-shift, four-state, beside the clock skew and
SLVT share checks above), and ``make views`` built every view: the
port timing (``interfaces_func.txt``, ``interfaces_shift.txt``), the
abstract checks at SS, TT and FF and the pin order are the same as
r35's, file for file.
