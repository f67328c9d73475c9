.. ----------------------------------------------------------------------
.. integration.rst -- notes for the modem top
.. ----------------------------------------------------------------------

==================================
Anemone-PMI integration notes
==================================

1 Design
========

Anemone-PMI is one flat hard block, ``anemone_pmi``, in the ASAP7 kit,
with ten SRAM macros. It sits between the channel estimator on its north
edge and the UCI encoder on its south edge, and it shares the 860.16 MHz
core clock with both. The modem top receives the views of section 2
and places, connects, powers and times the block from them.

Every figure in these notes comes from run r39, the final database of
the RTL of commit 23b58f3 built with the ECO stage of commit c3fd0bd,
from the own checks and the whole sign-off run of that database, or
from the views that ``make views`` built from it. Section 12 gives what
is open.

The views of run r42 (flow of commit 398537b, same RTL) differ from
r39's: each of ``est_ready``, ``reg_ack``, ``rpt_last`` and
``rpt_valid`` has a buffer of its own at the port, the abstract check
passes 1,908 of 1,908 figures at SS, TT and FF (worst -2.92 ps), and
the whole sign-off run of that database passes. The figures of these
notes were not renewed from r42, so the r39 abstract misses of section
12 describe r39's views only.

2 Hand-off views
================

``make views`` builds the views from the final database into
``build/views``, and it runs in ``make signoff`` after the sign-off run.
A view that can't be built, or an abstract that disagrees with the flat
timing of the layout (section 11), fails it. The folder holds the
following files.

.. table::

   ============================  ==============================================================
   File                          Content
   ============================  ==============================================================
   anemone_pmi.gds               layout with fill, streamed with the platform's layer map, in
                                 which the SRAMs are empty cells (section 12)
   anemone_pmi.lef               abstract: pins, M7 supply pins, obstructions
   anemone_pmi_pins.txt          pin order: pin, direction, edge, layer, centre in um
   anemone_pmi_CORNER_max.lib    Liberty abstract of the functional mode for setup, at slow
                                 (SS), typical (TT) and fast (FF)
   anemone_pmi_CORNER_min.lib    the same with the earliest clock-to-output, for hold
   anemone_pmi.v                 netlist without fill and tap cells
   anemone_pmi_physical.v        netlist with every cell and its supply pins
   anemone_pmi_CORNER.spef       parasitics of the routed layout
   anemone_pmi_func.sdc,         constraints of each mode, with each reference pin by name
   anemone_pmi_shift.sdc
   anemone_pmi_registers.txt     register map, from the interface document, checked against
                                 the RTL
   anemone_pmi_scan_chains.txt   scan chains in shift order, traced through the final netlist
   ============================  ==============================================================

Before a view is written, ``make views`` checks that the GDS holds
every component of the final DEF (761,536 fill cells among the 932,043
of r39) within the die outline, with wires and vias on M1 to M7, and
that every pin lies on its interface's edge and layer with the supply
pins on M7. The three SPEF files are one extraction, because the
platform's extraction rules hold a single process corner. The SDC files
are in ps and fF, as are the Liberty files.

3 Outline and pins
==================

The die is 488.16 x 122.04 um, with its origin at the lower left corner,
and the core is 483.84 x 120.96 um inside it. Every signal pin is on the
die edge, 0.024 um wide and 0.084 um deep, on M5 on the north and south
edges and on M4 on the west edge. The east edge has no pins. The pin
order file gives each pin's centre, with each edge listed from its
south-west end. The interfaces take these spans on r39.

.. table::

   =============================================  =====  =====  =====  =================
   Pins                                           Count  Edge   Layer  Span (um)
   =============================================  =====  =====  =====  =================
   est_data, est_valid, est_sop, est_eop,         260    north  M5     x 208.572 to
   est_ready                                                           233.436
   rpt_data, rpt_valid, rpt_last, rpt_ready       67     south  M5     x 415.740 to
                                                                       422.076
   reg_req, reg_ack, reg_we, reg_addr, reg_rdata  67     west   M4     y 55.932 to
   and reg_wdata[3:0], reg_clk, reg_rst_n,                             62.268
   rst_n, scan_en, scan_out
   scan_in                                        16     west   M4     y 115.644 to
                                                                       117.084
   reg_wdata[31:4]                                28     west   M4     y 117.180 to
                                                                       119.772
   clk                                            1      west   M4     y 119.868
   =============================================  =====  =====  =====  =================

Bits 31 to 4 of ``reg_wdata`` are read by no register (interface
document, section 5) and are placed apart from the rest of the port.

4 Keep-outs and routing layers
==============================

The block routes its signals on M1 to M7. The LEF abstract obstructs M1
to M7, and the threshold-voltage layers, over the whole height from
x = 0 to 486.000 um, so the top places nothing inside the outline and
routes over the block on M8 and M9 only. The pins are reached from
outside the die edge on their own layers. The outline abuts the two
neighbours along its long edges, so the estimate and report pins must
line up with the neighbours' pins across the shared edge.

5 Supply
========

The supply pins are the M7 straps of VDD and VSS, 0.544 um wide and
running the height of the core from y = 0.531 to 121.509 um. Each net
has 45 straps at a pitch of 10.8 um, which the next table places.

.. table::

   =====  ======  ===============  ================  ===========
   Net    Straps  First centre x   Last centre x     Pitch
   =====  ======  ===============  ================  ===========
   VDD    45      4.864 um         480.064 um        10.8 um
   VSS    45      4.160 um         479.360 um        10.8 um
   =====  ======  ===============  ================  ===========

The modem top lands M8 straps on them, VDD and VSS alternating, each net
at a pitch of 21.6 um across the block's height, with a via at every
crossing of straps of the same net. The centre line of the first VDD
strap lies 5.4 um above the block's lower die edge and that of the first
VSS strap 16.2 um above it. On the r39 layout this gives 270 VDD
landings (six on each strap, the last at y = 113.4 um) and 225 VSS
landings (five on each strap, the last at y = 102.6 um). The top keeps
this registration where it places the block.

These landings are the only feed points of the block's static IR
analysis (``scripts/ir_sources.tcl`` writes them from the routed
database, and ``make ir-sources-check`` compares them with the sign-off
configuration). The sign-off run of r39 gave the drops below. The top's
own drop from its bumps to these landings adds to them, and the two
together must stay within 3% of the supply.

.. table::

   =====  ================  ============  ==============================================
   Net    Drop              Feed points   Worst point
   =====  ================  ============  ==============================================
   VDD    1.35% (9.43 mV)   270 of 270    SRAM u_acc.u_ram_odd.u_macro, (28.664, 74.016)
   VSS    1.76% (12.3 mV)   225 of 225    SRAM u_ebuf.u_ram.u_macro, (174.680, 110.304)
   =====  ================  ============  ==============================================

6 Clocks
========

6.1 Entry points and insertion delay
------------------------------------

``clk`` enters at the north end of the west edge (y = 119.868 um) and
``reg_clk`` near the middle of it (y = 61.596 um), both on M4. Each runs
on a tree of its own inside the block, and ``clk`` also clocks every
SRAM. The insertion delay from each clock pin to the block's registers
was measured at each corner and mode on the routed layout with its
parasitics and the sign-off derates (5% on cells and nets, 10% on the
SRAMs), as the midpoint of the early and late arrival at each register.

.. table::

   =====  ======  ========  ========  ========  ========  ========  ========
   Mode   Corner  clk       clk       clk       clk       reg_clk   reg_clk
                  mean      earliest  latest    skew      mean      skew
   =====  ======  ========  ========  ========  ========  ========  ========
   func   SS      499.2     479.3     528.0     48.7      103.2     19.3
   func   TT      390.0     375.0     414.5     39.5      73.4      13.4
   func   FF      327.6     314.5     349.7     35.2      57.2      10.3
   shift  SS      498.1     480.6     528.0     47.3      101.4     0.6
   shift  TT      389.9     375.6     414.5     38.9      74.0      0.6
   shift  FF      328.1     315.0     349.7     34.7      59.0      0.6
   =====  ======  ========  ========  ========  ========  ========  ========

All figures are in ps. In functional mode they cover 30,175 ``clk`` and
55 ``reg_clk`` registers. In shift mode the same measurement found only
5,211 and 10 registers (section 12), so its skew is not comparable.

6.2 Skew and what the top balances
----------------------------------

The port budgets of section 6.3 count from the mean arrival at the
block's registers. A register of a neighbour that talks to the block
must therefore receive its clock edge at the same time as the block's
registers do, which is when the top's clock reaches the ``clk`` pin plus
the mean insertion delay of the table above. The top balances its
neighbours' port registers to that point at each corner, and the
register port's master to the mean arrival of ``reg_clk`` in the same
way. The spread of the block's registers about the mean is its skew,
which the top can't change. In the whole sign-off run of r39 the 366
port registers of ``clk`` arrive within 19.2 ps of its mean at SS,
where the check allows 58.1 ps, and the 50 of ``reg_clk`` within
12.7 ps.

The clock skew check (``make clock-skew``) holds the skew of each
domain's flip-flops to the specification's 80 ps at every corner. It
reads the latest rising arrival at each clock pin with the 5% late
derate, so its figures lie above those of section 6.1. On r39 it gives
the figures below in ps, over the same 30,175 and 55 flip-flops, with
the offset of the ten SRAM clock pins from the ``clk`` flip-flop mean.
The tree joins those pins ahead of the registers that feed them.

.. table::

   ======  ========  ==============  ========  ==============  ==============
   Corner  clk       clk             reg_clk   reg_clk         SRAM clock
           skew      arrival         skew      arrival         pins
   ======  ========  ==============  ========  ==============  ==============
   SS      52.7      516.1 to 568.8  22.0      99.3 to 121.3   -96.3 to -27.4
   TT      42.9      403.0 to 445.8  15.0      70.2 to 85.2    -71.2 to -29.5
   FF      37.7      337.8 to 375.5  11.4      54.4 to 65.8    -57.8 to -30.5
   ======  ========  ==============  ========  ==============  ==============

The Liberty abstract gives the insertion as min and max clock tree
paths on ``clk`` and ``reg_clk``, without derates (section 11), as the
next table gives in ps for the rising edge. Their minimum lies below
the registers' earliest arrival in section 6.1, because it also counts
clock pins that the tree reaches before the registers, those of the
SRAMs and of the clock gates.

.. table::

   ======  =========  =========  =============  =============
   Corner  clk min    clk max    reg_clk min    reg_clk max
   ======  =========  =========  =============  =============
   SS      393.3      525.8      62.5           86.1
   TT      311.9      414.2      46.3           62.5
   FF      264.4      350.2      36.9           49.4
   ======  =========  =========  =============  =============

6.3 Port budgets and slack
--------------------------

Each interface is constrained against the mean arrival of its clock,
with 35 ps of setup and 8 ps of hold uncertainty, as the next table
gives.

.. table::

   ================================  ========  ============  ============
   Ports                             Clock     Input delay   Output delay
   ================================  ========  ============  ============
   est_valid, est_sop, est_eop,      clk       465 ps
   est_data, rpt_ready
   est_ready, rpt_valid, rpt_last,   clk                     525 ps
   rpt_data
   reg_req, reg_we, reg_addr,        reg_clk   2,500 ps
   reg_wdata, reg_rst_n
   reg_ack, reg_rdata                reg_clk                 2,500 ps
   rst_n, scan_en, scan_in[15:1],    clk       348.75 ps     348.75 ps
   scan_out[15:1]
   scan_in[0], scan_out[0]           reg_clk   1,500 ps      1,500 ps
   ================================  ========  ============  ============

The minimum delays are 0 ps, and every input is driven by a
BUFx2_ASAP7_75t_R and every output loaded with 4 fF. In shift mode every
scan and functional port has 3,000 ps each way in the 10 ns period.
The worst slack of each interface, flat on the routed layout of r39
with the mode's constraints, is given below.

.. table::

   ====================  ================  ================  ================
   Interface             SS setup, hold    TT setup, hold    FF setup, hold
   ====================  ================  ================  ================
   estimate inputs       227.4, 63.6       375.9, 30.3       455.1, 13.0
   est_ready             459.2, 102.9      501.7, 71.6       525.6, 53.8
   rpt_ready             102.7, 75.5       276.1, 44.3       372.1, 24.6
   report outputs        425.5, 81.7       484.0, 54.2       515.9, 38.6
   register inputs       2192.0, 56.4      2278.2, 37.7      2327.7, 24.9
   register outputs      2318.3, 78.7      2369.4, 50.2      2398.0, 33.8
   rst_n, reg_rst_n      473.7, 56.3       555.2, 35.6       601.9, 20.4
   scan inputs           356.0, 62.8       494.0, 32.9       573.2, 12.7
   scan outputs          603.2, 92.8       656.6, 58.1       687.0, 38.4
   ====================  ================  ================  ================

All figures are in ps, in functional mode, and every interface passes
at every corner. The smallest margins are 102.7 ps of setup on
``rpt_ready`` at SS and 12.7 ps of hold on the scan inputs at FF. In
shift mode every interface passes too, with at least 6,405.5 ps of
setup (``rpt_ready`` at SS) and 16.0 ps of hold (the estimate inputs at
FF). The resets are held high in shift mode and have no figure there.

7 Resets
========

Both resets are active low, and each is sampled by a two-stage
synchronizer in its own domain. No flip-flop has an asynchronous reset.
Both clocks must run throughout each reset, for at least 35 clk and
8 reg_clk periods.

.. table::

   ==========  ========  ==========  ===============================================
   Pin         Domain    Minimum     Note
   ==========  ========  ==========  ===============================================
   rst_n       clk       40 ns       first estimate beat at the third ``clk`` edge
                                     after ``rst_n`` is first sampled high
   reg_rst_n   reg_clk   40 ns       resets the register side only, and the
                                     register file keeps its values
   ==========  ========  ==========  ===============================================

At power-up both resets must be asserted together for at least 40 ns.
The specification (section 2.2) derives the lengths, and the interface
document (section 6) gives the outcome of a register access that meets
either reset.

8 Scan
======

The block has full scan in 16 chains, stitched by placement. Chain 0
holds the ``reg_clk`` domain and chains 1 to 15 the ``clk`` domain, so no
chain mixes the domains and none needs a lockup latch. In shift mode
both clock pins carry the tester's 100 MHz clock, ``scan_en`` is 1, both
reset pins are held high, and every clock gate is open. The chains on
r39 have the lengths below.

.. table::

   ======  ========  ===========  ============  ======
   Chain   Domain    Input        Output        Flops
   ======  ========  ===========  ============  ======
   0       reg_clk   scan_in[0]   scan_out[0]   55
   1-10    clk       scan_in[k]   scan_out[k]   2,012
   11-15   clk       scan_in[k]   scan_out[k]   2,011
   ======  ========  ===========  ============  ======

A load of the longest chain takes 2,012 shift cycles, 20.12 us at
100 MHz. The scan flip-flop of ASAP7 (SDFHx) has an inverting output, so
a bit is inverted at some positions of a chain. The chain file gives
each flip-flop's position and whether the bit is inverted there. It is
traced through the final netlist from each scan input to its scan
output, and the trace must give the stitch stage's chains, flop for
flop, with ``scan_en`` reaching every scan enable and every clock gate's
test enable. ``make scan-shift`` then shifts a pattern through every
chain of the final netlist, and on r39 all 16 chains pass.

9 Register map
==============

The register map is given in the interface document (section 5), with
the register port's handshake in section 4 of it. ``make views`` writes
it as ``anemone_pmi_registers.txt`` (address, name, access, reset value,
fields) after checking every row against ``rtl/anemone_pmi_regs.sv``:
the addresses that the RTL reads and writes, each register's reset
value, and the bits that carry state. The table and the RTL are kept by
hand, and neither is generated from the other.

10 Power
========

The sign-off run of r39 timed the power of the final netlist with its
parasitics on the sustained workload run of the testbench (76,224 ns,
8,697.4 nJ) at TT and the signed-off period. The SRAM figure rests on
their typical-only Liberty and is an estimate.

.. table::

   ===================  ========
   Group                Power
   ===================  ========
   Clock network        15.7 mW
   Sequential cells     17.0 mW
   Combinational cells  22.8 mW
   SRAM macros          58.5 mW
   Total                114.1 mW
   ===================  ========

Leakage is 1.4 mW of the total at TT. For the IR analysis the sign-off
limits take 3 mW for each 64-bit SRAM and 5 mW for each 256x128, 34 mW
in all.

11 Timing abstract
==================

11.1 Content
------------

Each corner has a session of its own, which reads that corner's
libraries, the routed database and its SPEF, and the functional
constraints without their input driving cell. ``write_timing_model``
then gives, for each pin relative to its clock pin, the setup and hold
constraint of every input and the clock-to-output arc of every output,
and the min and max clock tree path of each clock. The driving cell is
left out because the tool counts it into every arc, the clock tree
paths included, so the top's own driver is timed in its place. The top
must time the abstract with propagated clocks. With ideal clocks
OpenSTA takes the clock tree path out of every arc, and the block then
reads as if it had no tree.

The tool gives each output a single arc, from its latest path. On r39
that path reads up to 38.8 ps later than the output's earliest path at
SS on the functional outputs (``rpt_last``) and up to 36.0 ps on the
scan outputs. The max view is the model as written, and the min view
moves each output's delay table by the flat earliest minus the flat
latest figure of that output at 4 fF, so that hold at the top sees the
earliest clock-to-output. The top reads them as ``read_liberty -max``
and ``read_liberty -min`` at each corner.

11.2 Check
----------

``make views-check`` times each corner's views in ``sta`` as the only
cell of a wrapper, with every port at zero delay against its clock,
and compares each figure with the flat timing of the routed block from
the model's own session: setup and hold of every input, the latest and
earliest clock-to-output of every output at 4 fF and again at 12 fF,
and the clock insertion. Every figure counts from the clock edge at the
clock pin, without derates or uncertainty, and must agree within 5 ps.
``make views-check-bad`` plants three faults in the slow max view
(40 ps on the setup of ``est_data[0]``, -30 ps on the max clock tree
path, 25 ps on the falling output of ``rpt_valid``) and requires the
check to fail on exactly those four figures. The check gave the
following on r39.

.. table::

   ======  =======  ======  ========  ========  ========  ========  ========
   Corner  Figures  Within  Estimate  Report    Register  clk       rst_n
                    5 ps    stream    stream    port
   ======  =======  ======  ========  ========  ========  ========  ========
   SS      1,908    1,904   -2.51 ps  -5.55 ps  -2.08 ps  0.00 ps   0.00 ps
   TT      1,908    1,907   -2.39 ps  -5.06 ps  -1.96 ps  0.00 ps   0.00 ps
   FF      1,908    1,908   -2.44 ps  -4.89 ps  -2.04 ps  0.00 ps   0.00 ps
   ======  =======  ======  ========  ========  ========  ========  ========

Each column after the counts gives the largest difference, abstract
minus flat, over the figures of one group of ports. The register port
group holds ``reg_clk`` and ``reg_rst_n`` as well, and the ``clk`` and
``rst_n`` columns hold the figures of those pins alone. The largest
difference at every corner is on the report stream, where the abstract
reads below the flat timing. Five figures miss the 5 ps, all on the
rising output at 12 fF. At SS they are the latest and earliest
clock-to-output of ``rpt_last`` (-5.55 and -5.54 ps) and of
``rpt_valid`` (-5.17 and -5.16 ps), and at TT the latest of
``rpt_last`` (-5.06 ps). ``make views`` therefore fails on r39, though
it wrote every view of section 2. The 192 figures of the scan ports at
each corner were not compared, because those ports are timed in shift
mode only.

11.3 What the abstract leaves out
---------------------------------

The abstract models the functional mode alone. Shift mode is timed flat
with its own constraints, and its ports' arcs in the abstract serve no
functional path. The abstract carries no derate and no uncertainty, so
the top applies its own 5% on the block's arcs and its own uncertainty.
It has no internal path, so the crossings between ``clk`` and
``reg_clk`` and the block's internal slack stay with the block's own
sign-off. No port path of r39 passes an SRAM, so no figure of the
abstract rests on the SRAMs' typical-only Liberty. The insertion delay
of section 6.1 does not either, though the SRAM clock pins' share of
the min clock tree path takes their pin capacitance from it.

12 Open items
=============

The block is not signed off. The items below are open on r39.

- 28 of the 30,230 register clock pins exceed the 60 ps clock pin slew
  limit at TT in both modes, the worst
  ``u_sinr.u_engine.u_qport.rank_1[7]$_DFF_P_/CLK`` at 64.1 ps. The
  whole sign-off run of r39 therefore gives SIGNOFF FAIL on the clock
  check alone, with 27 checks passed.
  The threshold-swap stage of commit 9d98567 gives the leaf clock gates
  above 80 ps of sink slew at SS the LVT flavor on the same wires. On
  r39's routed database it swapped 11 of them, and the worst clock pin
  slew at TT fell to 58.1 ps with every clock item passing (run r40,
  clocks and slack only), so these
  views are not of the database that the committed flow builds.
- The SINR search's rank 4 capacity misses the accuracy of the
  specification's section 4.8.1 on 0.19% of the rank 4 hypotheses of
  its accuracy experiment, by up to 78/32 bit/s/Hz (run r38).
- The abstract check misses its 5 ps on five figures at SS and TT
  (section 11.2), so ``make views`` fails.
- A ``make signoff`` from a clean checkout has not been made.
- The block holds 145,886 synthesized cells (137,603 logic cells)
  against the specification's estimate of about 49,000. The sign-off
  size check, which allows 147,000 logic cells, passes.
- In shift mode the mean-arrival measurement of ``make views`` counts
  5,211 of the 30,175 ``clk`` registers and 10 of the 55 ``reg_clk``
  registers, so the shift-mode skew of section 6.1 covers those
  registers only. The whole sign-off run counts every register in shift
  mode, with the same mean arrival as in functional mode. The cause was
  not traced.
- The kit has no layout of the SRAMs (fakeram), so they are empty cells
  in the GDS, and their Liberty is typical only.
- The register map has no single source. The interface table and the RTL
  are kept by hand and checked against each other by every
  ``make views``.
- The abstract is checked at 4 and 12 fF of output load only, and the
  min view's shift is taken at 4 fF.
- The scan ports are left out of the abstract's check.
