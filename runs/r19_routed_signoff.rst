.. ----------------------------------------------------------------------
.. r19_routed_signoff.rst -- routed layout of the current RTL and its
..                           whole sign-off run
.. ----------------------------------------------------------------------

=====================================================
r19 Routed layout of the current RTL and sign-off
=====================================================

The global route of r17 (RTL of commit 02a88c3, placement of r16) went
on through the detailed route, names, fill, the final database and the
GDS in its build folder, with the stage scripts of commit 8ea493c for
the detailed route and of commit 9cb2532 for the later stages, then
through one whole run of the sign-off command in both modes at SS, TT
and FF, and the project's own post-layout checks. This is the first
routed layout and sign-off run of the RTL that is now frozen.

Detailed route
==============

.. code-block:: text

       Completing 100% with 146005 violations.
       elapsed time = 01:04:27, memory = 9681.46 (MB).
   [INFO DRT-0199]   Number of violations = 239534.
   [INFO DRT-0267] cpu time = 12:05:28, elapsed time = 01:04:34, memory = 7235.21 (MB), peak = 46357.50 (MB)
   Total wire length = 1519014 um.

The stage stopped after iteration 0 as it is set to. Its report gave
``drc_violations 66004``, the markers of the router's DRC report, which
holds at most 10,000 of each type; commit eb3fef4 now takes the
router's own count from its log. The SPEF that the stage read back
lost the nodes of 885 clock nets that share their buffers' names
(STA-1652, over 1,000 warnings), so its report's hold of -25.7 ps at FF
is not comparable; the final stage, after the names stage has renamed
them, gave -59.2 ps. Commit d87df12 renames those nets before every
extraction.

The picture shows the routed wire per micron: M1 to M3 in red, M4 and M5
in green, M6 and M7 in blue, SRAM outlines in white. The bright patch
east of the u_cap SRAM, near (390, 100) um, is where sign-off's deck
finds most of its M4 to M6 errors. It was drawn by ``python3
flow/route_map.py build/final/anemone_pmi.def r19_route.png`` (run from
``flow/``):

.. image:: r19_route.png

Final database
==============

.. code-block:: text

   [INFO DPL-0001] Placed 937435 filler instances.
   cells                        1178181     (with fill)
   setup_wns_slow               -145.6 ps
   setup_tns_slow               -1749.0 ps
   hold_wns_fast                -59.2 ps
   hold_tns_fast                -6074.5 ps

The names stage renamed 424 port bits and 885 nets; names, final and
the GDS stream took 10 minutes together.

Sign-off run
============

``signoff run signoff/anemone_pmi.toml -j 10 --record`` on the final
database, the GDS and the synthesized netlist of this chain, in both
modes at SS, TT and FF, took 2 hours 55 minutes, with a global route
(r20) and an ECO trial (r21) beside it part of the time.

.. code-block:: text

   figures: bench_report_cycles=7332 synth_cells=2.0291e+05 die_area_um2=73484 core_area_um2=72318 cell_area_um2=35252 wire_length_um=1.519e+06 power_mw=138.34 period_ns=1.1625 setup_slack_ns=-0.14564 hold_slack_ns=-0.059242 timed_endpoints=1.4256e+05 exceptions=27 excepted_endpoints=548 max_delays_ns=1.1625
   SIGNOFF OPEN anemone_pmi (not signed off): 21 passed; open: size, routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every failing check stood in ``signoff/pending`` (SIGNOFF OPEN). The
record check wrote ``runs/signoff.csv`` and compared nothing.

Passed: lock, structure, design, bench (16 of 16), placement, coverage
(99.916% of lines, 99.903% of branches), equiv, mutants (28 of 30 with
2 proved equivalent, 20 of 20), gatesim (24 of 24), rtl (7 of 7: every
register pairs with the RTL's), power (138.3 mW at TT on the workload
run, 58.5 mW of it in the SRAMs), parasitics, corners, crossings, grid,
IR (1.918% on VDD, 1.568% on VSS), macros, exceptions, constrained,
sdc and goals. Shift-mode hold now equals the functional one (-34.2 ps
at SS); r15 had -448.8 ps there before the shift SDC took the
functional crossing exceptions. The equivalence check notes that 85 of
107,701 compare points rest on 20,000 random cycles, not on a proof.

Open, with the figures now in ``signoff/pending``:

.. table::

   ===========  ==========================================================
   Check        r19
   ===========  ==========================================================
   size         191,681 logic cells against 147,000
   routing      3 of 47 items: 117,746 violations, 25,499 shorts, no open
   drc          3 of 24 rules: 2,462 of classes stock blocks lack
   lvs          9,210 shorts, one joining VDD and VSS
   slack        setup -145.6 ps (SS); hold -34.2, -47.7, -59.2 ps (SS, TT, FF)
   clocks       clock pin slew 162.6 ps at TT at 47 pins (limit 60)
   electrical   slew 1,653 pins over 320 ps at SS; 2 pins over capacitance;
                16 scan outputs with no port buffer
   ===========  ==========================================================

The worst setup path lies inside u_proj element 3, between two gate
copies of different tap regions (record r20 gives the diagnosis); at
TT and FF setup passes (+246.7 and +356.1 ps). The worst hold at TT and
FF is a u_cap slot shift register whose leaf clock net arrives with
163.7 ps of slew and 54.5 ps of wire delay; one leaf net of that slot
has 116 of its wire shapes on M3 and 121 on M2 against 44 on M4 and
M5, below the clock layers. The scan outputs without a buffer were
missed in r15 as well and were not listed then; commit 9f70657 buffers
them in the stitch stage.

Own checks
==========

Run by ``make`` with this chain's build folder and its final files
held as they were (``-o``), as ``make signoff`` runs them:

.. code-block:: text

   floorplan check: every rule passed
   scan check: 0 rules failed
   scan shift: 16 passed, 0 failed
   PASS four-state reset: no unknown control output after any reset
   SS clk     FAIL skew  126.4 ps (limit 80) over 34960 flops, arrival 613.1 to 739.5 ps
   FF clk     FAIL skew  101.9 ps (limit 80) over 34960 flops, arrival 391.9 to 493.8 ps
   TT clk     FAIL skew  108.6 ps (limit 80) over 34960 flops, arrival 473.4 to 582.0 ps
   SS reg_clk PASS skew   11.7 ps (limit 80) over 53 flops
   SS clk     sram offset from the flop mean -120.9 to -62.4 ps over 10 clock pins
   PASS slvt share 0.00% (0 of 232441 cells), limit 25%
   FAIL VDD  350 points in the layout, 300 configured, 50 missing, 0 not on a landing
   PASS VSS  300 points in the layout, 300 configured, 0 missing, 0 not on a landing

The IR feed point check failed as it should: this RTL's larger cell
area gives a die 135.54 um tall (135.27 um in r15), so each VDD strap
has a seventh M8 landing at 135.0 um. The sign-off run above fed VDD at
the 300 configured points; with ideal sources, fewer feed points can
only raise the drop, so its 1.918% stands as an upper figure for the
350. The configuration now holds the layout's 350 VDD points, and the
check passes on this layout; the IR check has not run again with them.

The SRAM clocks lead their input flip-flops by 62 to 121 ps at SS on
this layout, against about 50 ps at the tree (r12).

RTL freeze
==========

No check of this run points at the RTL: the setup miss is clock skew
between tap regions, the hold misses and clock slew come from the tree
and the unfinished route, and the size miss is recorded since r01. RTL
freeze is declared on the RTL of commit 02a88c3 (``rtl/freeze.sha256``,
checked in CI).
