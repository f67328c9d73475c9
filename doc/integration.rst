.. ----------------------------------------------------------------------
.. integration.rst -- notes for the modem top
.. ----------------------------------------------------------------------

==================================
Anemone-PMI integration notes
==================================

1 Placement
===========

The block is a 4:1 rectangle placed between the channel estimator on
its north edge and the UCI encoder on its south edge. Its size follows
from the synthesized area at the starting utilization of 53% and is
reported by the floorplan stage (``build/floorplan/report.txt``). The
ports are on these edges.

.. table::

   ====================================  =====  ===========================
   Ports                                 Edge   Layer
   ====================================  =====  ===========================
   est_valid, est_ready, est_sop,        north  M5, above the projection
   est_eop, est_data                            region
   rpt_valid, rpt_ready, rpt_last,       south  M5, below the report
   rpt_data                                     buffers at the east end
   clk, rst_n, reg_clk, reg_rst_n,       west   M4
   reg_*, scan_*
   ====================================  =====  ===========================

2 Clocks and resets
===================

``clk`` is the 860.16 MHz core clock that the block shares with both
neighbours, and its ports on the estimate and report streams are timed
against its mean arrival at the block's registers (465 ps of input
delay and 525 ps of output delay at SS). ``reg_clk`` is a 200 MHz clock
asynchronous to ``clk``, and the register port is timed with 2.5 ns each
way. In scan shift both clock ports carry the 100 MHz scan clock and
``scan_en`` is 1.

Both resets are asynchronous at the pins and must be held for at least
40 ns. The first estimate beat after a core reset can be transferred at
the third ``clk`` edge after ``rst_n`` is first sampled high.

3 Supply
========

The block's supply pins are its M7 straps, VDD and VSS, 0.544 um wide at
a pitch of 10.8 um for each net. The modem top lands M8 straps on them,
VDD and VSS alternating, each net at a pitch of 21.6 um across the
block's height, with a via at every crossing of straps of the same net.
The centre line of the first VDD strap lies 5.4 um above the block's
lower die edge and that of the first VSS strap 16.2 um above it, so the
straps of the two nets are 10.8 um apart. The top keeps this
registration where it places the block.
These crossings are the feed points of the block's static IR analysis,
which holds the drop on each rail within 3% of the supply.

4 Hand-off views
================

The Makefile builds the views that the modem top reads. The stages after
placement (clock tree, routing and the GDS) are not built yet, so the
views listed as not built are still open.

.. table::

   ======================  ==================================  =============
   View                    File                                State
   ======================  ==================================  =============
   netlist                 build/synth/anemone_pmi.v           built
   constraints             constraints/anemone_pmi_func.sdc,   written
                           constraints/anemone_pmi_shift.sdc
   register map            doc/interface.rst, section 5        written
   placed database         build/detail_place/anemone_pmi.odb  built
   GDS, LEF, Liberty,      -                                   not built
   SPEF, pin order
   ======================  ==================================  =============
