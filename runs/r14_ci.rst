.. ----------------------------------------------------------------------
.. r14_ci.rst -- clean-clone CI run with the reset synchronizer fixed
.. ----------------------------------------------------------------------

=================================================
r14 Clean-clone CI run of commit b1ffd5e
=================================================

``.ci/run`` ran on a fresh clone of commit b1ffd5e (RTL of commit
7641c92, placement stage of commit d702309) with an empty HOME and an
empty build folder. All eleven steps passed in about 42 minutes:

.. code-block:: text

   === model-test passed in 23 s
   === cases-check passed in 20 s
   === unit passed in 341 s
   === four-state passed in 34 s
   === four-state-rejects-bad-input passed in 24 s
   === function passed in 396 s
   === flow-place passed in 1429 s
   === floorplan-check-rejects-bad-input passed in 0 s
   === own-checks-reject-bad-input passed in 25 s
   === scan-check-rejects-bad-input passed in 0 s
   === early passed in 207 s
   11 passed, 0 failed

The bench passed 16 of 16 with report_cycles 7332, coverage and mutants
passed, and the same two mutants of the all draw survive as before the
RTL change (survivors 4 and 25).

Placement
=========

Synthesis gave 201,791 cells (35,014 flip-flops) and detailed placement
211,405 cells at 53.49% utilization. Placed setup slack at SS is
-59.8 ps (TNS -442.3 ps), hold -12.5 ps at FF, so this placement misses
the -58 ps bar by 1.8 ps, where r12 met it at -1.3 ps. No reset path is
among the worst. The worst paths end in u_sinr's load port 1, where the
select register g_load[0].u_qport.p_1[0] drives a synthesis buffer tree
of fanout 10 at each of five levels, with slews up to 195 ps:

.. code-block:: text

   u_sinr.u_engine.g_load[0].u_qport.p_1[0]$_DFF_P_/QN   fanout 4   slew 173   121.54
   u_sinr._98877_/Y (INVx1)                               fanout 6   slew 155   264.06
   u_sinr._98878_/Y (NAND2x1)                             fanout 10  slew 195   405.73
   u_sinr._98970_ ... _102186_ (4 x BUFx2)                fanout 10            750.73
   u_sinr.u_engine.g_load[1].u_qport.row_2[407]/D                     slack  -59.85

The placement stage repairs slew and capacitance only, so this tree of
weak cells stays as synthesis built it. A copy of the select register
for each group of rows, or setup repair in the placement stage, would
cut it; neither is made yet.

.. image:: r14_placement.png
