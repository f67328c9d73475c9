.. ----------------------------------------------------------------------
.. r32_detail_route_hub.rst -- detailed route of the current flow, and
.. the clock hub that holds its violations
.. ----------------------------------------------------------------------

===================================================================
r32 Detailed route of the current flow, and the SINR clock hub
===================================================================

The detailed route stage of commit 9a6f86a ran with ``make detail_route
THREADS=14`` on the global route of the r30 trial chain (floorplan with
the stacked SRAMs apart, clock gate groups split into thirds of their
tap column, the balance's routes kept, tree hold repair that keeps
setup; 167,767 cells, no overflow, setup -99.1 ps at SS), alone on the
machine until iteration 7, on the half-pitch gcells and without an
iteration cap. From iteration 7 it ran at the lowest priority beside
the tree and global route trial below. It was stopped unfinished during
iteration 10, 5 h 20 min in, so it wrote no database and no figure of
it comes from a routed database.

Iterations
==========

The router's own lines:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 200285.
   [INFO DRT-0267] cpu time = 10:12:46, elapsed time = 00:46:54, memory = 6340.76 (MB), peak = 40853.22 (MB)
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 21111.
   [INFO DRT-0267] cpu time = 19:23:19, elapsed time = 01:27:47, memory = 6431.12 (MB), peak = 43171.22 (MB)

.. table::

   =========  ===========  ==========  ===================
   Iteration  Violations   Wall time   r28 (violations)
   =========  ===========  ==========  ===================
   0          200,285      46:54       193,130
   1          21,111       1:27:47     17,886
   2          13,453       53:21       10,294
   3          3,839        35:04       2,277
   4          2,326        19:14       1,042
   5          1,743        15:42       773
   6          1,423        13:59       564
   7          1,276        13:47       420
   8          1,152        12:44       371
   9          1,036        15:58       287
   =========  ===========  ==========  ===================

Peak memory was 43.2 GB, in iteration 1. From iteration 3 the count
falls by a sixth to a quarter an iteration, against a quarter to a half
in r28, and at that rate the route would not have ended within the
session.

Where the violations are
========================

The router's report after iteration 5 (1,743 markers) puts 1,583 of
them (91%) in the 40 x 40 um window x 320 to 360 um, y 80 to 120 um,
and 826 in its 20 x 20 um tile at (320, 100), on M2 to M4:

.. image:: r32_drc_iteration5.png

.. code-block:: text

   violation types   Lef58EolKeepOut 605, Short 439, Metal Spacing 431,
                     Lef58SpacingEndOfLine 132, Lef58CutSpacingTable 123
   layers            M3 637, M2 409, M4 408, M5 109, V3 72, V4 49
   most named nets   clknet_0_u_sinr.u_engine.g_phase\[9\].u_gate.gated_clk_5_1_1 (56)
                     clknet_0_clock_gate_tap_5_1 (27)
                     clknet_0_u_sinr.u_engine.g_phase\[1\].u_gate.gated_clk_5_1_1 (24)
                     clknet_0_u_sinr.u_engine.g_phase\[18\].u_gate.gated_clk_6_1_0 (24)

This is the spot of r28 (x 328 to 352 um, y 92 to 106 um), and the
split of large clock gate groups into thirds of their tap column
(commit 505964d) has not relieved it.

Diagnosis
=========

A census of the global route database in that window (a query of every
instance whose origin lies in it):

.. code-block:: text

   SDFHx1_ASAP7_75t_L   1,330 flip-flops
   BUFx16f_ASAP7_75t_L  230 on clock nets (mean fanout 7.6), 2 on signal nets
   BUFx12, BUFx12f, BUFx10, BUFx6f (R)  337 on signal nets
   ICGx1_ASAP7_75t_R    48 (the original or a copy of each of the 24
                        SINR phase gates, and of the engine's own gate),
                        each driving one tree root

The 24 phase gates' registers are intermixed over the same part of the
SINR search. The split gives each gate one copy in each third of the
tap column, but every copy stands at the middle of its registers, so
that in each third the 24 copies meet at one point (x 326 to 339 um in
the middle third, x 342 to 358 um in the east one). Each copy then gets
a tree of its own, an H-tree over the whole third, so that 24
overlapping trees with their root nets (on the double-spacing rule)
start from one spot: 230 BUFx16f tree buffers among 1,330 flip-flops,
one for every 5.8, against one for every 8.4 over the die (3,548
BUFx16f on clock nets for 29,824 flip-flops).

Fix
===

Each group of more than 40 sinks in a tap region is still split into
the thirds of its tap column, and each third is then halved along the
longer side of its sinks' bounding box, at the median, until a copy has
at most 24 sinks (``clock_gate_leaf_sinks`` in the back-end settings).
Every copy then stands among its own registers and drives a small net,
and the shared tree of the tap region reaches the copies instead of 24
trees reaching the registers. The change (trial commit f08d575, which
main does not hold) adds this procedure to ``flow/clock_tree.tcl`` and
calls it on each third's sinks in ``split_clock_gates``, naming each
cluster's copy ``REGION_PART_INDEX``:

.. code-block:: tcl

   proc leaf_clusters {iterms limit} {
       if {[llength $iterms] <= $limit} {
           return [list $iterms]
       }
       set points {}
       foreach iterm $iterms {
           lappend points [list $iterm {*}[inst_centre [$iterm getInst]]]
       }
       set xs [lmap point $points {lindex $point 1}]
       set ys [lmap point $points {lindex $point 2}]
       set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
       set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
       set axis [expr {$dx >= $dy ? 1 : 2}]
       set sorted [lmap point [lsort -real -index $axis $points] {lindex $point 0}]
       set half [expr {[llength $sorted] / 2}]
       return [concat [leaf_clusters [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                      [leaf_clusters [lrange $sorted $half end] $limit]]
   }

Trial to global route
=====================

``make BUILD_DIR=... cts global_route THREADS=4`` from the detailed
placement of the r30 trial chain, with the fix (branch leaf32):

.. code-block:: text

   stage                  r30 trial (bda9109)    r32 trial (leaf copies)
   clock tree
     gate_copies          409                    1,188
     clock buffers        4,322                  6,151   (whole die, every BUF* on a clock net)
     in the hub window    230                    296     (BUFx16f on clock nets)
     gates in the window  48                     87
     hold_buffers         6,953                  8,271
     skew_clk_slow        40.1 ps                43.6 ps
     skew_clk_fast        34.2 ps                30.9 ps
     setup_wns_slow       -21.7 ps               -59.4 ps (TNS -1.541 ns)
     hold_wns_fast        +6.8 ps                +6.2 ps
     run_time             14:19.53               18:39.03
   global route
     overflow             0                      0
     cells                167,767                171,094
     setup_wns_slow       -99.1 ps               -137.7 ps (TNS -12.785 ns)
     hold_wns_fast        -6.0 ps                -4.6 ps
     wire_length_um       1,466,955              1,478,416
     run_time             14:56.95               16:16.35 (beside the detailed route)

The clock buffer counts come from the same instance query on each clock
tree database (buffers whose output net is a clock net).

The fix missed its aim: the window holds more clock buffers, not fewer.
The tree builder gives every listed clock net a root buffer and a tree
of its own, however few its sinks, so that 1,188 small copies bring
1,188 small trees, 1,829 more clock buffers over the die, and more hold
buffers, with worse setup at the tree and at global route. The change
is kept on a trial branch and not merged into the flow.

Next step, not made: copies that drive their registers directly, with a
stronger gate (the kit has ICGx2 to ICGx5 and ICGx8DC) and their nets
left out of the tree builder's list, so that the shared tree of the tap
region reaches the copies and no tree starts below them. A net behind a
gate that the tree builder leaves out must then be checked for clock
pin slew at TT (60 ps).

What is open
============

The detailed route of the current flow has not finished on any
floorplan; the hub above decides its length. The trial's tree has not
been routed in detail.
