.. ----------------------------------------------------------------------
.. r13_detail_route.rst -- first detailed route of the full design
.. ----------------------------------------------------------------------

=========================================
r13 Global and detailed route
=========================================

The chain of r12 (RTL of commit 9b0c9d3) went on through global route
(commit 194a867) and detailed route (the stage of commit b47d23f, then
with the iteration bound of commit 971a93f). The detailed route did not
finish within the session, so no final database, GDS or sign-off run
exists.

Memory of the detailed router
=============================

In r08 the router was killed for lack of memory at 45 GB, a fifth of
the way through its first iteration. Trials on the r08 global route
showed that most of the growth in the first batch of workers was memory
that the C library's allocator kept after the router had freed it, and
that the rest follows the size of the workers. The first two rows give
the router's own figure, the last two the resident size read from /proc:

.. table::

   ===================================  =============  ==============  ================================
   Trial (12 or 11 threads)             At 10%         At 20%          Later
   ===================================  =============  ==============  ================================
   C library allocator, 0.57 um gcells  23.4 GB        40.7 GB         killed (r08)
   4 threads, same                      21.8 GB        -               stopped
   jemalloc, 0.57 um gcells             -              10.3 GB         35 GB at 30%, then 43 GB, rising
   jemalloc, 0.285 um gcells            8 to 15 GB     8 to 29 GB      sawtooth, peaks 33 GB
   ===================================  =============  ==============  ================================

Under jemalloc the router's own figure stays at 20 to 40 GB while the
resident size falls back to about 8 GB at the end of each batch of
workers. Fewer threads changed nothing. The stage now preloads jemalloc (Debian package
libjemalloc2) and gives the router gcells of half the global router's
pitch, on whose edges every guide still ends.

Global route
============

.. code-block:: text

   M2             1607197        733870           45.66%             0 /  0 /  0
   Total          9766028       2637871           27.01%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1927131 um

   cells                        240263
   utilization                  0.5870
   setup_wns_slow               -115.8 ps
   hold_wns_fast                -77.4 ps
   overflow                     0

The worst setup paths end at u_sinr.u_engine.g_term[*].word[8], whose
last gate (AO21x2) drives ten registers through 32 fF with a 210 ps
slew, and whose capture clock arrives 110 ps before the launch clock of
u_sinr.u_engine.log_floor_register[9]. The tree was balanced on
estimated wires, and the branch skew on global-route parasitics is
larger than the 53.2 ps that the tree stage measured.

Detailed route
==============

The first attempt with six iterations was stopped at 70% of its first
iteration, 40 minutes in, because the iterations after it would not
have ended within the session, and the stage was restarted with an end
iteration of 1. Iteration 0 repeated the same counts:

.. code-block:: text

   Completing 10% with 7751 violations.
   Completing 30% with 54544 violations.
   Completing 50% with 93181 violations.
   Completing 70% with 118382 violations.

and ended after 79 minutes:

.. code-block:: text

   Completing 100% with 154128 violations.
   [INFO DRT-0199]   Number of violations = 247226.
   Viol/Layer       M1     V1     M2     V2     M3     V3     M4     V4     M5
   Short          3027   3195  23207   3888   9449    502   4254    389   3049
   Recheck        9503      0  55410      0  23884      0   3389      0    710
   eolKeepOut        0      0  37632      0   9506      0   7462      0   2190
   Metal Spacing  2112      0   5233      0   9380      0   2988      0   1408
   [INFO DRT-0267] cpu time = 14:50:46, elapsed time = 01:19:26, memory = 7077.23 (MB), peak = 46283.99 (MB)
   Total wire length = 1540177 um.
   Total number of vias = 2709760.

The router's end iteration counts from 0, so an end iteration of 1 runs
a second iteration. It reached 10% with 236,625 violations after 9.7
minutes and was stopped there, since it would not have ended within the
session. The resident size stayed under 35 GB in 30-second samples
through iteration 0, with the machine's 48 GB; the router's own peak
figure of 46.3 GB is not resident memory under jemalloc.

Most violations are on M2 and M3. On the 0.57 um gcells the trial had
15,858 violations at 30% of iteration 0 against 54,544 here, so the
smaller workers of the half-pitch gcells probably leave many of them
along their edges. That was not examined further.

Open after this run
===================

- A route that ends. The router now fits in memory, but at 79 minutes
  for iteration 0 and about 100 for iteration 1 the stage needs a
  session of its own, or fewer violations to clean up, which larger
  workers would give if their memory allowed.
- The final, names and GDS stages, the ECO and the whole sign-off run
  wait for a routed database.
- Setup at global route (-115.8 ps) and hold at the estimate inputs
  (-77.4 ps) for the ECO.
