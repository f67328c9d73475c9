.. ----------------------------------------------------------------------
.. r07_ci.rst -- clean-clone CI run of the timing rework
.. ----------------------------------------------------------------------

=========================================
r07 Clean-clone CI run of the rework
=========================================

``.ci/run`` ran on a fresh clone of commit b88c483 with an empty HOME
and an empty build folder. All eleven steps passed in 43 minutes.

.. code-block:: text

   === model-test passed in 28 s
   === cases-check passed in 24 s
   === unit passed in 379 s
   === four-state passed in 39 s
   === four-state-rejects-bad-input passed in 31 s
   === function passed in 481 s
   === flow-place passed in 1326 s
   === floorplan-check-rejects-bad-input passed in 1 s
   === own-checks-reject-bad-input passed in 27 s
   === scan-check-rejects-bad-input passed in 0 s
   === early passed in 240 s
   11 passed, 0 failed

The function step ran the signoff command on the lock, design, bench,
mutants and coverage:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 173 s
   PASS  coverage     3 of 3 items passed, 248 s
   PASS  mutants      2 of 2 items passed, 478 s
   bench_report_cycles 7332, lines_percent 99.75, branches_percent 99.61,
   mutants_percent 90.0 (27 of 30), control_mutants_percent 100.0 (20 of 20)

The lock check reads N/A in a clone outside the project's workspace,
where the locked limits are not beside the checkout. The early run on
the placed database passed the placement, exceptions, constrained and
sdc checks (142,090 timed endpoints).

Placement
=========

The same RTL and flow scripts as r06 gave a different placed result:

.. table::

   ====================  ==========  ==========
   Figure                r06         r07
   ====================  ==========  ==========
   Setup WNS, SS (ps)    -36.7       -96.3
   Setup TNS, SS (ps)    -61.6       -2,971.8
   Failing endpoints     4           10 or more
   Hold WNS, FF (ps)     -12.4       -12.6
   Placed cells          211,382     211,342
   Overflow (placer)     0.0988      0.0987
   ====================  ==========  ==========

The synthesized netlists have the same cell count (201,647) and the
same count of every cell type, and differ from line 116,705 on, starting
with net names in u_seq. A third synthesis of commit b88c483 in another
build folder also differed from r07's netlist at that line, so synthesis
of one commit does not repeat its net numbering, and placement follows
the netlist's order. The cause inside Yosys has not been found. The worst r07 path is in
u_sinr, from a multiply-add's leading-zero register through an AO21x1
that drives six loads at a slew of 273 ps:

.. code-block:: text

   g_fma[5].u_fma.leading_3[1]/QN                       60.87
   _86388_/Y  (AND4x1)   fanout 2  slew  94.23          668.12
   _86397_/Y  (AO21x1)   fanout 6  slew 272.89          807.99
   ...
   u_engine.g_value[170].word[10]/D              slack  -96.25

So placed slack at SS is -36.7 ps in one run and -96.3 ps in the other.
The trial-netlist criterion of -58 ps is met by r06 and missed by r07,
and neither run repairs setup before the clock tree. The clock tree
stage repairs setup after the tree with both corners loaded.

.. image:: r07_placement.png
