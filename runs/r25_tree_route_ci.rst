.. ----------------------------------------------------------------------
.. r25_tree_route_ci.rst -- tree and global route of the revised RTL, CI
.. ----------------------------------------------------------------------

=====================================================
r25 Tree and global route of the revised RTL, and CI
=====================================================

The clock tree and global route stages of commit 0db989c ran on the
placement of r23 (RTL of commit a83f1ad) with ``make cts global_route
THREADS=8``, beside a clean-clone CI run of the same commit.

Clock tree
==========

.. code-block:: text

   cells                        173916
   hold_buffers                 16847
   clock_delay_cells            799
   gate_copies                  202
   setup_wns_slow               -48.1 ps
   hold_wns_fast                -23.6 ps
   insertion_clk_slow           593.5 ps
   skew_clk_slow                70.9 ps (543.8 to 614.7)
   skew_clk_fast                46.2 ps (348.5 to 394.7)
   skew_reg_clk_slow            10.5 ps (153.3 to 163.8)
   run_time                     19:20.01
   peak_memory                  3.9 GB

The tree stage's own skew over the flip-flops of clk is within 80 ps at
both corners on placement estimates. Hold repair added 16,847 buffers,
about a tenth of the cells and most of the stage's growth from 150,371
to 173,916 cells. The r24 chain of the earlier RTL needed 17,219, so
the count follows the design's structure more than its size; its cause
has not been read yet.

Global route
============

.. code-block:: text

   cells                        176593
   utilization                  0.6014
   setup_wns_slow               -98.0 ps
   setup_tns_slow               -5942.5 ps
   hold_wns_fast                -37.0 ps
   overflow                     0
   wire_length_um               1442329
   branch_spread_before         slow 90.6 ps (563.8 to 654.3), fast 67.4 ps (363.6 to 431.0)
   branch_spread_after          slow 79.6 ps (563.6 to 643.2), fast 59.2 ps (358.8 to 418.0)
   run_time                     16:12.09
   peak_memory                  5.4 GB

The global route has no overflow (R10), so the detailed route may
start. Its worst setup paths end at the SINR term registers
(``u_sinr.u_engine.log_register[10]`` to ``g_term[9].word[9]``, -98.0
ps) and at a multiply-add unit's addend register, as after placement.
The worst hold misses are scan inputs of the projection's operand file
(``u_proj.u_operands.g_word[36].word_inverted[61]/SI``, -37.0 ps), 10
endpoints in all. The balance on the guides narrowed the branch spread
by 11.0 ps at SS and 8.2 ps at FF, less than in r20. Setup is 49.9 ps
worse than after the tree, which the extracted parasitics of a routed
layout must still show.

CI
==

``.ci/run`` on a fresh clone of commit 0db989c, with an empty HOME and
an empty build folder, passed 15 of 15 steps in 22 minutes 59 seconds:

.. code-block:: text

   === function passed in 270 s
   === flow-place passed in 635 s
   === own-checks-reject-bad-input passed in 17 s
   === early passed in 113 s
   15 passed, 0 failed

An earlier clean clone of commit 4c69cf3 (the ten-unit search) passed
15 of 15 in 27 minutes 34 seconds.

Not run
=======

The detailed route, the ECO stage and everything after them.
