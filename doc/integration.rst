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

Every figure in these notes comes from run r19, the routed layout of the
RTL of commit 02a88c3, or from its whole sign-off run, and the views
were built by ``make views`` from that final database. The block is not
signed off (section 12). The design is being resized, and the figures of
the resized design's final database will replace these.

The resized design (RTL of commit a83f1ad) has one final database so
far, run r30, built from a detailed route whose timing ECO is not in
it. Its die is 483.84 x 120.96 um and its core 479.52 x 119.88 um; the
same M8 registration gives 270 VDD and 225 VSS landings on its M7
straps, with which its static drop was 1.571% on VDD and 1.730% on VSS.
``make views`` built every view of that layout, and its Liberty
abstract agrees with the flat timing within 5.0 ps at 1,908 of 1,908
figures at each corner. Its other figures (run r30 and
``signoff/pending``) are not yet given here, since that layout misses
setup, hold, skew, clock slew and the slew limit.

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
   anemone_pmi.gds               layout with fill, streamed with the platform's layer map; the
                                 SRAMs are empty cells (section 12)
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
   anemone_pmi_scan_chains.txt   scan chains in shift order
   ============================  ==============================================================

Before a view is written, ``make views`` checks that the GDS holds
every component of the final DEF (937,435 fill cells among the
1,178,191 of r19) within the die outline, with wires and vias on M1 to
M7, and that every pin lies on its interface's edge and layer with the
supply pins on M7. The three SPEF files are one extraction, because the
platform's extraction rules hold a single process corner. The SDC files are in ps
and fF, as are the Liberty files.

3 Outline and pins
==================

The die is 542.16 x 135.54 um, with its origin at the lower left corner,
and the core is 537.84 x 134.46 um inside it. Every signal pin is on the
die edge, 0.024 um wide and 0.084 um deep, on M5 on the north and south
edges and on M4 on the west edge. The east edge has no pins. The pin
order file gives each pin's centre, with each edge listed from its
south-west end. The interfaces take these spans.

.. table::

   =============================================  =====  =====  =====  =================
   Pins                                           Count  Edge   Layer  Span (um)
   =============================================  =====  =====  =====  =================
   est_data, est_valid, est_sop, est_eop,         260    north  M5     x 246.876 to
   est_ready                                                           271.740
   rpt_data, rpt_valid, rpt_last, rpt_ready       67     south  M5     x 461.916 to
                                                                       468.252
   reg_req, reg_ack, reg_we, reg_addr, reg_rdata  67     west   M4     y 64.572 to
   and reg_wdata[3:0], reg_clk, reg_rst_n,                             70.908
   rst_n, scan_en, scan_out
   scan_in                                        16     west   M4     y 129.084 to
                                                                       130.524
   reg_wdata[31:4]                                28     west   M4     y 130.620 to
                                                                       133.212
   clk                                            1      west   M4     y 133.308
   =============================================  =====  =====  =====  =================

Bits 31 to 4 of ``reg_wdata`` are read by no register (interface
document, section 5) and are placed apart from the rest of the port.

4 Keep-outs and routing layers
==============================

The block routes its signals on M1 to M7. The LEF abstract obstructs M1
to M7, and the threshold-voltage layers, over the whole height from
x = 0 to 540.059 um, so the top places nothing inside the outline and
routes over the block on M8 and M9 only. The pins are reached from
outside the die edge on their own layers. The outline abuts the two
neighbours along its long edges, so the estimate and report pins must
line up with the neighbours' pins across the shared edge.

5 Supply
========

The supply pins are the M7 straps of VDD and VSS, 0.544 um wide and
running the height of the core from y = 0.531 to 135.009 um. Each net
has 50 straps at a pitch of 10.8 um, which the next table places.

.. table::

   =====  ======  ===============  ================  ===========
   Net    Straps  First centre x   Last centre x     Pitch
   =====  ======  ===============  ================  ===========
   VDD    50      4.864 um         534.064 um        10.8 um
   VSS    50      4.160 um         533.360 um        10.8 um
   =====  ======  ===============  ================  ===========

The modem top lands M8 straps on them, VDD and VSS alternating, each net
at a pitch of 21.6 um across the block's height, with a via at every
crossing of straps of the same net. The centre line of the first VDD
strap lies 5.4 um above the block's lower die edge and that of the first
VSS strap 16.2 um above it. On the r19 layout this gives 350 VDD
landings (seven on each strap, the last at y = 135.0 um) and 300 VSS
landings (six on each strap). The top keeps this registration where it
places the block.

These landings are the only feed points of the block's static IR
analysis (``scripts/ir_sources.tcl`` writes them from the routed
database, and ``make ir-sources-check`` compares them with the sign-off
configuration). The sign-off run of r19 gave the drops below. The top's
own drop from its bumps to these landings adds to them, and the two
together must stay within 3% of the supply.

.. table::

   =====  =========  ============  ================================================
   Net    Drop       Feed points   Note
   =====  =========  ============  ================================================
   VDD    1.918%     300 of 350    run before the seventh landing of each strap was
                                   configured; fewer feeds can only raise the drop,
                                   so this is an upper figure
   VSS    1.568%     300 of 300
   =====  =========  ============  ================================================

6 Clocks
========

6.1 Entry points and insertion delay
------------------------------------

``clk`` enters at the north end of the west edge (y = 133.308 um) and
``reg_clk`` near the middle of it (y = 67.548 um), both on M4. Each runs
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
   func   SS      610.7     568.4     686.2     117.8     143.6     7.7
   func   TT      475.3     440.6     541.5     100.9     102.7     4.5
   func   FF      398.1     365.2     459.6     94.4      80.6      4.0
   shift  SS      612.2     584.9     644.1     59.3      139.1     0.1
   shift  TT      477.0     451.8     506.1     54.3      102.1     0.1
   shift  FF      400.1     375.5     427.0     51.4      81.7      0.1
   =====  ======  ========  ========  ========  ========  ========  ========

All figures are in ps. In functional mode they cover 34,960 ``clk`` and
53 ``reg_clk`` registers. In shift mode the same measurement found only
5,404 and 8 registers (section 12), so its skew is not comparable.

6.2 Skew and what the top balances
----------------------------------

The port budgets of section 6.3 count from the mean arrival at the
block's registers. A register of a neighbour that talks to the block
must therefore receive its clock edge at the same time as the block's
registers do, which is when the top's clock reaches the ``clk`` pin plus
the mean insertion delay of the table above. The top balances its
neighbours' port registers to that point at each corner, and the
register port's master to the mean arrival of ``reg_clk`` in the same
way. The spread of
the block's registers about the mean is its skew, which the top can't
change.

The Liberty abstract gives the insertion as min and max clock tree
paths on ``clk`` and ``reg_clk``, without derates (section 11), as the
next table gives in ps. These count the SRAM clock pins too, which the
tree joins ahead of the registers that feed them (62 to 121 ps at SS on
r19), so their minimum lies below the registers' earliest arrival.

.. table::

   ======  =========  =========  =============  =============
   Corner  clk min    clk max    reg_clk min    reg_clk max
   ======  =========  =========  =============  =============
   SS      482.2      688.7      108.2          123.6
   TT      376.9      544.1      79.3           90.0
   FF      316.1      463.0      63.1           71.8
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
The worst slack of each interface, flat on the routed layout with the
mode's constraints, is given below.

.. table::

   ====================  ================  ================  ================
   Interface             SS setup, hold    TT setup, hold    FF setup, hold
   ====================  ================  ================  ================
   estimate inputs       211.5, -33.2      357.2, -36.8      434.0, -37.8
   est_ready             464.6, 101.0      512.1, 66.4       539.8, 45.2
   rpt_ready             44.1, 76.6        245.8, 38.1       356.0, 13.2
   report outputs        417.4, 104.1      473.7, 72.1       504.8, 53.7
   register inputs       2139.2, 45.8      2245.3, 28.5      2303.4, 18.0
   register outputs      2321.9, 77.9      2368.7, 51.6      2395.2, 36.3
   rst_n, reg_rst_n      398.9, 61.0       498.9, 35.3       555.3, 18.2
   scan inputs           396.3, -18.3      508.6, -17.5      568.6, -19.0
   scan outputs          628.3, 68.1       677.3, 44.0       705.5, 28.1
   ====================  ================  ================  ================

All figures are in ps, in functional mode. The estimate inputs miss hold
at every corner because they are registered next to their pins, which
sit far from the mean clock arrival, and a neighbour that launches them
with 0 ps of minimum delay must add that margin. The sign-off run of r19
gave -34.2 ps at SS there, 1 ps worse, because it picks the reference
register of each corner alone while these constraints pick one register
for all three. In shift mode every interface passes, with at least
6,349.6 ps of setup and 16.6 ps of hold slack (``scan_in`` at FF).

7 Resets
========

Both resets are active low and asynchronous at the pin, and each is
sampled by a two-stage synchronizer in its own domain. No flip-flop has
an asynchronous reset.

.. table::

   ==========  ========  ==========  ===============================================
   Pin         Domain    Minimum     Note
   ==========  ========  ==========  ===============================================
   rst_n       clk       40 ns       first estimate beat at the third ``clk`` edge
                                     after ``rst_n`` is first sampled high
   reg_rst_n   reg_clk   40 ns       the register side alone; the register file
                                     keeps its values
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
r19 have the lengths below.

.. table::

   ======  ========  ===========  ============  ======
   Chain   Domain    Input        Output        Flops
   ======  ========  ===========  ============  ======
   0       reg_clk   scan_in[0]   scan_out[0]   53
   1-10    clk       scan_in[k]   scan_out[k]   2,331
   11-15   clk       scan_in[k]   scan_out[k]   2,330
   ======  ========  ===========  ============  ======

A load of the longest chain takes 2,331 shift cycles, 23.3 us at
100 MHz. The scan flip-flop of ASAP7 (SDFHx) has an inverting output, so
a bit is inverted at some positions of a chain. The chain file gives
each flip-flop's position and whether the bit is inverted there, and
``make scan-shift`` shifts a pattern through every chain of the
stitched netlist.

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

The sign-off run of r19 timed the power of the final netlist with its
parasitics on the sustained workload run of the testbench (42,906.7 ns,
5,935.9 nJ) at TT and the signed-off period. The SRAM figure rests on
their typical-only Liberty and is an estimate.

.. table::

   ===================  ========
   Group                Power
   ===================  ========
   Clock network        18.0 mW
   Sequential cells     24.5 mW
   Combinational cells  37.3 mW
   SRAM macros          58.5 mW
   Total                138.3 mW
   ===================  ========

Leakage is 1.5 mW of the total at TT. For the IR analysis the
requirements set 3 mW for each 64-bit SRAM and 5 mW for each 256x128,
34 mW in all.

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
left out because the tool counts it into every arc, and on r19 it
added 12 to 16 ps to the clock tree paths of ``clk`` at SS and 25 to
31 ps to those of ``reg_clk``, so the top's own driver is timed in its
place. The top must time
the abstract with propagated clocks. With ideal clocks OpenSTA takes
the clock tree path out of every arc, and the block then reads as if it
had no tree.

The tool gives each output a single arc, from its latest path, which
read up to 43 ps later than the output's earliest path at SS. The max
view is the model as written, and the min view moves each output's
delay table by the flat earliest minus the flat latest figure of that
output at 4 fF, so that hold at the top sees the earliest
clock-to-output. The top reads them as ``read_liberty -max`` and
``read_liberty -min`` at each corner.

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
following on r19.

.. table::

   ======  =======  ======  =======  =======  ==========  ==========  =========
   Corner  Figures  Within  Setup    Hold     Outputs at  Outputs at  Clock
                    5 ps                      4 fF        12 fF       insertion
   ======  =======  ======  =======  =======  ==========  ==========  =========
   SS      1,908    1,908   2.84 ps  0.14 ps  1.50 ps     3.58 ps     0.00 ps
   TT      1,908    1,908   1.65 ps  0.12 ps  1.47 ps     3.58 ps     0.00 ps
   FF      1,908    1,908   1.11 ps  0.05 ps  1.49 ps     3.58 ps     0.00 ps
   ======  =======  ======  =======  =======  ==========  ==========  =========

Each column after the counts gives the largest difference between the
abstract and the flat timing. The largest output differences are on
``est_ready``, the largest setup difference on ``est_valid``. The 192
figures of the scan ports at each corner were not compared, because
those ports are timed in shift mode only. On r19 the scan outputs are
bare flip-flop outputs on long wires, and the slow abstract read them
up to 5.6 ps early at 4 fF and 13.4 ps early at 12 fF.

11.3 What the abstract leaves out
---------------------------------

The abstract models the functional mode alone. Shift mode is timed flat
with its own constraints, and its ports' arcs in the abstract serve no
functional path. The abstract carries no derate and no uncertainty, so
the top applies its own 5% on the block's arcs and its own uncertainty.
It has no internal path, so the crossings between ``clk`` and
``reg_clk`` and the block's internal slack stay with the block's own
sign-off. No port path of r19 passes an SRAM, so no figure of the
abstract rests on the SRAMs' typical-only Liberty. The insertion delay
of section 6.1 does not either, though the SRAM clock pins' share of
the min clock tree path takes their pin capacitance from it.

12 Open items
=============

The block is not signed off, and r19 is not the final layout. The items
below are open on it.

- The detailed route stops after its first iteration, with 239,534
  router violations, so DRC, LVS and routing fail on this GDS. The views
  describe that layout.
- Setup misses by 145.6 ps at SS inside the projection, and hold misses
  by 34.2 ps at SS on the estimate inputs and by 59.2 ps at FF inside
  the capture unit, in the sign-off run. The estimate and scan inputs
  miss hold at the ports at every corner (section 6.3), and the
  abstract's hold constraints carry that miss to the top.
- In shift mode the sign-off helper's mean-arrival measurement counts
  5,404 of the 34,960 ``clk`` registers and 8 of the 53 ``reg_clk``
  registers. The cause was not traced, so the shift-mode skew of section
  6.1 covers those registers only.
- Clock skew is 126.4 ps at SS against 80 ps over the ``clk`` registers,
  and 47 clock pins exceed the 60 ps clock slew limit at TT.
- The kit has no layout of the SRAMs (fakeram), so they are empty cells
  in the GDS, and their Liberty is typical only.
- The register map has no single source. The interface table and the RTL
  are checked against each other by every ``make views``.
- The abstract is checked at 4 and 12 fF of output load only, and the
  min view's shift is taken at 4 fF.
- The scan ports are left out of the abstract's check, and the
  abstract's scan outputs read up to 13.4 ps early (section 11.2). The
  stitch stage now buffers each scan output, which no routed run has
  yet.
- The resized design will be routed again, and every figure in these
  notes will be measured again on its final database.
