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

Every figure in these notes comes from run r35, the final database of
the RTL of commit a83f1ad after its ECO route and the threshold-swap
stage of commit 5d1ff92, or from the whole sign-off run of that
database, and the views were built from it by ``make views``. Run r36
swapped 24 LVT cells of that database to SLVT on the same wires, and
its views, port timing and abstract checks are the same as r35's. In
r36's whole sign-off run setup and hold pass at every corner in both
modes (worst setup +5.2 ps at SS, worst hold +1.8 ps at FF), as do the
clock checks, DRC, LVS and the static IR drop. The block is not signed
off, because 26 pins on the enable nets of the SINR engine's clock gate
copies exceed the 320 ps slew limit, reaching 397.2 ps at SS and
411.1 ps at FF. Section 12 gives what is open.

The current RTL (commit 23b58f3) changes the register port crossing and
the SINR search inside the block, and no port, register or mode. It has
been taken through the detailed route only (run r38), with a core of
483.84 x 120.96 um, 4.32 um longer and 1.08 um taller than r35's,
because the outline follows the starting utilization. Its views, pin
positions and port timing have not been built, so the figures below are
r35's.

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
every component of the final DEF (741,444 fill cells among the 909,834
of r35) within the die outline, with wires and vias on M1 to M7, and
that every pin lies on its interface's edge and layer with the supply
pins on M7. The three SPEF files are one extraction, because the
platform's extraction rules hold a single process corner. The SDC files
are in ps and fF, as are the Liberty files.

3 Outline and pins
==================

The die is 483.84 x 120.96 um, with its origin at the lower left corner,
and the core is 479.52 x 119.88 um inside it. Every signal pin is on the
die edge, 0.024 um wide and 0.084 um deep, on M5 on the north and south
edges and on M4 on the west edge. The east edge has no pins. The pin
order file gives each pin's centre, with each edge listed from its
south-west end. The interfaces take these spans on r35.

.. table::

   =============================================  =====  =====  =====  =================
   Pins                                           Count  Edge   Layer  Span (um)
   =============================================  =====  =====  =====  =================
   est_data, est_valid, est_sop, est_eop,         260    north  M5     x 209.724 to
   est_ready                                                           234.588
   rpt_data, rpt_valid, rpt_last, rpt_ready       67     south  M5     x 414.396 to
                                                                       420.732
   reg_req, reg_ack, reg_we, reg_addr, reg_rdata  67     west   M4     y 54.780 to
   and reg_wdata[3:0], reg_clk, reg_rst_n,                             61.116
   rst_n, scan_en, scan_out
   scan_in                                        16     west   M4     y 114.492 to
                                                                       115.932
   reg_wdata[31:4]                                28     west   M4     y 116.028 to
                                                                       118.620
   clk                                            1      west   M4     y 118.716
   =============================================  =====  =====  =====  =================

Bits 31 to 4 of ``reg_wdata`` are read by no register (interface
document, section 5) and are placed apart from the rest of the port.

4 Keep-outs and routing layers
==============================

The block routes its signals on M1 to M7. The LEF abstract obstructs M1
to M7, and the threshold-voltage layers, over the whole height from
x = 0 to 481.680 um, so the top places nothing inside the outline and
routes over the block on M8 and M9 only. The pins are reached from
outside the die edge on their own layers. The outline abuts the two
neighbours along its long edges, so the estimate and report pins must
line up with the neighbours' pins across the shared edge.

5 Supply
========

The supply pins are the M7 straps of VDD and VSS, 0.544 um wide and
running the height of the core from y = 0.531 to 120.429 um. Each net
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
VSS strap 16.2 um above it. On the r35 layout this gives 270 VDD
landings (six on each strap, the last at y = 113.4 um) and 225 VSS
landings (five on each strap, the last at y = 102.6 um). The top keeps
this registration where it places the block.

These landings are the only feed points of the block's static IR
analysis (``scripts/ir_sources.tcl`` writes them from the routed
database, and ``make ir-sources-check`` compares them with the sign-off
configuration). The sign-off run of r35 gave the drops below. The top's
own drop from its bumps to these landings adds to them, and the two
together must stay within 3% of the supply.

.. table::

   =====  ================  ============  =============================================
   Net    Drop              Feed points   Worst point
   =====  ================  ============  =============================================
   VDD    1.34% (9.37 mV)   270 of 270    SRAM u_ebuf.u_ram.u_macro, (175.544, 109.584)
   VSS    1.73% (12.1 mV)   225 of 225    SRAM u_ebuf.u_ram.u_macro, (175.544, 109.200)
   =====  ================  ============  =============================================

6 Clocks
========

6.1 Entry points and insertion delay
------------------------------------

``clk`` enters at the north end of the west edge (y = 118.716 um) and
``reg_clk`` near the middle of it (y = 55.740 um), both on M4. Each runs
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
   func   SS      517.9     494.8     547.1     52.3      107.1     19.6
   func   TT      402.6     388.8     423.4     34.6      75.7      13.7
   func   FF      336.8     320.4     355.6     35.2      58.8      10.7
   shift  SS      517.5     494.8     547.1     52.3      104.1     0.1
   shift  TT      404.5     390.9     423.4     32.6      75.3      0.2
   shift  FF      340.1     329.1     355.5     26.4      59.6      0.2
   =====  ======  ========  ========  ========  ========  ========  ========

All figures are in ps. In functional mode they cover 29,771 ``clk`` and
53 ``reg_clk`` registers. In shift mode the same measurement found only
5,042 and 8 registers (section 12), so its skew is not comparable.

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
which the top can't change. In the whole sign-off run of r35 the 366
port registers of ``clk`` arrive within 26.3 ps of its mean at SS,
where the check allows 58.1 ps, and the 48 of ``reg_clk`` within
12.9 ps.

The clock skew check (``make clock-skew``) holds the skew of each
domain's flip-flops to the specification's 80 ps at every corner. It
reads the latest rising arrival at each clock pin with the 5% late
derate, so its figures lie above those of section 6.1. On r35 it gives
the figures below in ps, over the same 29,771 and 53 flip-flops, with
the offset of the ten SRAM clock pins from the ``clk`` flip-flop mean.
The tree joins those pins ahead of the registers that feed them.

.. table::

   ======  ========  ==============  ========  ==============  ==============
   Corner  clk       clk             reg_clk   reg_clk         SRAM clock
           skew      arrival         skew      arrival         pins
   ======  ========  ==============  ========  ==============  ==============
   SS      57.7      531.4 to 589.1  22.4      103.0 to 125.4  -85.4 to -52.8
   TT      38.6      417.6 to 456.1  15.5      72.6 to 88.1    -62.2 to -42.8
   FF      37.7      344.9 to 382.6  11.9      56.0 to 67.9    -52.9 to -34.6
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
   SS      421.8      545.4      62.5           86.6
   TT      332.4      424.2      46.3           63.0
   FF      278.0      357.0      37.0           49.9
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
The worst slack of each interface, flat on the routed layout of r35
with the mode's constraints, is given below.

.. table::

   ====================  ================  ================  ================
   Interface             SS setup, hold    TT setup, hold    FF setup, hold
   ====================  ================  ================  ================
   estimate inputs       240.1, 57.3       380.5, 28.5       455.3, 12.8
   est_ready             458.9, 109.9      505.0, 72.8       530.7, 52.1
   rpt_ready             40.0, 90.6        244.7, 44.8       357.2, 17.4
   report outputs        460.5, 79.7       499.2, 57.8       520.8, 44.1
   register inputs       2243.3, 53.0      2312.3, 34.9      2352.7, 22.8
   register outputs      2317.2, 81.2      2368.2, 51.8      2395.9, 34.8
   rst_n, reg_rst_n      475.3, 68.7       555.7, 42.8       601.4, 25.6
   scan inputs           337.4, 50.1       478.7, 30.3       560.5, 16.9
   scan outputs          585.2, 105.9      651.4, 66.3       689.2, 44.0
   ====================  ================  ================  ================

All figures are in ps, in functional mode, and every interface passes
at every corner. The smallest margins are 40.0 ps of setup on
``rpt_ready`` at SS and 12.8 ps of hold on the estimate inputs at FF.
In shift mode every interface passes too, with at least 6,348.0 ps of
setup (``rpt_ready`` at SS) and 18.5 ps of hold (the estimate inputs at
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
r35 have the lengths below.

.. table::

   ======  ========  ===========  ============  ======
   Chain   Domain    Input        Output        Flops
   ======  ========  ===========  ============  ======
   0       reg_clk   scan_in[0]   scan_out[0]   53
   1-11    clk       scan_in[k]   scan_out[k]   1,985
   12-15   clk       scan_in[k]   scan_out[k]   1,984
   ======  ========  ===========  ============  ======

A load of the longest chain takes 1,985 shift cycles, 19.85 us at
100 MHz. The scan flip-flop of ASAP7 (SDFHx) has an inverting output, so
a bit is inverted at some positions of a chain. The chain file gives
each flip-flop's position and whether the bit is inverted there. It is
traced through the final netlist from each scan input to its scan
output, and the trace must give the stitch stage's chains, flop for
flop, with ``scan_en`` reaching every scan enable and every clock gate's
test enable. ``make scan-shift`` then shifts a pattern through every
chain of the final netlist.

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

The sign-off run of r35 timed the power of the final netlist with its
parasitics on the sustained workload run of the testbench (76,224 ns,
8,716.3 nJ) at TT and the signed-off period. The SRAM figure rests on
their typical-only Liberty and is an estimate.

.. table::

   ===================  ========
   Group                Power
   ===================  ========
   Clock network        16.6 mW
   Sequential cells     16.7 mW
   Combinational cells  22.6 mW
   SRAM macros          58.5 mW
   Total                114.4 mW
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

The tool gives each output a single arc, from its latest path. On r35
that path reads up to 37.6 ps later than the output's earliest path at
SS on the functional outputs (``est_ready``) and up to 44.9 ps on the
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
following on r35.

.. table::

   ======  =======  ======  ========  ========  ========  ========  ========
   Corner  Figures  Within  Estimate  Report    Register  clk       rst_n
                    5 ps    stream    stream    port
   ======  =======  ======  ========  ========  ========  ========  ========
   SS      1,908    1,908   -2.52 ps  -3.60 ps  -1.83 ps  0.00 ps   0.00 ps
   TT      1,908    1,908   -2.51 ps  -3.45 ps  -1.74 ps  0.00 ps   0.00 ps
   FF      1,908    1,908   -2.51 ps  -3.35 ps  -1.80 ps  0.00 ps   0.00 ps
   ======  =======  ======  ========  ========  ========  ========  ========

Each column after the counts gives the largest difference, abstract
minus flat, over the figures of one group of ports. The register port
group holds ``reg_clk`` and ``reg_rst_n`` as well, and the ``clk`` and
``rst_n`` columns hold the figures of those pins alone. The largest
difference at every corner is on the report stream, where the abstract
reads below the flat timing. The 192 figures of the scan ports at each
corner were not compared, because those ports are timed in shift mode
only.

11.3 What the abstract leaves out
---------------------------------

The abstract models the functional mode alone. Shift mode is timed flat
with its own constraints, and its ports' arcs in the abstract serve no
functional path. The abstract carries no derate and no uncertainty, so
the top applies its own 5% on the block's arcs and its own uncertainty.
It has no internal path, so the crossings between ``clk`` and
``reg_clk`` and the block's internal slack stay with the block's own
sign-off. No port path of r35 passes an SRAM, so no figure of the
abstract rests on the SRAMs' typical-only Liberty. The insertion delay
of section 6.1 does not either, though the SRAM clock pins' share of
the min clock tree path takes their pin capacitance from it.

12 Open items
=============

The block is not signed off. The items below are open on r36.

- 26 pins exceed the 320 ps slew limit at SS, TT and FF in both modes,
  on the enable nets of the SINR engine's clock gate copies and two
  cloned buffers on them. The worst is
  ``u_sinr.u_engine.u_gate.u_cell_7_1_33/ENA``, at 397.2 ps at SS and
  411.1 ps at FF. The wires set these slews. Capacitance passes at
  every corner, and every port is buffered.
- A ``make signoff`` from a clean checkout has not been made.
- The block holds 142,165 synthesized cells (134,043 logic cells)
  against the specification's estimate of about 49,000. The sign-off
  size check, which allows 147,000 logic cells, passes.
- In shift mode the sign-off helper's mean-arrival measurement counts
  5,042 of the 29,771 ``clk`` registers and 8 of the 53 ``reg_clk``
  registers. The cause was not traced, so the shift-mode skew of section
  6.1 covers those registers only.
- The kit has no layout of the SRAMs (fakeram), so they are empty cells
  in the GDS, and their Liberty is typical only.
- The register map has no single source. The interface table and the RTL
  are kept by hand and checked against each other by every
  ``make views``.
- The abstract is checked at 4 and 12 fF of output load only, and the
  min view's shift is taken at 4 fF.
- The scan ports are left out of the abstract's check.
- Closing the slew limit needs another ECO, which routes every signal
  net again. A later run will renew every figure in these notes if the
  layout changes.
