.. ----------------------------------------------------------------------
.. r35_eco.rst -- ECO with leaf gates resized in place inside the
.. clock arrival window, ECO margins, ECO route, whole sign-off run
.. ----------------------------------------------------------------------

======================================================================
r35 ECO repair with leaf gates resized in place, ECO route and sign-off
======================================================================

r34's ECO made 50 leaf clock gate copies ICGx8DC and routed the ECO'd
design to no violation, but its final database failed the own clock
skew check (127.9 ps at SS against 56.7 on r33), the sign-off run of
clocks (clock pin slew 98.0 ps at TT, port skew 71.7 ps at SS) and
missed setup by 54.0 ps and hold by 8.8 ps. This run repeats the ECO
and the ECO route on r33's detailed route (0 violations), in a build
folder of its own whose stages up to the detailed route are r33's
(hard links, the same files).

Cause of r34's skew
===================

The two databases read in odb (a query outside the flow) show where
r34's legalisation put the swapped gates. u_proj word 29's gate, at
(6.642, 80.730) um on the detailed route, stood at (22.518, 90.180) um
on the final database, 15.9 um right and 9.5 um up, and word 61's moved
from (5.886, 82.350) to (21.276, 91.800) um; the HB1xp67 delay cells
that drive them stayed where they were. ICGx8DC is 2.592 um wide
against ICGx5's 1.188, every cell that the ECO had not changed was
locked during legalisation, and the nearest gap of that width was that
far away. The longer clock nets into and out of the moved gates, not
the swap in place, gave the 133.7 ps of slew into word 29's gate.

An STA query on r33's routed database with its SPEF (outside the flow,
wires as routed) tried each gate over 52 ps at TT or 70 ps at SS with
ICGx5, ICGx6p67DC or ICGx8DC and its driver as it is or as HB2xp67 to
HB4xp67, BUFx2 or BUFx3:

.. code-block:: text

   gate u_proj word 29, driver HB1xp67   TT: sink slew 67.2 ps, mean arrival 280.0 ps
   ICGx8DC,    HB1xp67                   TT 54.0 ps, +10.5 ps     SS 66.4 ps, +14.7 ps
   ICGx8DC,    BUFx2 (L)                 TT 53.4 ps, -15.1 ps     SS 65.1 ps, -23.7 ps
   ICGx6p67DC, BUFx2 (L)                 TT 56.9 ps, -13.7 ps     SS 71.6 ps, -21.0 ps
   ICGx5,      HB2xp67                   TT 67.3 ps, +9.4 ps

In place, a stronger gate cuts the sinks' slew, and the driver's size
moves their arrival by up to about 25 ps either way, so each gate needs
its own choice, judged against the arrival window of the domain.

Changes
=======

ECO stage (commit a23389e):

- Each ICGx5 leaf gate copy whose registers see more than 66 ps of
  clock pin slew at SS on the routed parasitics tries ICGx5,
  ICGx5p33DC, ICGx6p67DC and ICGx8DC, and, where the cell that drives
  its clock pin is a buffer or delay cell with no other load, that
  cell as it is, BUFx2 (R or L) or BUFx3 (L). Of the options that keep
  every sink's arrival at SS inside the domain's flip-flop arrival
  window before the ECO, it takes the one that moves the sinks' mean
  arrival least among those reaching 62 ps at the sinks (70 ps if none
  does; the least slew if none does that). The same sinks read 1.25 to
  1.33 times their TT slew at SS on r33's wires, so 62 ps at SS stands
  for about 48 ps at TT against the 60 ps limit.
- A resized gate or driver keeps its centre: it is placed a few sites
  off where a tap cell or another resized cell is in the way, locked
  there, and the cells under it are unlocked, so that legalisation
  moves them instead.
- Margins for what the ECO route costs, from r34's figures (-23.7 to
  -54.0 ps setup, +5.0 to -8.8 ps hold, 41 pins up to 3.9% over the
  slew limit at SS): setup margin 30 ps with half of the violating
  endpoints worked (20% before) in up to 6 passes, hold margin 10 ps
  (5 before), slew margin 8%.

A first start with a 20 ps hold margin found 18,289 endpoints to
repair at FF, against 454 at 5 ps in r34, and was stopped in its hold
repair; r34's worst hold endpoints sat below a gate that legalisation
had moved 16 um (u_proj word 53), so the margin was set to 10 ps.

ECO repair
==========

``make eco THREADS=8`` on r33's routed database (commit a23389e),
7 min 6 s, 6.5 GB:

.. code-block:: text

   routed: setup -185.7 ps at SS, hold -12.2 ps at FF
   eco: clk flip-flop clock arrival window at SS 533.1 to 589.0 ps
   eco: reg_clk flip-flop clock arrival window at SS 103.1 to 125.5 ps
   eco: leaf gate u_proj.u_operands.g_word[29].u_gate.u_cell ICGx8DC_ASAP7_75t_R, driver clock_delay_3239 BUFx2_ASAP7_75t_R: sink slew 89.3 -> 65.4 ps at SS, mean arrival moved 13.5 ps
   eco: leaf gate u_sinr.u_engine.g_phase[3].u_gate.u_cell ICGx6p67DC_ASAP7_75t_R, driver clkbuf_4_15__f_clock_gate_tap_5_1 BUFx16f_ASAP7_75t_L: sink slew 98.6 -> 77.0 ps at SS, mean arrival moved 17.9 ps
   eco: leaf gate u_cap.g_register[6].u_slot.u_gate.u_cell kept, 75.2 ps at its sinks at SS, no better option in the window
   eco: 94 leaf clock gates and 39 of their drivers resized
   eco: buffer at port reg_req
   eco: buffer at port scan_en
   [INFO RSZ-0034] Found 352 slew violations.
   [INFO RSZ-0038] Inserted 423 buffers in 346 nets.
   [INFO RSZ-0094] Found 307 endpoints with setup violations.
   [INFO RSZ-0051] Resized 186 instances: 61 up, 0 up match, 0 down, 125 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 1485 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1454 hold buffers.
   eco: 219 cells under the resized leaf gates and drivers legalised away
   eco: 2233 cells new or changed, wires destroyed here on 0 nets, 5193 signal nets without wires
   setup_wns_slow               -20.5 ps
   setup_tns_slow               -28.3 ps
   hold_wns_fast                10.0 ps

Of 95 gate copies over 66 ps, 94 were resized (69 ICGx6p67DC, 13
ICGx5p33DC, 12 ICGx8DC) and 39 of their drivers; one found no option
inside the window. Sink slew at SS went from 66.1 to 98.6 ps to 49.9 to
77.0 ps (three above 62 ps), and the sinks' mean arrival moved 3.6 ps
(median) and 22.9 ps at most. No resized cell moved more than 1.404 um.
The setup repair, worked to a 30 ps margin, ended at -20.5 ps on
u_trk updated[92] (r34: -23.7 ps on the same endpoint).

ECO route
=========

``make eco_route THREADS=14`` (commit a23389e, the stage of 1485efd
unchanged), alone on the machine: 156,726 signal nets stripped, all
routed again from their guides, 0 violations after 20 iterations,
1 h 59 min 56 s of router time (2 h 8 min 29 s for the stage with its
extraction), peak 43.1 GB in the router (42.1 GB in the stage's own
figure):

.. code-block:: text

   eco route: wires of 156726 signal nets destroyed
   [INFO DRT-0157] Number of guides:     1628096
   [INFO DRT-0199]   Number of violations = 195188.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 19:57:01, elapsed time = 01:59:56, memory = 9455.84 (MB), peak = 43141.76 (MB)

.. code-block:: text

   iteration  violations  wall time      iteration  violations  wall time
   0          195,188     25:38          10         213         1:40
   1          19,046      37:03          11         128         1:21
   2          11,695      15:13          12         63          1:22
   3          3,092       7:49           13         54          9:43
   4          1,918       2:52           14         52          4:42
   5          1,488       1:53           15         10          1:27
   6          1,073       1:28           16         2           0:23
   7          902         1:29           17         2           1:24
   8          737         1:33           18         2           0:07
   9          491         1:49           19         0           0:41

The count fell more slowly than r34's from iteration 3 (3,092 against
1,477), with 2,233 cells changed by the ECO against 831 (1,454 hold
buffers against 447), and the route ended in 20 iterations against 30.
The router's wire is 1.157 m (M2 289 mm, M3 446 mm, M4 254 mm, M5
71 mm, M6 88 mm, M7 9 mm) with 2,010,130 vias:

.. image:: r35_route.png

The stage's own report, on parasitics extracted from the routed
layout:

.. code-block:: text

   setup_wns_slow               -37.8 ps
   setup_tns_slow               -1160.0 ps
   hold_wns_fast                -7.7 ps
   hold_tns_fast                -17.6 ps
   drc_violations               0
   antenna_violations           0
   router_iterations            20
   run_time                     2:08:29

Against the ECO's own timing (-20.5 ps at u_trk updated[92], +10.0 ps)
the routed figures are 17 ps worse for setup, at other endpoints, and
18 ps worse for hold, past the 10 ps margin. The worst setup endpoints
are u_sinr g_term word registers (-37.8 to -32.3 ps), on paths from
u_sinr log_floor_register[10] through 27 LVT cells and a cloned
BUFx4 (RVT) of 112 ps that drives five g_term registers. The hold
misses at FF are four scan hops from a register's QN straight to the
next register's SI, across two clock branches 47 to 67 ps apart at FF
(u_sinr g_value[72] word[0] to g_value[108] word[19] at -7.7 ps,
u_proj u_power stored[32] to tag_count[6][6] at -4.8 ps, u_seq
sinr_context[47] to report_ready at -4.2 ps, u_proj u_power stored[39]
to s8_value_re[12] at -0.9 ps); at SS, hold reads -9.0 ps.

Threshold-swap ECO
==================

A new stage after the ECO route (flow/eco_vt.tcl, commit 5d1ff92; its
check in flow/vt_check.tcl, f1c5fae) mends the last misses without a
route: the kit's LVT and RVT cells share their layout but for the
threshold implant (the two LEF libraries differ only in FOREIGN and
the VT layers, read for all 212 cells), so a swap keeps every wire and
the ECO route's extraction stays valid. For each endpoint under its
margin, the cells of its worst path are tried from the endpoint back:
setup at SS swaps RVT to LVT where hold at FF and SS keeps 5 ps on every
path through the cell, hold at FF and SS swaps LVT to RVT where setup
at SS keeps 20 ps. The resizer's own move (repair_timing -sequence
vt_swap) crashed on its first swap in GlobalRouter::addDirtyNet, with
no routing grid in the session, in two starts (one with routing layers
set, one without), so the stage makes the swaps itself with
replace_cell. It ends with an error if any instance is new, removed,
moved, turned or given another function. ``make eco-vt-check-bad``
shows that check passing a swap alone and failing a moved and a
resized cell on the placed database:

.. code-block:: text

   vt check: threshold swap of u_acc._1165_ alone passes
   vt check: _08_ changed beyond its threshold flavor (INVx1_ASAP7_75t_R at 4860 46710 MX)
   vt check: u_acc._1246_ changed beyond its threshold flavor (BUFx3_ASAP7_75t_L at 45090 42660 R0)
   vt check: the moved and the resized instance both fail, as they must

``make eco_vt THREADS=4``, 3 min 28 s, 4.6 GB:

.. code-block:: text

   routed: setup -37.8 ps at SS, hold -7.7 ps at FF, -9.0 ps at SS
   eco_vt: wire1328 BUFx24_ASAP7_75t_R -> BUFx24_ASAP7_75t_L, max slack at u_sinr.u_engine.u_gate.u_cell_3_0_0/ENA slow 0.9 -> 36.9 ps
   eco_vt: clone12192 BUFx4_ASAP7_75t_R -> BUFx4_ASAP7_75t_L, max slack at u_sinr.u_engine.g_term[0].word[2]$_DFF_P_/D slow -26.6 -> -0.9 ps
   eco_vt: clone12190 BUFx4_ASAP7_75t_R -> BUFx4_ASAP7_75t_L, max slack at u_sinr.u_engine.g_term[0].word[4]$_DFF_P_/D slow -27.4 -> -8.7 ps
   eco_vt: u_sinr.u_engine.g_value[72].word[0]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R, min slack at u_sinr.u_engine.g_value[108].word[19]$_DFF_P_/SI fast -7.7 -> 1.8 ps
   eco_vt: u_proj.u_power.stored[32]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R, min slack at u_proj.tag_count[6][6]$_DFF_P_/SI fast -4.8 -> 4.2 ps
   eco_vt: left max u_trk.updated[92]$_DFF_P_/D slow -28.1 ps, no cell on its worst path could be swapped
   eco_vt: left min u_sinr.u_engine.g_value[108].word[19]$_DFF_P_/SI fast 1.8 ps, no cell on its worst path could be swapped
   eco_vt: setup -37.8 -> -28.1 ps at SS, hold -7.7 -> 1.8 ps at FF, -9.0 -> 8.1 ps at SS; 7 swaps for setup, 5 for hold

Seven RVT cells became LVT (four cloned buffers before the g_term
registers, three cells on the enable nets of the SINR gate copies) and
five launching registers of the hold misses became RVT. Setup stays
open on paths whose cells are all LVT already (u_trk updated[92] and
[94], the g_term words): the kit's SLVT cells are not read by the flow,
and a larger cell changes the wires. The stage, rerun with its check
moved into flow/vt_check.tcl, wrote a database equal byte for byte to
the first.

Final database and own checks
=============================

``make final`` and the GDS from the ECO route's database (before the
threshold-swap stage existed; build folder of r35), 5 min, and again
from the threshold-swap stage's database in a second build folder whose
stages up to it are the same files (5 min 24 s, 7.7 GB): 909,824 cells
with fill. The picture above is of the first; the swaps change no
wire.

Own checks on the second final database (clock skew, SLVT share, IR
feed points) and, on the first, floorplan, scan shift and four-state
reset (which read the earlier stages' databases, shared by both):

.. code-block:: text

   SS clk     PASS skew   57.7 ps (limit 80) over 29771 flops, arrival 531.4 to 589.1 ps, mean 558.3
   SS clk     sram offset from the flop mean -85.4 to -52.8 ps over 10 clock pins
   SS reg_clk PASS skew   22.4 ps (limit 80) over 53 flops
   TT clk     PASS skew   38.6 ps (limit 80) over 29771 flops
   FF clk     PASS skew   37.7 ps (limit 80) over 29771 flops
   PASS slvt share 0.00% (0 of 161391 cells), limit 25%
   ir sources: every net matches the layout
   floorplan check: every rule passed
   scan shift: 16 passed, 0 failed
   PASS four-state reset: no unknown control output after any reset

Clock skew is back to r33's (56.7 ps at SS) with the stronger leaf
gates in place: the window rule held at SS, and TT and FF stayed
within 1 ps of r33.

Sign-off before the threshold swaps
===================================

``signoff run signoff/anemone_pmi.toml --record -j 10`` on the first
final database (commit a23389e), 1 h 35 min, SIGNOFF FAIL with 24
passed:

.. code-block:: text

   FAIL  routing      5 of 6 items passed
           fail pending/*: nothing fails under the pending row anemone_pmi:routing: remove the row
   FAIL  clocks       16 of 17 items passed
           fail pending/*: nothing fails under the pending row anemone_pmi:clocks: remove the row
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 26 pins over; worst u_sinr.u_engine.u_gate.u_cell_7_1_33/ENA 0.3972 ns (at most 0.32)
           fail slew/func/TT: 26 pins over; worst u_sinr.u_engine.u_gate.u_cell_7_1_33/ENA 0.4 ns (at most 0.32)
           fail slew/func/FF: 26 pins over; worst u_sinr.u_engine.u_gate.u_cell_7_1_33/ENA 0.4111 ns (at most 0.32)
   OPEN  slack        29 of 36 items passed
           fail setup/func/SS: -0.037831 ns (at least 0), u_sinr.u_engine.log_floor_register[10]$_DFF_P_/QN to u_sinr.u_engine.g_term[7].word[4]$_DFF_P_/D; 65 of 62275 endpoints miss, by 1.16 ns in all
           fail hold/func/SS: -0.009043 ns, u_sinr.u_engine.g_value[72].word[0]$_DFF_P_/QN to u_sinr.u_engine.g_value[108].word[19]$_DFF_P_/SI
           fail hold/func/TT: -0.006533 ns, the same path
           fail hold/func/FF: -0.007699 ns, the same path; 4 of 62239 endpoints miss
   PASS  lvs, drc (128 of 637 windows), grid, ir, power, macros, crossings, sdc, corners, parasitics and the rest
   N/A   antenna      the kit has no antenna rules
   SIGNOFF FAIL anemone_pmi (not signed off): 24 passed; failed: routing, clocks; open: slack, electrical

Every routing item passes (r30 had three M4 spacing violations at the
abutted SRAM pairs) and every clock item passes (clock pin slew at TT,
tree and port skew at SS); routing and clocks failed only because
their pending rows had nothing left to cover, and the rows are removed.
IR drop 1.34% on VDD and 1.73% on VSS at the layout's landings; power
114.35 mW at TT. The slews over the limit are on the enable nets of
the SINR engine gate's copies (u_cell_7_1, u_cell_6_1, u_cell_4_1 ENA
pins) and on two cloned buffers that the ECO's setup repair put on
them (clone12186, clone12187): the wires set these slews, larger at FF
than at SS, and the ECO, which estimated those nets, repaired slew to
8% under the limit before they were routed again.

Sign-off after the threshold swaps
==================================

``signoff run signoff/anemone_pmi.toml --record -j 6`` on the second
final database (commit 5d1ff92's stage; the stage's later refactor,
f1c5fae, writes the same database), beside the run above, 1 h 36 min,
SIGNOFF FAIL with 24 passed:

.. code-block:: text

   OPEN  slack        35 of 36 items passed
           fail setup/func/SS: -0.028076 ns (at least 0), u_trk.held_sum[50]$_DFFE_PP_/QN to u_trk.updated[92]$_DFF_P_/D; 46 of 62275 endpoints miss, by 0.4444 ns in all
   OPEN  electrical   7 of 13 items passed (the same 26 slew pins at SS, TT and FF in both modes)
   FAIL  clocks       16 of 17 items passed
           fail pending/*: nothing fails under the pending row anemone_pmi:clocks: remove the row
   FAIL  routing      5 of 6 items passed
           fail pending/*: nothing fails under the pending row anemone_pmi:routing: remove the row
   PASS  lvs, drc (128 of 637 windows; 62,096 markers in 15 rules not judged), grid, ir, power, macros, crossings, sdc and the rest
   SIGNOFF FAIL anemone_pmi (not signed off): 24 passed; failed: routing, clocks; open: slack, electrical
   figures: power_mw=114.35 setup_slack_ns=-0.028076 hold_slack_ns=0.001764 wire_length_um=1.1571e+06 cell_area_um2=25814

Hold passes at SS, TT and FF in func and shift mode (worst +1.8 ps);
setup passes at TT and FF and in shift mode. IR drop 1.34% on VDD and
1.73% on VSS. The run read the pending file as it stood at its start,
so routing and clocks failed on their rows, removed while it ran; with
the renewed file, whose rows cover only slack and electrical, the
verdict would be SIGNOFF OPEN, but that run was not made. The run
renewed ``runs/signoff.csv``.

The setup miss left is u_trk's 22-level carry chain from held_sum[50]
(QN driving 15 fF at 135 ps) to updated[92] (the last XOR2 driving
17 fF of wire), all LVT, and the u_sinr g_term words behind the cloned
buffers. Neither is within a threshold swap's reach; each needs larger
cells or buffers and therefore another ECO route.

With the renewed pending file, ``signoff run signoff/anemone_pmi.toml
--only routing -j 4`` on the same final database, with its own output
folder, 17 min 36 s:

.. code-block:: text

   PASS  routing      5 of 5 items passed, 1056 s
   SIGNOFF PARTIAL anemone_pmi (not signed off): 1 passed

Views
=====

``make views`` on the second final database, 19 min: every view
built, and the Liberty abstract within 5.0 ps of the routed block's
flat timing at 1,908 of 1,908 figures at SS, TT and FF each (192
figures of scan ports not compared). The same target on the first
final database gave the same counts.

Clean-clone CI
==============

``bash .ci/run`` in a clean clone of commit cbc1192 with an empty HOME,
beside the routing check above: 16 passed, 0 failed, 26 min.

Open
====

- Setup at SS: -28.1 ps (above).
- Slew: 26 pins on the SINR engine gate copies' enable nets, at every
  corner. The ECO repaired them on estimated wires, and the ECO route
  gave them others.
- The ECO route routes every net again (DRT-1231 stops a route that
  keeps wires), so each ECO round costs about 2 h 10 min and moves
  every net's timing; with this run's margins the route still cost
  17 ps of setup and 18 ps of hold against the ECO's own figures, and
  the threshold-swap stage then closed hold.
- The resizer's own threshold swap crashes in this session setup
  (GlobalRouter::addDirtyNet); the stage's own loop stands in.
- A whole sign-off run with the renewed pending file (expected OPEN,
  with slack and electrical) has not been run; of the two checks that
  failed on stale rows, routing was run again alone and passes, clocks
  was not.
