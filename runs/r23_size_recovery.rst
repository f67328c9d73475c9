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
   2c46ee0   reciprocal clamp key without its adder (proved equal by Yosys)
   18b3f5c   u_sinr registers the covariance read data on arrival
   ========  ======================================================================

The bench of commit 18b3f5c passes 16 of 16 runs with cycle counts
equal to the model's and ``FIGURE report_cycles 13220`` (the
architecture expects about 13,220 back to back, against the limit of
24,000). Coverage is 3 of 3 items, and mutants 2 of 2 items, with
survivors 4, 22 and 25 (``signoff run ... --only
lock,design,bench,mutants,coverage -j 5``). Survivors 4 and 25 are the
ones of r19. Survivor 22 is new: bit 3 of the constant index of
``tag_count[LANE_STAGE]`` inverted, which reads outside the tag pipeline
and gives ``lane_pair`` to u_cap. The projection unit testbench compares
``lane_pair`` in every cycle, but slang refuses the same edit in the
source (a constant index out of range), so it could not be run on that
testbench. No better test is written yet.

The five-unit SINR search
=========================

A search with five multiply-add units and one load port (architecture
section 9) was built and passed its own unit testbench, which checks
every capacity, wideband sum and result word against the model, and the
bench (16 of 16). Its first synthesis gave u_sinr 54,242 cells and the
design 142,044, and its placement -81.7 ps at SS (worst path the
reciprocal's clamp, which commit 2c46ee0 now shortens). It is not in
the design. In the coverage check's build (Verilator with line
coverage, otherwise the flags of the bench build), the registers_free
run's first report word differs (``expected 0000000023200991, got
0000000022900d91``) and changes with the Verilator seed, while the bench
build passes the same run with all-zero, all-one and random initial
values. At unit level the same difference shows in the coverage build
(subband 0, thread 2), and random initial values change other
capacities; Icarus passes. A probe traced the first difference to the
combinational slot rows of the load port while every register feeding
them was equal. The ten-unit search of commit 01227c6 shows the same
kind of difference at unit level (result word 1 of subband 0 in the
coverage build), so the effect is not new, but only the five-unit
search shows it in a bench run. The cause is not found, and the
ten-unit search is kept.

Synthesis
=========

``make flow-place THREADS=8`` on commit 18b3f5c. Cells and flip-flops by
unit, against the revised plan:

.. table::

   ==============================  =========  =========  =========
   Unit                            Cells      Flops      Plan
   ==============================  =========  =========  =========
   u_proj                          50,415     8,010      48,000
   u_sinr                          77,878     15,761     60,000
   u_cap, u_cov                    21,384     5,667      25,000
   u_trk, u_acc                    10,768     1,874      10,000
   u_regs, u_seq, u_ebuf, u_out    5,245      1,669      5,000
   top                             19         8
   Total                           165,794    32,989     148,000
   ==============================  =========  =========  =========

u_proj is 5% over its plan. The elements take 30,357 cells (each shared
element needs a 16-way word select and six or seven twiddle rows), the
power sums and buffer 12,724, the lane half sums 7,413 and the operand
file 4,257 (unit synthesis of the separate blocks). u_sinr is over its
plan because the five-unit search is not in. The sign-off size check
on this netlist counts 156,150 logic cells against 147,000
(``signoff run ... --only size``), so size stays open; with the
five-unit search the same count would be about 133,000 (estimate from
the cell difference of the two syntheses).

Placement
=========

.. code-block:: text

   core                         504.4 x 126.1 um
   utilization                  0.5345
   cells                        174557
   scan_flops                   32936
   cell_area                    26588.5 um2
   setup_wns_slow               -101.8 ps
   setup_tns_slow               -1387.7 ps
   hold_wns_fast                -12.4 ps

The floorplan check passes every rule (outline 4.000, start utilization
53.00%), and the scan check passes with 16 chains. The placement misses
the trial-netlist bar of -58 ps. Its worst path runs from
``u_proj.u_power.keep_prior[4]`` through the power sum to the power
buffer (``u_proj.u_power.stored[254]``), with an XOR2 driving 29.8 fF
and 185 ps of slew into the buffer's input mux (157 ps in that last
cell). The placement before commit 18b3f5c gave -85.8 ps with the
covariance read path worst, so the worst path moves between units from
one RTL change to the next, and no unit-wide fix has been tried yet.

.. table::

   ===========================  ===========  ===========  ===========
   Figure                       r16          five-unit    r23
   ===========================  ===========  ===========  ===========
   Synthesized cells            203,897      142,044      165,794
   Placed cells                 212,842      150,102      174,557
   Core (um)                    537.8x134.5  478.4x119.6  504.4x126.1
   Setup WNS, SS (ps)           -42.3        -81.7        -101.8
   Setup TNS, SS (ns)           -0.125       -1.449       -1.388
   ===========================  ===========  ===========  ===========

.. image:: r23_placement.png

Open
====

The five-unit search, the size check, the placed slack bar, survivor
22, and everything after placement of this RTL (tree, routing and the
sign-off run) are open.
