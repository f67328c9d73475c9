.. ----------------------------------------------------------------------
.. r34_eco_route.rst -- ECO with stronger leaf clock gates and port
.. buffers, and the ECO route, kept wires against a whole route
.. ----------------------------------------------------------------------

======================================================================
r34 ECO repair and ECO route on the r33 detailed route
======================================================================

The r33 chain ended with an ECO route of 1,675 violations, after a
restart in the same session that rerouted the whole design, and a
final database with setup -294.1 ps at SS (an HB1xp67 hold cell used
as a repeater), clock pin slew 69.5 ps at TT below eight leaf clock
gate copies, and one bare input port (reg_req). This run repeats the
ECO and the ECO route on r33's detailed route (0 violations), in a build
folder of its own whose stages up to the detailed route are r33's.

Changes
=======

ECO stage (commit 8330918, with the hold cell change of 62d48e5):

- The hold cells are freed for the hold repair only, so the design
  repair no longer takes them as repeaters.
- A leaf gate copy whose registers see more than 72 ps of clock pin
  slew at SS on the routed parasitics takes ICGx8DC, the kit's
  strongest gate of the same function. On r33's final database at TT,
  the 39 copies over 50 ps, so swapped in STA with the routed wires
  unchanged, gave 52.4 ps at worst against 69.5 (limit 60); the same
  sinks read 1.36 to 1.48 times their TT slew at SS, hence 72 ps there.
- An input port whose net reaches a cell other than a buffer gets a
  BUFx4f at the port.
- The cells that the legalization locks go back to PLACED afterwards,
  and the tap cells, locked from the start, stay LOCKED (they came out
  PLACED before).
- The report counts signal nets without wires. The old count of wires
  that the stage destroyed read 0 in r33 and here: the incremental
  global route had already taken the wires off every touched net.

ECO route (commits 8330918, then 1485efd): see below.

ECO repair
==========

``make eco THREADS=8`` on r33's routed database (commit 8330918),
5 min 8 s, 6.2 GB:

.. code-block:: text

   routed: setup -185.7 ps at SS, hold -12.2 ps at FF
   eco: 50 leaf clock gates over 72 ps of clock pin slew at SS take ICGx8DC_ASAP7_75t_R
   eco: buffer at port reg_req
   eco: buffer at port scan_en
   [INFO RSZ-0034] Found 213 slew violations.
   [INFO RSZ-0039] Resized 24 instances.
   [INFO RSZ-0038] Inserted 243 buffers in 213 nets.
   [INFO RSZ-0094] Found 201 endpoints with setup violations.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 454 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 447 hold buffers.
   eco: 831 cells new or changed, wires destroyed here on 0 nets, 1736 signal nets without wires
   setup_wns_slow               -23.7 ps
   setup_tns_slow               -34.8 ps
   hold_wns_fast                5.0 ps

Setup after the design repair and before the timing repair was
-87.1 ps (201 endpoints), against -185.7 ps on the routed database:
the design repair's buffers on the slow enable nets of the leaf gate
copies took those paths out. Two endpoints miss in the ECO's own
timing, u_trk updated[92] (-23.7 ps) and updated[94] (-11.1 ps); the
enable pins of the SINR engine gate's copies follow at +1.5 ps. Besides
reg_req, the port rule buffered scan_en, whose net also reached cells
other than buffers; the sign-off run of r33 had named only reg_req.

ECO route with the untouched nets' wires kept
=============================================

``make eco_route THREADS=14`` (commit 8330918): the router keeps the
wires of every net that the ECO left and routes the 1,736 nets without
wires. On DRT-1231 (a pin without an access point) the stage listed
the pin and ended, and make started it again in a new process, which
destroyed the wires of each listed pin's net first. Each start ran
pin access over all 167,198 instances (``#stdCellPinNoAp = 0``) and
then stopped on a pin of a cell and a net that the ECO had not changed:

.. code-block:: text

   start  stopped in            pin                                               run time  peak
   1      iteration 0, 10-20%   u_sinr.u_engine.g_value[29].word[17]$_DFF_P_/SE   9:46      41.2 GB
   2      iteration 0, 40-50%   u_sinr.u_engine.g_value[53].word[17]$_DFF_P_/SE   16:15     42.9 GB
   3      iteration 2           u_sinr.u_engine.g_value[147].word[15]$_DFF_P_/D   55:40     43.2 GB
   4      iteration 2           u_cap.g_register[8].u_slot.stage[45]$_DFF_P_/D    56:23     43.1 GB
   5      stopped by hand 2 min in

Starts 3 and 4 counted 24,881 and 24,937 violations after iteration 0
and 4,460 and 4,404 after iteration 1, each iteration taking about
25 minutes over the whole die. The first start stopped on the same pin
as r33's. A pin once listed never stopped a later start: with its net's
wires destroyed the router gave that net a new route. So the error
comes when the router tears up a net that kept its wires and needs an
access point on one of its pins; which pins lack one was not read from
the router (no source on this machine). The five starts took
2 h 18 min in all.

ECO route from the guides
=========================

``flow/eco_route.tcl`` (commit 1485efd) destroys every signal net's
wires and routes the whole design from its guides: the ECO's
incremental global route gave new guides to the nets that it changed,
and the others keep the global route stage's. The detailed route stage
routes that way and never met DRT-1231. The restart loop in make is
gone.

``make eco_route THREADS=14`` on the same ECO database (commit
1485efd), alone on the machine: 158,991 signal nets stripped, pin
access over all 167,198 instances, then a route to no violation in
30 iterations, 1 h 31 min 11 s of router time (1 h 39 min 28 s for the
stage with its extraction), peak 42.0 GB:

.. code-block:: text

   eco route: wires of 158991 signal nets destroyed
   [INFO DRT-0157] Number of guides:     1624551
   [INFO DRT-0199]   Number of violations = 190024.
   [INFO DRT-0267] cpu time = 04:55:46, elapsed time = 00:23:35, memory = 6328.23 (MB), peak = 40693.85 (MB)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 17:49:30, elapsed time = 01:31:11, memory = 7651.77 (MB), peak = 42976.37 (MB)

.. code-block:: text

   iteration    0        1       2      3      4     5     6     7     8 to 11   12 to 28   29
   violations   190,024  16,599  9,086  1,477  467   200   106   37    8 to 6    1          0
   wall time    23:35    34:26   14:55  6:43   1:59  1:03  0:53  0:41  2:55      3:16       0:21

The count followed the detailed route stage's (186,875,
15,276, 8,448, 1,199, 367, 164, 37 in r33) to iteration 7; one M3
metal spacing marker then stayed for 17 iterations (3 min 16 s in all)
and went in iteration 29. The route that r33 restarted in
the same session as a failed one stuck at 1,675 from iteration 12; in
a new process, the same kind of whole route ends clean, which points
to the state that the failed route left as the cause of r33's stuck
markers (not read further). The router's
wire is 1.157 m (M2 287 mm, M3 445 mm, M4 254 mm, M5 73 mm, M6 89 mm,
M7 9 mm) with 1,996,035 vias:

.. image:: r34_route.png

The stage's own report, on parasitics extracted from the routed
layout:

.. code-block:: text

   setup_wns_slow               -54.0 ps
   setup_tns_slow               -823.4 ps
   hold_wns_fast                -8.8 ps
   hold_tns_fast                -21.7 ps
   drc_violations               0
   drc_report_markers           0
   antenna_violations           0
   router_iterations            30
   run_time                     1:39:28
   peak_memory                  42.0 GB

Against the ECO's own timing (-23.7 ps setup, +5.0 ps hold) the routed
wires cost 30 ps of setup and 14 ps of hold. The worst setup endpoints
are again the enable pins of the copies of SINR phase gate 20 (-54.0
to -32.2 ps), then u_sinr g_term word registers (-32.7 ps); the hold
misses are three scan inputs at FF (u_proj operand registers
word_inverted[41] of word 53 at -8.8 ps, u_seq report_ready at -6.8 ps,
word 29's word_inverted[34] at -6.1 ps). On r33's ECO route (the whole
route after the failed one) the same stage read -294.1 ps and -9.0 ps.

Final database
==============

``make final`` (names, fill, final database, 5 min 19 s, 7.7 GB) and the
GDS: 913,130 cells with fill, the same slack as the ECO route.

Own checks
==========

On the final database (clock skew, SLVT share, IR feed points) and on
the earlier stages' databases that r34 shares with r33 (floorplan and
scan chain rules, scan shift, four-state reset):

.. code-block:: text

   SS clk     FAIL skew  127.9 ps (limit 80) over 29771 flops, arrival 521.1 to 649.0 ps, mean 558.5, earliest u_cap.g_register[6].u_slot.stage[170]$_DFF_P_/CLK, latest u_proj.u_operands.g_word[61].word_inverted[51]$_DFF_P_/CLK
   SS reg_clk PASS skew   22.4 ps (limit 80) over 53 flops
   FF clk     PASS skew   65.5 ps (limit 80) over 29771 flops
   TT clk     FAIL skew   86.1 ps (limit 80) over 29771 flops
   PASS slvt share 0.00% (0 of 160199 cells), limit 25%
   floorplan check: every rule passed
   ir sources: every net matches the layout
   scan shift: 16 passed, 0 failed
   PASS four-state reset: no unknown control output after any reset

The clock skew check passed on r33 (56.7 ps at SS). The latest clock
pins sit below the ECO's ICGx8DC gates. A query of the final database
at SS (STA outside the flow) shows why, at u_proj word 29's gate: the
balance chain ahead of it ends in an HB1xp67 delay cell, which into
the ICGx8DC's 5.9 fF clock pin (2.2 fF on ICGx5) gives 133.7 ps of
slew and 65.5 ps of delay, and the gate's registers then see 95.9 ps of
clock pin slew at SS:

.. code-block:: text

     1    0.3    7.5   17.4 1564.0 ^ clock_delay_3238/Y (BUFx2_ASAP7_75t_L)
     1    7.1  133.7   65.5 1629.6 ^ clock_delay_3239/Y (HB1xp67_ASAP7_75t_L)
    22   21.0   52.7   48.5 1678.0 ^ u_proj.u_operands.g_word[29].u_gate.u_cell/GCLK (ICGx8DC_ASAP7_75t_R)
                95.9   25.8 1703.9 ^ u_proj.u_operands.g_word[29].word_inverted[37]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The trial in STA on r33's final database that chose the swap replaced
the gates and kept the routed wires; it gave 52.4 ps at TT at worst and
did not show this. The swap is thus no cure for the clock pin slew; the
tree stage's leaf groups (at most 24 sinks within 40 um) are where the
load of each copy is set, and a smaller group needs the tree, global
route, detailed route, ECO and ECO route again (not run).

Sign-off of slack and electrical
================================

``signoff run signoff/anemone_pmi.toml --only slack,electrical --record
-j 8`` on the final database (commit 1485efd), 27 min; SIGNOFF PARTIAL,
both checks open:

.. code-block:: text

   setup/func/SS fail -0.054027 ns (at least 0), u_sinr.u_engine.newest[1]$_SDFFE_PP0P_/QN to u_sinr.u_engine.g_phase[20].u_gate.u_cell_5_1_2/ENA; 40 of 62275 endpoints miss, by 0.8234 ns in all
   hold/func/SS fail -0.005313 ns (at least 0), u_proj.u_operands.g_word[53].word_inverted[33]$_DFF_P_/QN to u_proj.u_operands.g_word[53].word_inverted[41]$_DFF_P_/SI; 1 of 62239 endpoints miss
   setup/func/TT pass 0.24447 ns
   hold/func/TT fail -0.006024 ns (at least 0), the same endpoint; 1 of 62239 endpoints miss
   setup/func/FF pass 0.35757 ns
   hold/func/FF fail -0.008832 ns (at least 0), the same endpoint; 3 of 62239 endpoints miss, by 0.02175 ns in all
   shift mode: setup passes at each corner, hold as in func mode
   slew/func/SS fail 41 pins over; worst u_sinr.u_engine.u_recip.seed_low_3[4]$_DFF_P_/D 0.3326 ns (at most 0.32)
   slew at TT and FF, capacitance at each corner: pass
   port_buffers pass 0 ports meet logic with no buffer or pad between
   figures: period_ns=1.1625 setup_slack_ns=-0.054027 hold_slack_ns=-0.008832

The run renewed setup and hold slack in ``runs/signoff.csv``. Against
r33's run of the same checks: setup -294.1 to -54.0 ps, slew pins at SS
252 to 41, capacitance 10 to 0 pins, reg_req buffered. What stays is
what the routed wires cost against the ECO's estimate on the changed
nets (30 ps of setup at the enable pins of SINR phase gate 20's copies,
14 ps of hold at three scan inputs, slews just over 320 ps at SS); the
ECO repairs with no setup margin and 5 ps of hold margin. A margin of
that size in the ECO, or a second ECO round on the routed parasitics
(another whole route, about 1 h 40 min), has not been run.

Sign-off of clocks
==================

``signoff run signoff/anemone_pmi.toml --only clocks -j 3`` on the same
final database, in a run of its own beside the one above, 60 min;
SIGNOFF PARTIAL, clocks open:

.. code-block:: text

   port_skew/func/SS/clk fail 0.071689 ns (at most 0.058125), u_proj.u_operands.g_word[61].word_inverted[55]$_DFF_P_/CLK at 0.5898, mean 0.5181; 6 of 366 port registers over
   slew/func/TT fail 97.989 ps (at most 60), u_proj.u_operands.g_word[29].word_inverted[37]$_DFF_P_/CLK; 67 of 29824 pins over
   slew/shift/TT fail 97.989 ps (at most 60), the same pin

r33 had 69.5 ps at 66 pins and passed port skew. The gate swap made
both worse, for the reason above; the swap stays in the ECO stage as
run, and the leaf groups of the tree stage are the next fix.
