.. ----------------------------------------------------------------------
.. r11_ci.rst -- clean-clone CI run after the netlist pairing changes
.. ----------------------------------------------------------------------

==============================================
r11 Clean-clone CI run after the r10 changes
==============================================

``.ci/run`` ran on a fresh clone of commit 51285b1 with an empty HOME
and an empty build folder, while a detailed route of r08 shared the
machine for its first ten minutes. All eleven steps passed in 44.6
minutes:

.. code-block:: text

   === model-test passed in 38 s
   === cases-check passed in 29 s
   === unit passed in 424 s
   === four-state passed in 45 s
   === four-state-rejects-bad-input passed in 30 s
   === function passed in 415 s
   === flow-place passed in 1476 s
   === floorplan-check-rejects-bad-input passed in 0 s
   === own-checks-reject-bad-input passed in 24 s
   === scan-check-rejects-bad-input passed in 0 s
   === early passed in 193 s
   11 passed, 0 failed

Synthesis gave 201,812 cells and 35,014 flip-flops, and detailed
placement 211,431 cells with 34,961 scan flops. Placed setup slack at SS
is -283.5 ps (TNS -4,236.5 ps), hold -12.2 ps at FF. The worst paths all
start at the core reset synchronizer and reach u_cov's counters through
seven wire buffers, which take 650 ps to cross the die:

.. code-block:: text

   u_core_reset_sync.q/QN                                96.82
   _17_/Y          (INVx4)                              133.65
   wire1421 ... load_slew1415  (7 BUFx12f/BUFx16f)      744.59
   u_cov._13792_/Y (BUFx2)    fanout 6  slew 149.41      841.28
   u_cov._13803_/Y (BUFx2)    fanout 10 slew 236.42     1257.37
   u_cov.slots_used[0]/D                         slack  -283.47

The same path was among the worst of r10's placement, where it stayed
within -55.2 ps. The core reset fans out from one synchronizer across
the whole 537 um outline in one cycle, so its slack follows where the
placer puts the synchronizer. The placed-timing figures of one RTL now
spread from -36.7 to -96.3 ps (r06, r07) and from -55.2 to -283.5 ps
(r10, r11), so the -58 ps criterion is met in two of four runs.

A registered copy of the core reset in each unit would cut this path
into two cycles. It adds a cycle of reset latency, which the interface
notes state, so it is an RTL and specification change that has not
been made.

.. image:: r11_placement.png
