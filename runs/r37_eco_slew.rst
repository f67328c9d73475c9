.. ----------------------------------------------------------------------
.. r37_eco_slew.rst -- ECO design repair on placement estimates
.. ----------------------------------------------------------------------

=================================================
r37 ECO design repair on placement estimates
=================================================

r35's final database has 26 pins over the 320 ps slew limit, on the
enable net of the SINR engine's gate copies and the ECO's clones on it
(u_cell_7_1_33 ENA 397.2 ps at SS). The net was made by the ECO's own
design repair (wire1327, a BUFx24 for 26 loads), which read it well
inside the limit. This run finds why and changes the ECO stage. It
starts from r33's detailed route, in a build folder whose stages up to
the detailed route are r33's (hard links, the same files).

Cause
=====

The ECO stage reads the detailed route's SPEF and sets no estimate, so
the resizer warns at each repair:

.. code-block:: text

   [WARNING EST-0027] no estimated parasitics. Using wire load models.

The kit has no wire load models, so a net that the repair makes has no
wire in the ECO's timing. Queries outside the flow on r35's databases
gave, for pins of those nets:

.. code-block:: text

   pin                                  placement estimate (M3)   routed (r35)
   u_sinr.u_engine.u_gate.u_cell_7_1_33/ENA     260.2 ps            397.2 ps
   u_sinr.u_engine.u_gate.u_cell_7_1_20/ENA     225.7 ps            359.0 ps
   u_sinr.u_engine.u_gate.u_cell_6_1_63/ENA     188.2 ps            341.7 ps
   u_sinr._68966_/A2                            218.0 ps            335.1 ps

The routed net is 218 um of M2 (62.5 um), M3 (87.8 um) and M4 (67.3 um)
by the final DEF, and the routed slews run 1.5 to 1.8 times the
placement estimate on M3's wire. Swapping its BUFx24 driver to SLVT took
the worst pin from 397.2 to 391.0 ps only: the wire sets it.

Fix (commit 0dc4751)
====================

After the setup and hold repairs, a second design repair runs with the
placement estimate as the parasitics source (est::set_parasitics_src,
which estimates no net until it changes, so the routed nets keep their
SPEF: on r35's routed database the worst slack and an untouched SRAM
input's slew stayed as they were). Its estimate takes M2's resistance
and capacitance, whose product is 1.53 times M3's, and a slew margin
of 20%. The first design repair and the timing repairs are as in r35.

Two starts before it were stopped and their logs not kept:

- The placement source for every repair: the setup repair went from
  -87.1 to -113.8 ps, because each net that it touched was estimated on
  M2 again, and only 27 hold buffers were inserted.
- The placement source for the design repair and the detailed routing
  source after it: the setup repair stopped at once with RSZ-0074
  (failed to build a tree from global routes). The source cannot be
  set back to none.

ECO stage
=========

``make eco THREADS=8`` (8 min 30 s, 6.4 GB):

.. code-block:: text

   routed: setup -185.7 ps at SS, hold -12.2 ps at FF
   [INFO RSZ-0034] Found 352 slew violations.
   [INFO RSZ-0038] Inserted 423 buffers in 346 nets.
   [INFO RSZ-0094] Found 307 endpoints with setup violations.
   [INFO RSZ-0032] Inserted 1454 hold buffers.
   eco: after the timing repairs: setup -20.5 ps at SS, hold 10.0 ps at FF
   [INFO RSZ-0034] Found 548 slew violations.
   [INFO RSZ-0039] Resized 36 instances.
   [INFO RSZ-0038] Inserted 523 buffers in 512 nets.
   eco: after the design repair on estimates: setup -49.5 ps at SS, hold -10.0 ps at FF
   eco: 2792 cells new or changed, wires destroyed here on 0 nets, 6004 signal nets without wires

Up to the timing repairs the stage repeats r35 figure for figure. The
second design repair found 548 pins over 256 ps on the estimates and
inserted 523 buffers. On the same estimates setup fell to -49.5 ps at
u_proj lane 2's h1_inverted_re[18] (8 endpoints under 0) and hold to
-10.0 ps at FF on seven scan hops (u_cap.u_ram_pol0.enable_q SI the
worst).

ECO route
=========

``make eco_route THREADS=14`` routes every signal net again from its
guides. The router's count after each iteration:

.. code-block:: text

   200051 21538 13457 4825 3291 2535 2014 1755 1415 1038 461 206 123 49 35
   26 25 25 21 13 12 12 3 3 3 3 3 2 2 2 2 2 1 1 1 1 1 1 1 1 1 1 1 1 1
   1 1 1 1 1

Iteration 0 took 25 min 38 s and iteration 1 42 min 8 s, peak 43.1 GB
(r35: 195,188 after iteration 0 and none after iteration 20). The last
violation from iteration 32 on is a short of net542 to VDD on M4 at
(342.8, 108.8) um, with a short of net14100 to VDD on M3 at (348.2,
106.1) um until iteration 30, both beside a supply strap east of the
middle of the die. The route was stopped after 50 iterations (4 h 28 min),
still at that one short, with no database written; from about iteration 30
on it ran on 5 of the 15 cores beside the r36 sign-off run.

Not done
========

No final database of this ECO exists, so its effect on the routed
slews is not measured, and the threshold-swap stage has not run on it.
Whether the short clears with more iterations, or needs the strap's
neighbourhood kept free of signal wires, is not known. The next start
of this chain must route it again, which took 2 h 8 min on 14 threads in r35.
