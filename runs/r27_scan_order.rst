.. ----------------------------------------------------------------------
.. r27_scan_order.rst -- hold buffers traced to the scan order
.. ----------------------------------------------------------------------

==============================================
r27 Hold buffers of the tree stage, scan order
==============================================

The tree stage of r25 added 16,847 hold buffers (HB4xp67_ASAP7_75t_R),
a tenth of the cells. Their loads were read on the tree database of r25
(commit 0db989c), and a changed chain order was run from the placement
of r23 through the global route, at THREADS=4, in a build folder of its
own beside the detailed route of r28.

Diagnosis
=========

Of the loads of the hold buffers, 15,838 are scan inputs (SI), 727 D
pins and 681 other logic inputs. Each chain hop was classed by the
clock branches of its two flops on the tree database:

.. table::

   =============================  =======  =========  ==========
   Hop                            Hops     Buffered   Share
   =============================  =======  =========  ==========
   same leaf buffer               9,639    1          0.0%
   same clock gate copy           3,092    345        11.2%
   different clock gate copies    17,077   15,477     90.6%
   =============================  =======  =========  ==========

The stitch stage snaked each band in 2 um columns by location alone, so
that 16,887 of 29,808 hops joined flops of different clock nets. Each
such hop meets the skew between two gated branches at hold. One path at
FF before hold repair:

.. code-block:: text

   u_cap.g_register[5].u_slot.stage[251]/CLK     324.88 (launch)
   u_cap.g_register[10].u_slot.stage[251]/CLK    377.77 (capture)
   clock reconvergence pessimism                 -33.45
   slack (VIOLATED)                               -3.37

Sampled on every tenth scan input before repair, slack at FF lay
mostly between -20 and +20 ps, below the tree stage's 10 ps hold margin.

Fix
===

The chain order (``flow/stitch.tcl``) keeps the flops of one clock net
together within windows of a third of a clock tap column (24 windows
over the core, 20.0 um). In each window the next group is the one with
an end nearest the chain's last flop, and each group runs in columns as
before. The out-and-back trips of each band and the chain lengths are
unchanged. Grouping over a whole trip (no windows) was tried first and
left 1,914 hops between clock nets, for 131.8 mm of scan wire, three
times the snake's. Windows of 6 to 60 um were compared on the placed
flop positions by a short script (not committed) before the stage was
run with 20 um.

Results
=======

Both chains start from the same placement (RTL of a83f1ad). The trial
ran the stage scripts of commit db686ea, whose stitch script differed
from the committed one in a comment only.

.. table::

   ===========================  ============  ============
   Figure                       r25           r27
   ===========================  ============  ============
   hops between clock nets      16,887        4,504
   scan wire                    43.7 mm       77.6 mm
   hold buffers (tree stage)    16,847        6,417
   cells after the tree         173,916       163,486
   hold after the tree (FF)     -23.6 ps      +6.3 ps
   setup after the tree (SS)    -48.1 ps      -48.4 ps
   cells after global route     176,593       166,142
   utilization                  0.6014        0.5828
   overflow                     0             0
   wire length                  1,442,329 um  1,458,106 um
   setup at global route (SS)   -98.0 ps      -94.3 ps
   setup TNS                    -5.943 ns     -5.661 ns
   hold at global route (FF)    -37.0 ps      -10.4 ps
   hold TNS                     -4.893 ns     -0.083 ns
   ===========================  ============  ============

The tree's skew is unchanged (70.8 ps at SS, 46.2 ps at FF on
estimates). The worst setup paths still end at the SINR term registers
(``u_sinr.u_engine.g_term[9].word[6]``, -94.3 ps). The worst hold
misses at global route are scan inputs of the SINR value registers
(-10.4 ps) and a D pin of the tracking unit's grid write data.

The stitch, tree and global route stages were run a second time on the
committed script, in the same build folder, and gave the same chains,
reports and a global route database equal byte for byte.

Not run
=======

The detailed route of this chain was started on ten threads beside the
end of r28 and stopped at 90% of its first iteration, after 55 minutes,
with 116,855 violations (112,743 at the same point in r28) and a peak
of 40.9 GB. The remaining 6,417 hold buffers were not classed by load.
