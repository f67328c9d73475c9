.. ----------------------------------------------------------------------
.. r30_eco_signoff.rst -- ECO route diagnosis, first sign-off run of the
.. revised RTL, and a trial chain with the SRAM gap and gate split
.. ----------------------------------------------------------------------

==========================================================
r30 ECO route, sign-off of the revised RTL, trial chain
==========================================================

Four parts, all on the RTL of commit a83f1ad:

1. why the ECO route of r28 began with 794,954 violations, the fix
   (commit c2e4492), and two ECO routes after it;
2. names, fill, GDS and views built from the detailed route database
   of r28 without its ECO, and the whole ``signoff run`` on them;
3. the own post-layout checks on that final database, with a fault in
   the clock skew script that they exposed (commit df5ead9);
4. a trial chain from the floorplan with the stacked SRAMs two halos
   apart and large clock gate groups split (commit 505964d), to global
   route.

1. ECO route
============

Cause
-----

The ECO stage extracted the routed parasitics in its own session before
its repair. A count of the wire entries of every net (``dbWire count``)
in the two databases:

.. code-block:: text

   detailed route database (r28)   9,168,431 entries
   ECO database of r28             1,694,266 entries; all 166,534 nets that
                                   kept a wire differ in entries and length

Extraction rewrote every routed wire, and the ECO database kept the
rewritten ones, so the ECO route found most of the layout in violation.
The ECO stage now reads the detailed route stage's SPEF for each corner
(after the same unique net names) and extracts nothing. Its rerun
(``make eco THREADS=8``) gave the same repair as r28 (setup -82.2 to
-1.8 ps, hold -32.9 to +5.0 ps in its own timing, 941 cells new or
changed, 4 min 51 s, 6.1 GB), and its database holds 9,034,612 wire
entries, equal net by net on all 166,534 nets that kept their wires.

ECO route with every guide
--------------------------

``make eco_route THREADS=10`` on that database:

.. code-block:: text

   [INFO DRT-0157] Number of guides:     1640724
   [INFO DRT-0184] Done with 869141 vertical wires in 34 frboxes and 634345 horizontal wires in 9 frboxes.
       Completing 10% with 1029 violations.
       elapsed time = 00:05:51, memory = 22615.07 (MB).
       Completing 30% with 8616 violations.
       Completing 40% with 10441 violations.
       elapsed time = 00:29:06, memory = 11449.07 (MB).
   [ERROR DRT-1231] Pin u_sinr.u_engine.g_value\[133\].word\[10\]$_DFF_P_/D does not have access point
   run_time 41:19.36, peak_memory 41.8 GB

The router kept the wires this time (1,029 violations at a tenth of
iteration 0, against 794,954 in r28), but its track assignment ran on
all nets, its first iteration crosses the whole die as a fresh route's
does, and it stopped on a pin without an access point. No cell within
3 um in x and 1 um in y of that flip-flop is new or moved (the 88
cells there are equal in both databases). The stage now destroys the
wires of such a pin's net, routes it globally and starts over, at most
four times (commit b879937); that path has not run.

ECO route with guides only on the stripped nets
-----------------------------------------------

A trial of ``flow/eco_route.tcl`` that cleared the guides of the
167,394 nets that kept their wires, leaving 1,846 nets to route, on 6
threads beside the sign-off run of part 2:

.. code-block:: text

   eco route: 167394 nets keep their wires, 1846 nets to route
   [INFO DRT-0157] Number of guides:     23607
   [INFO DRT-0184] Done with 10581 vertical wires in 34 frboxes and 8354 horizontal wires in 9 frboxes.
       Completing 10% with 1263 violations.
       elapsed time = 00:09:44, memory = 20811.72 (MB).
   Out of memory: Killed process 6744 (openroad.bin) ... anon-rss:32910108kB ... oom_score_adj:1000
   run_time 29:39.54, peak_memory 38.6 GB

Track assignment shrank to the stripped nets, but the first iteration
still took about 10 minutes per tenth of the die and its memory rose
as before, so the ECO route costs a whole-die routing pass and about
40 GB however few nets changed. That trial is not kept in the flow.
An ECO route of this design needs the machine to itself for about two
hours; none has finished.

2. Final database and sign-off run
==================================

Names, fill, netlists, SPEF and GDS were built (``make ... final/
anemone_pmi.gds THREADS=8`` in a build folder of its own) from the
detailed route database of r28, in place of the ECO route's: the
names stage renamed 424 port bits and 860 nets (4 s), the final stage
took 4 min 52 s (7.7 GB) with setup -82.2 ps and hold -32.9 ps on its
own extraction, 888,101 cells with fill.

``make signoff-run SIGNOFF_CORES=6`` on commit 7b53c27 (configuration
and pending rows of that commit), 87 minutes:

.. code-block:: text

   figures: bench_report_cycles=13220 synth_cells=1.4216e+05 die_area_um2=58525 core_area_um2=57485 cell_area_um2=26967 wire_length_um=1.1464e+06 power_mw=111.77 period_ns=1.1625 setup_slack_ns=-0.082234 hold_slack_ns=-0.033202 timed_endpoints=1.2188e+05 exceptions=27 excepted_endpoints=548 max_delays_ns=1.1625
   SIGNOFF FAIL anemone_pmi (not signed off): 21 passed; failed: ir, drc, lvs, record; open: routing, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

.. table::

   ==========  =================================================================
   Check       r30
   ==========  =================================================================
   size        2 of 2 items pass
   lvs         every layout item passes; failed only on its pending row, under
               which nothing failed (row removed)
   drc         every judged rule passes on 128 of the die's 637 windows; failed
               only on its pending row (row removed); 61,525 markers lie in 16
               rules that stock blocks break too
   ir          stopped: the configuration held the feed points of the
               superseded layout, the first at (4.864, 135.0) above the revised
               die; with the 270 VDD and 225 VSS points of this layout (commit
               1537322, ``--only ir``): 1.571% on VDD, 1.730% on VSS, limit 3%
   routing     4 of 5 items; 3 M4 spacing violations at the three abutted
               SRAM pairs, as the router counted
   slack       setup -82.2 ps at SS (84 endpoints, TNS -2.146 ns); hold -18.3,
               -26.1, -33.2 ps at SS, TT, FF (352 endpoints at FF), equal in
               shift mode
   clocks      14 of 16 items; clock pin slew 61.4 ps at TT at 4 of 29,824 pins
               (limit 60)
   electrical  1 of 13 items; slew over 320 ps at 1,107 pins at SS (worst
               582.8 ps), 42 at TT, 6 at FF; one hold buffer at 23.35 fF
               against 23.04
   record      the figures moved with the revised RTL against the r19 record
               (runs/signoff.csv): renewed by the run below
   power       111.8 mW at TT on the workload run (SRAMs from their typical
               Liberty, an estimate)
   ==========  =================================================================

The same run again with ``--record`` (``signoff run ... -j 8 --record``
on commit a5aae1e, with the layout's feed points and the pending rows
of that commit, 94 minutes), which renewed ``runs/signoff.csv`` with
these figures:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 459 s
   PASS  drc          3 of 3 items passed, 1217 s
   PASS  ir           2 of 2 items passed, 4432 s
   OPEN  routing      4 of 5 items passed, 5629 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN anemone_pmi (not signed off): 24 passed; open: routing, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every failing check of that run stands in ``signoff/pending``.

Passed as well: lock, structure, design, equiv, placement, bench (16 of
16), coverage, gatesim (24 of 24), grid, rtl, crossings, mutants,
parasitics, corners, constrained, exceptions, sdc, macros and goals.

The worst setup path runs from u_trk.shift[1], a bare SDFHx1 output at
357 ps of slew into 27.6 fF (fanout 7), to u_trk.held_sum[134]; it is
launched 93 ps after its capture, through two delay cells of the
balance at the register tap of column 1. The ECO's repair, which would
mend that slew and the hold misses, is not in this layout.

3. Own checks and views
=======================

On the final database of part 2 (``make ... -o`` each built file):

.. code-block:: text

   PASS check-floorplan
   PASS scan-shift          scan shift: 16 passed, 0 failed
   PASS four-state          no unknown control output after any reset
   FAIL clock-skew          SS clk FAIL skew 93.4 ps (limit 80) over 29771 flops, arrival 532.1 to 625.5 ps
                            TT clk PASS 75.5 ps, FF clk PASS 74.2 ps; reg_clk 12.3, 5.9, 5.2 ps
                            SRAM clock pins 77.0 to 51.1 ps ahead of the flop mean at SS
   PASS slvt-share          0.00% (0 of 169667 cells)
   PASS ir-sources-check    270 VDD and 225 VSS points match the layout

The 65.8 ps that r28 gave on the detailed route database came from a
read of its SPEF in which the clock nets were not found: that database
keeps the clock nets' first names, while its SPEF was written after the
unique names of flow/parasitics.tcl, and the log holds 1,001 STA-1650
warnings (``net clock_trunk_3_net not found``, the message limit). The
script gave a PASS all the same. It now counts those lines and fails on
any (commit df5ead9), and ``make clock-skew-bad`` sees it fail on a
SPEF that names a net its test netlist lacks. The r28 figure is void;
the skew of this layout is 93.4 ps at SS.

``make views THREADS=4`` built every hand-off view of this layout: the
Liberty abstract agrees with the flat timing within 5.0 ps at 1,908 of
1,908 figures at each of SS, TT and FF (192 figures of scan ports are
not compared).

4. Trial chain: SRAM gap and gate split
=======================================

Commit 505964d, run from the floorplan (``make global_route
THREADS=4``, synthesis of the same RTL taken over from the r27 build):

- floorplan: stacked SRAMs two halos (4.32 um, 90 M4 pitches) apart;
  check-floorplan passes on its placement;
- tree stage: a clock gate whose sinks in one tap region number more
  than 40 gets a copy in each third of the tap column (the stitch
  stage's scan windows).

.. table::

   ======================  ==================  ==================
   Figure                  r27 (before)        r30 trial
   ======================  ==================  ==================
   detail place setup      -39.8 ps            -41.5 ps
   scan group hops         4,504               4,667
   gate copies             202                 409
   tree clk skew SS / FF   70.8 / 46.2 ps      40.1 / 34.2 ps
   tree hold buffers       6,417               6,953
   tree setup              -48.4 ps            -92.3 ps
   tree run time           40:34               14:34
   global route overflow   0                   0
   global route setup      -94.3 ps            -210.9 ps
   global route hold (FF)  -10.4 ps            -66.4 ps, TNS -12.11 ns
   cells after GR          166,142             167,692
   ======================  ==================  ==================

The worst setup endpoint of the trial (u_sinr g_fma[0] exponent_2[0])
carries a 126 ps HB4xp67 hold buffer from the tree stage; the next ones
are near r27's at about -105 ps. The hold misses at global route run
between the west and east halves of the tree. At FF the trunk buffer
clock_trunk_7 reads 134.5 ps, input wire included, and its net from
clock_trunk_3 has 159 guides, 49 of them on M2 and M3 below the clock
layers, where r27's had 30, six on M2 and M3 at its three pins: the
stage's second global route, which runs from scratch after the
clock balance, took it north to y = 85 um, east on M4 and back south
through M2 and M3 near (314 to 358, 39) um. The balance had measured
the first route. Whether the larger number of gated clock nets made
that detour likelier is not measured.

A first fix, the balance's edits between an incremental start and end
around the whole balance, crashed in the router's incremental end
(signal 11 in GlobalRouter::endIncremental), since the balance already
routes each pass incrementally. A second, the balance run again on the
second route, took hold at FF to -24.4 ps (TNS -0.95 ns) with 2,370
delay cells and the clk insertion to 670 to 731 ps at SS, and setup to
-220.0 ps; it is not kept.

The fix kept (commit 87a4eac) drops the second route from scratch: the
clock balance's own incremental routes stand, with the router's
congestion allowance turned off for them (``grt::set_allow_congestion
0``), so that an overflow there would stop the stage, and the overflow
figure is the first route's. On the same tree (``make global_route
THREADS=4``, 15 min 3 s, 5.4 GB):

.. code-block:: text

   setup_wns_slow               -163.4 ps
   setup_tns_slow               -10350.2 ps
   hold_wns_fast                -6.6 ps
   hold_tns_fast                -29.0 ps
   overflow                     0
   wire_length_um               1470017
   clock_delay_cells            1232
   branch_spread_after          slow 33.6 ps (614.8 to 648.5), fast 36.1 ps (389.1 to 425.2)

Hold at FF is better than r27's (-10.4 ps). The worst setup endpoint is
still the one behind the tree's hold buffer (-163.4 ps); the next are
u_sinr floor_converted_2[1] at -116.0 ps and the term registers near
-110 ps, against about -94 to -105 ps in r27, and TNS is -10.35 ns
against -5.66. Setup is left to the ECO on the routed parasitics, as
before. This global route has not been routed in detail: its detailed
route (5 h in r28) and the ECO route after it do not fit in the time
left to this run, and cannot share the machine's memory with the
sign-off run.

.. image:: r30_trial_placement.png
   :alt: Placement of the r30 trial chain, SRAMs in blue with the gap in each stacked pair

Tree hold repair that keeps setup
---------------------------------

The tree stage's hold repair ran with ``-allow_setup_violations``, and
the worst setup endpoint of the trial, at the tree and at global route,
was the one behind its 126 ps hold buffer. Without that option (commit
bda9109), from the same detailed placement, ``make global_route
THREADS=4``:

.. table::

   ======================  ================  ================
   Figure                  87a4eac           bda9109
   ======================  ================  ================
   tree hold buffers       6,953             6,953
   tree setup / hold       -92.3 / +6.8 ps   -21.7 / +6.8 ps
   tree setup TNS          -1.001 ns         -0.909 ns
   global route setup      -163.4 ps         -99.1 ps
   global route TNS        -10.350 ns        -8.384 ns
   global route hold (FF)  -6.6 ps           -6.0 ps
   overflow                0                 0
   wire                    1.470 m           1.467 m
   delay cells             1,232             1,307
   ======================  ================  ================

The worst endpoints are now u_sinr term registers (g_term[1].word[8]
at -99.1 ps), as in r27 (-94.3 ps), with TNS -8.38 ns against -5.66.
This global route, in the build folder of the trial, is the starting
point of the next detailed route; none has run on it.

5. Clean-clone CI
=================

``bash .ci/run`` in a clean clone with an empty HOME. On commit
da57015 it failed its cases-check step in 16 s (``Only in tests/cases:
clock_skew_bad_spef``: the new bad input of the clock skew check did
not match the check's ``*_bad`` pattern), and was stopped. With the
case renamed (commit abfddbb) it passed, beside the recorded sign-off
run of part 2:

.. code-block:: text

   === flow-place passed in 632 s
   === own-checks-reject-bad-input passed in 33 s
   === early passed in 109 s
   16 passed, 0 failed

in 24 minutes. Its flow-place step ran the current floorplan, the SRAM
gap included, through detailed placement with the floorplan check. A
second clean-clone run on commit 9fe78be, after the tree stage's hold
repair change, passed 16 of 16 in 25 minutes alone (flow-place 617 s,
early 111 s). Later commits change README and records only.
