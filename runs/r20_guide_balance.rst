.. ----------------------------------------------------------------------
.. r20_guide_balance.rst -- clock balance on the global router's guides
.. ----------------------------------------------------------------------

=====================================================
r20 Clock balance on the global router's guides
=====================================================

The global route stage of commit 8fec31a ran on the clock tree of r17
(RTL of commit 02a88c3), in a build folder of its own, on twelve
threads, beside the sign-off run of r19. It took 24 minutes.

Diagnosis
=========

On the routed layout of r19, the worst setup path runs inside one
projection element, from ``s3_x_im[0]`` under the gate copy of tap
region 0_1 to ``g_twiddle.s4_sum_re[0]`` under the copy of region 1_1.
The late launch clock reaches its flip-flop at 663.6 ps and the early
capture clock at 533.3 ps. The tree stage had put 105.8 ps of delay
cells ahead of the first branch (an HB1xp67 ahead of its tap and a BUFx2
ahead of its gate) and 44.8 ps ahead of the second, so on placement
estimates it had found the first branch the faster one; on the routed
wires, without those cells, the first branch is the slower one (557.8
ps late against 488.5 ps early). The launch and capture branches of
the same element differed by 145 ps at the global route of r17.

Fix
===

The global route stage now balances the built tree once more, with
the parasitics of the router's guides: the tree stage's balance
(``balance_clock_tree``) measures the delay cells in place, may move the
SRAM joins from its first pass on, keeps the chains ahead of the gate
taps unless one makes a gate late, and makes each pass's edits between
``global_route -start_incremental`` and ``-end_incremental``. The design
is then routed again from the start, since the overflow is read from
the router's summary.

.. code-block:: text

   clock balance pass 0: 281 branch chains and 4 SRAM clocks changed, slow 87.8 ps (658.7 to 746.5), fast 81.6 ps (415.2 to 496.8)
   clock balance pass 1: 226 branch chains and 4 SRAM clocks changed, slow 77.0 ps (687.3 to 764.4), fast 73.7 ps (437.7 to 511.3)
   clock balance pass 2: 46 branch chains and 6 SRAM clocks changed, slow 76.7 ps (687.7 to 764.3), fast 73.7 ps (437.7 to 511.3)
   clock balance pass 3: 10 branch chains and 0 SRAM clocks changed, slow 64.2 ps (687.7 to 751.9), fast 66.6 ps (437.7 to 504.2)
   clock balance pass 4: 1 branch chains and 0 SRAM clocks changed, slow 64.2 ps (687.7 to 751.9), fast 66.6 ps (437.7 to 504.2)

Result
======

.. table::

   ============================  ==============  ==============
   Figure at global route        r17             r20
   ============================  ==============  ==============
   Branch spread at SS           107.0 ps        64.2 ps
   Branch spread at FF           86.8 ps         66.6 ps
   Setup WNS at SS               -163.9 ps       -148.3 ps
   Setup TNS at SS               -4.292 ns       -4.753 ns
   Hold WNS at FF                -55.4 ps        -48.4 ps
   Hold TNS at FF                -5.727 ns       -12.017 ns
   Overflow                      0               0
   Wire                          1.912 m         1.912 m
   Clock delay cells             -               868
   ============================  ==============  ==============

The spread is that of the register clock pins below the balanced
points, on the guides' parasitics; the r17 column of it was measured by
the same run before its balance. The worst setup path is still inside
element 3 (``s3_x_re[1]`` to ``g_twiddle.s4_low_im``), now with 106 ps
between launch and capture arrivals, of which the 5% derate on each
side and the reconvergence credit leave 61.7 ps; the rest of the miss is
the data path, an INVx1 driving eight loads at 274 ps of slew and an
AND3x1 after it, which the stage does not repair (the ECO stage does).
The balance raised the low end of the arrivals by 25 ps, and the hold
misses moved to the estimate buffer's inputs (``u_ebuf.beat``), which
doubled the hold TNS.

Open
====

- This global route has not been routed in detail; the routed skew of
  the change is not known.
