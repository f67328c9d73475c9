.. ----------------------------------------------------------------------
.. r23_size_recovery.rst -- revised RTL at LANES = 4, synthesis and placement
.. ----------------------------------------------------------------------

=======================================================
r23 Size recovery: revised RTL, synthesis and placement
=======================================================

This is an RTL change after the freeze of commit 02a88c3. Its reasons
are the size check of r19 (191,681 logic cells against 147,000) and the
routing runs r13, r19 and r21, in which the detailed router at 240,000
placed cells took 65 to 79 minutes for its first iteration, about 100
minutes for each later one, and close to the machine's 48 GB, so that a
route to zero violations and the ECO route did not fit. The revision
follows the Anemone-PMI architecture, section 9, and the review
findings R15 to R19.

Changes
=======

.. table::

   ========  ======================================================================
   Commit    Change
   ========  ======================================================================
   01227c6   LANES = 4 in the package and the Makefile, cases regenerated
   9f98f4d   front unit test and model tests derived from PERIOD and TAIL, at
             LANES = 4 and 8 (with 7f9be60, 85170e4, 2ac6742 and e9844b9)
   fb2f306   projection: the two halves of each pair in consecutive cycles, four
             shared pre-twiddle elements, a second z register set, two power
             sums per lane and a power buffer (R15); twiddle rows selected by a
             registered one-hot phase (R17); later 390750d and d6746fd
   e2833b8   SINR search on five multiply-add units and one load port at a
             24-cycle thread interval, value registers 197 to 158, term
             registers 24 to 12 (with 4bad0bd to 7769f86)
   2c46ee0   reciprocal clamp key without its adder (proved equal by Yosys)
   a83f1ad   u_sinr registers the covariance read data on arrival; the load
             port's rotated-copy index as a localparam; result field bits
             179:156 tied to zero
   ========  ======================================================================

The bench of commit a83f1ad passes 16 of 16 runs with cycle counts
equal to the model's and ``FIGURE report_cycles 13220`` (the
architecture expects about 13,220 back to back, against the limit of
24,000). Coverage passes (3 of 3 items) and mutants pass (2 of 2 items,
survivors 5, 8 and 22) in ``signoff run ... --only
lock,design,bench,mutants,coverage -j 5``. The unit testbenches, the
four-state reset simulation, the property proof and its bad claim, the
model tests and the case check pass as well. Survivor 5 is the
``u_cov.wait_count`` mutant of earlier runs. Survivor 8 (bit 2 of
``~multiple`` stuck at 0 in a multiply-add unit's Booth row) and
survivor 22 (bit 3 of the constant index of ``tag_count[LANE_STAGE]``
inverted, outside the projection's tag pipeline, feeding u_cap's
``lane_pair``) are new and have no better test yet. The projection unit
testbench compares ``lane_pair`` in every cycle, but slang refuses that
edit in the source (a constant index out of range), so it could not be
run against survivor 22.

A line-coverage difference
==========================

With the five-unit search, the first integration passed the bench but
failed the coverage check: in its Verilator build with line coverage,
the registers_free run's first report word differed (``expected
0000000023200991, got 0000000022900d91``) and changed with the
Verilator seed, while the bench build passed the same run. The unit
testbench showed the same in a line-coverage build (subband 0, thread
2), and random initial values changed other words. For a while the
ten-unit search was put back (commit b8ecf95), and the diagnosis went on:

- Signal by signal, the first difference was in the load port's slot
  values of slots 4, 6, 7 and 9, the only ones that read the R45 copies
  (``rotated``), in the first use after reset, while every input was
  equal. With ``--coverage-line`` Verilator puts a coverage counter
  inside the inlined ``rotated_copy`` call, so the select index is no
  longer constant, and the generated C++ computes the word offset from a
  temporary before the range check sets it. A 45-line model of one such
  select shows the same in the coverage build alone. The plain builds
  have no such select and the coverage builds had 40. The select now
  takes its index from a localparam, which Yosys proves equal (11,693 of
  11,693 points; a wrong variant leaves 420 unproven), and the
  coverage builds have none left. The ten-unit search has the same
  select and passed the coverage check by chance.
- The random-start differences were bits 179:156 of the result fields
  (candidates 26 to 29, which do not exist), never driven and written
  into result word 2, now tied to zero, and a unit testbench that judged
  ``emit`` and ``out_write`` while reset was still high.

Synthesis
=========

``make flow-place THREADS=8`` on commit a83f1ad. Cells and flip-flops by
unit, against the revised plan:

.. table::

   ==============================  =========  =========  =========
   Unit                            Cells      Flops      Plan
   ==============================  =========  =========  =========
   u_proj                          50,548     8,010      48,000
   u_sinr                          54,247     12,649     60,000
   u_cap, u_cov                    21,465     5,667      25,000
   u_trk, u_acc                    10,768     1,874      10,000
   u_regs, u_seq, u_ebuf, u_out    5,245      1,669      5,000
   top                             19         8
   Total                           142,292    29,877     148,000
   ==============================  =========  =========  =========

u_proj is 5% over its plan. The elements take 30,357 cells (each shared
element needs a 16-way word select and six or seven twiddle rows), the
power sums and buffer 12,724, the lane half sums 7,413 and the operand
file 4,257 (unit synthesis of the separate blocks). u_sinr is under its
plan: five multiply-add units take about 17,600 cells, the load port
11,457, the value file and its selects 13,573, the reciprocal 4,986 and
the read-once entry store 4,352 plus 544 flip-flops. The sign-off size
check on this netlist (``signoff run ... --only size``) counts 134,043
logic cells against 147,000 and passes; its pending row is removed.
The ten-unit search gave 165,794 cells and 156,150 logic cells.

Placement
=========

.. code-block:: text

   core                         479.5 x 119.9 um
   utilization                  0.5348
   cells                        150371
   scan_flops                   29824
   cell_area                    23341.4 um2
   setup_wns_slow               -38.5 ps
   setup_tns_slow               -3112.8 ps
   hold_wns_fast                -12.4 ps

The floorplan check passes every rule (outline 4.000, start utilization
53.01%) and the scan check passes with 16 chains. The placement meets
the trial-netlist bar of -58 ps. Its worst paths end at the SINR term
registers: from ``u_sinr.u_engine.log_floor_register[9]`` through the
log2 unit's sum to ``g_term[9].word[9]``, the last stretch over two
BUFx10 repeaters. The endpoints of the other eight worst paths are the
bit 9 of the other term registers. TNS is larger than in r16 (-3.11 ns
against -0.125 ns), spread over many endpoints of the search.

.. table::

   ===========================  ===========  ===========  ===========
   Figure                       r16          ten-unit     r23
   ===========================  ===========  ===========  ===========
   Synthesized cells            203,897      165,794      142,292
   Placed cells                 212,842      174,557      150,371
   Core (um)                    537.8x134.5  504.4x126.1  479.5x119.9
   Setup WNS, SS (ps)           -42.3        -101.8       -38.5
   Setup TNS, SS (ns)           -0.125       -1.388       -3.113
   ===========================  ===========  ===========  ===========

The ten-unit column is commit 18b3f5c, whose worst path ran through the
projection's power sum into its power buffer.

.. image:: r23_placement.png

Open
====

Survivors 8 and 22, and everything after placement of this RTL (tree,
routing, ECO and the sign-off run) are open.
