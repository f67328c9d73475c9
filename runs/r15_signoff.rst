.. ----------------------------------------------------------------------
.. r15_signoff.rst -- routed database, GDS and a whole sign-off run
.. ----------------------------------------------------------------------

=================================================
r15 Routed database and whole sign-off run
=================================================

The global route of r13 (RTL of commit 9b0c9d3, placement of r12) went
on through detailed route, names, fill, the final database and the GDS,
with the stage scripts of commit dccbf14 run one by one on that chain.
The RTL of the layout is older than the last RTL change (commit
7641c92, constant registers of the reciprocal and the FMAs), so the
sign-off configuration ran from a tree holding the committed project
with the RTL of 9b0c9d3, which the synthesis stamp of the chain matches
file by file. That tree lies outside the checkout, so the lock check
had no lock to compare with (N/A); the same lock passed in the checkout
in the same hour.

Detailed route
==============

The stage ended after iteration 0, as commit dccbf14 sets it. The
router repeated r13's figures exactly, in 74 minutes on twelve threads:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 247226.
   [INFO DRT-0267] cpu time = 13:39:28, elapsed time = 01:13:34, memory = 7317.14 (MB), peak = 46250.23 (MB)
   drc_violations               67382      (markers in the router's report)
   antenna_violations           0

Its resident size peaked at 45.3 GB, with 0.26 GB of the machine's
memory left, while a placement ran beside it; the kernel killed the
placement (its OOM score had been raised for that), and the router
went on. The picture shows the router's 67,382 markers in bins of
1 um: they cover the whole core in the worker pattern of iteration 0,
with one dense patch near (390, 100) um, where the deck also finds most
of its M4 to M6 errors. The picture was drawn from the router's report
by ``python3 flow/drc_map.py build/final/anemone_pmi.def
build/detail_route/drc.rpt r15_drc_markers.png``.

.. image:: r15_drc_markers.png

The final database, drawn by ``flow/layout_image.py``, shows fill over
the whole core around the ten SRAMs:

.. image:: r15_final.png

Sign-off run
============

``signoff run signoff/anemone_pmi.toml -j 10`` on the final database,
the GDS and the synthesized netlist, in both modes at SS, TT and FF,
took 2 hours 36 minutes, most of it in the routing check. Its verdict
was SIGNOFF FAIL, with ten checks failing only because a pending row no
longer had a miss under it; those passed in substance, and their rows
are removed.

.. code-block:: text

   SIGNOFF FAIL anemone_pmi (not signed off): 10 passed; failed: gatesim, equiv,
   placement, macros, grid, antenna, power, ir, corners, parasitics; open: size, rtl,
   routing, drc, lvs, slack, clocks, electrical, record; not applicable: lock,
   frozen, rebuilt, levels, faults


.. table::

   ============  ========  ================================================================
   Check         Result    Figure
   ============  ========  ================================================================
   lock          N/A       run outside the checkout
   design        pass      14 of 14
   bench         pass      16 of 16
   coverage      pass      3 of 3
   mutants       pass      2 of 2
   gatesim       pass      24 of 24 on the synthesized and the final netlist
   equiv         pass      final netlist equal to the synthesized one (scan_en = 0)
   rtl           open      the same 14 of 35,820 registers as r12 (RTL of 9b0c9d3)
   structure     pass      7 of 7
   size          open      190,656 logic cells against 147,000
   crossings     pass      9 of 9
   placement     pass      4 of 4
   antenna       pass      no violation
   routing       open      3 of 46 items; 124,371 violations in sign-off's own check, 26,854 shorts
   drc           open      3 of 29 rules; 3,237 violations of classes that stock blocks lack, 71,791 of theirs
   lvs           open      8,672 shorts, every other item passes
   parasitics    pass      3 of 3
   corners       pass      11 of 11
   slack         open      setup -112.7 ps at SS, hold -82.8 ps (func) and -448.8 ps (shift)
   electrical    open      1,867 slew misses at SS, one capacitance miss
   grid          pass      7 of 7
   power         pass      4 of 4 (137.5 mW over the workload, 58.5 mW of it in the SRAMs)
   ir            pass      static drop 1.88% on VDD and 1.57% on VSS, fed at 300 points each
   macros        pass      15 of 15
   clocks        open      clock pin slew at TT 94.3 ps against 60 at 44 of 34,961 pins
   sdc           pass      21 of 21
   constrained   pass      19 of 19
   exceptions    pass      3 of 3
   goals         pass      1 of 1
   record        open      runs/signoff.csv has no row yet
   levels        N/A       no hardened block
   faults        N/A       none listed
   frozen        N/A       nothing frozen
   rebuilt       N/A       no committed view listed
   ============  ========  ================================================================

Setup at SS misses at 402 endpoints. The worst paths are those of r14:
the merged load-port select of u_sinr (g_load[0].u_qport.p_1[0])
through five levels of BUFx2 cells into g_load[1].u_qport.row_2, which
commit 02a88c3 removes. Hold misses in the functional mode at the
estimate inputs (est_data into u_ebuf.beat, -82.8 ps at SS, -64.4 ps at
FF), which the tree stage's BUFx2 hold buffers did not cover. In shift
mode the functional crossings between clk and reg_clk were timed as
paths of one phase and missed hold by up to 449 ps; commit 5bcf255 gives
them the functional mode's exceptions.

The flow's own report of the final stage gave setup +153.8 ps at SS on
the same layout. An STA session that read the final SPEF back gave
-112.66 ps on the same endpoint, equal to sign-off, so extraction in a
session with both corners defined had annotated the slow corner
wrongly. The detailed route, ECO and final stages now write the SPEF
and read it back for each corner (commit 8ea493c).

DRC and LVS follow from the unfinished route. Of the deck's 75,028
markers, 71,791 are of classes that stock blocks have as well (the
largest are via enclosures, V4.M5.AUX.2 with 19,642 and V6.M7.AUX.2
with 10,636, and M1 spacing with 8,250); the 3,237 others are metal
spacing and bends on M2 to M7, most of them in the patch near
(390, 100) um. LVS finds 8,672 shorts, as the router's 23,207 M2
shorts lead one to expect.

Own checks
==========

The project's post-layout checks ran on the same final database with
the make targets that ``make signoff`` calls:

.. code-block:: text

   SS clk     FAIL skew   91.2 ps (limit 80) over 34908 flops, arrival 604.5 to 695.7 ps
   FF clk     PASS skew   67.8 ps (limit 80) over 34908 flops, arrival 400.5 to 468.3 ps
   TT clk     PASS skew   71.7 ps (limit 80) over 34908 flops, arrival 476.3 to 548.1 ps
   SS reg_clk PASS skew   10.2 ps (limit 80) over 53 flops
   PASS slvt share 0.00% (0 of 231972 cells), limit 25%
   PASS VDD  300 points in the layout, 300 configured, 0 missing, 0 not on a landing
   PASS VSS  300 points in the layout, 300 configured, 0 missing, 0 not on a landing
   scan shift: 16 passed, 0 failed

The tree had 53.2 ps of clk skew at SS on estimated wires (r12); on
extracted wires it has 91.2 ps, with the SRAM clock pins 90 to 114 ps
ahead of the flip-flop mean at SS and 50 to 68 ps at FF.

Open after this run
===================

- A detailed route that ends clean: iterations after 0 at 100 minutes
  each do not fit a session beside the other stages.
- The ECO stage on a routed database (setup, input hold, slew).
- Sign-off of a layout of the RTL of commit 02a88c3 or later.
