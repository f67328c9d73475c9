.. ----------------------------------------------------------------------
.. r08_clock_route.rst -- clock tree and global route of the full design
.. ----------------------------------------------------------------------

==============================================
r08 Clock tree and global route, full design
==============================================

The clock tree and global route stages ran on the detailed placement of
r06 (RTL of commit cd27167), with the clock tree stage of commit 593a420
and the global route stage of commit a1b9f67. Nothing here comes from
a clean rebuild.

Clock tree
==========

The trunk of BUFx16f runs from the clock pin on the west edge to the
middle of the core and along the centre line to 16 regions (8 columns
by 2 row bands), each with a register tap and a gate tap. 181 clock gate
copies keep every gated branch inside one region, the tree builder runs
below the taps, and delay cells balance the mean latency of the
branches. The SRAM clock pins are taken off the tree first and joined
after it, about 50 ps ahead of the registers that feed them. The SDC is
read again on the propagated clocks, then setup and hold are repaired
with the slow and fast corners loaded.

.. code-block:: text

   cells                        238371
   utilization                  0.5792
   setup_wns_slow               -12.6 ps
   setup_tns_slow               -12.6 ps
   hold_wns_fast                -66.5 ps
   hold_tns_fast                -21427.1 ps
   gate_copies                  181
   clock_delay_cells            1076
   hold_buffers                 19335
   insertion_clk_slow           680.6 ps
   skew_clk_slow                49.5 ps (655.3 to 704.7)
   skew_clk_fast                40.8 ps (420.6 to 461.4)
   skew_reg_clk_slow            8.7 ps (151.4 to 160.1)
   skew_reg_clk_fast            2.5 ps (85.7 to 88.2)

Clock skew over each domain's flip-flops is within the 80 ps target at
both loaded corners (TT is not loaded in the flow). Nine SRAMs lead
their input registers by 51 to 57 ps at FF; u_trk.u_grid_2 leads by 16
ps only, because its buffer hung on the output of a weak delay cell.
The stage took 45 minutes, 21 of them in the branch balance, which
searched the whole timing graph after each edit.

The same stage with a reworked balance (commit of the next day's tree
files: the tree is mapped once, chains of mixed delay cells are edited
in place ahead of the tap and gate pins, and the SRAMs join inside the
balance) ran on the same placement as a trial:

.. table::

   ==============================  ================  ================
   Figure                          r08 stage         reworked balance
   ==============================  ================  ================
   clk skew SS / FF (ps)           49.5 / 40.8       49.7 / 40.3
   clk insertion SS (ps)           680.6             656.7
   SRAM leads at FF (ps)           16 to 57          48.4 to 57.8
   delay cells                     1,076             619
   setup WNS / hold WNS (ps)       -12.6 / -66.5     -6.7 / -63.2
   hold buffers                    19,335            18,871
   stage time                      45 min            33 min
   ==============================  ================  ================

The reworked balance is committed for the next chain; r08 continues on
the first tree.

Hold at the input ports
=======================

The worst hold paths are the estimate inputs into u_ebuf.beat and the
register inputs into u_regs.hold_*. Repair stopped at -66.5 ps with
RSZ-0064. The port budgets take their clock from the register nearest
the mean arrival, which the SDC chose when it was read, before the
parasitics were estimated. With parasitics that register sits 56 ps
ahead of the mean at FF:

.. code-block:: text

   u_sinr.u_engine.g_value[122].word[20]$_DFF_P_/CLK   382.92   reference
   input external delay                                  0.00
   est_data[94] -> hold2714 (BUFx2) -> beat[94]/D      395.47   arrival
   u_ebuf.beat[94]$_DFF_P_/CLK                         444.50
   clock uncertainty 8.00, library hold 5.21           457.71   required
                                                       -62.24   slack

So the flow's port budgets are 56 ps harsher than they would be with
the reference chosen on the estimated clock, and the stages after the
tree must read the SDC once parasitics are in place.

Global route
============

The first global route stalled: scan_en, which the SDC holds at 0 and
the resizer therefore never buffered, drove 35,390 pins, and the
router's maze pass spent over 20 minutes in one extra iteration on it
(a stack sample showed FastRouteCore::setTreeNodesVariables inside
mazeRouteMSMDOrder3D). The stage now lifts the case analysis for one
repair_design, which put 3,109 buffers on scan_en, and restores it.

Repair on global-route parasitics was tried next and dropped: the
resizer reroutes the design after every hold buffer
(RepairHold::makeHoldDelay into GlobalRouter::updateDirtyRoutes), and
one hold pass over 6,337 endpoints had not ended after 20 minutes.
Pin access, 26 minutes at 12 threads, is left to the detailed router.

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1607197        733870           45.66%             0 /  0 /  0
   M3             2268840        952692           41.99%             0 /  0 /  0
   M4             1747969        487733           27.90%             0 /  0 /  0
   M5             1756802        227159           12.93%             0 /  0 /  0
   M6             1190331        209946           17.64%             0 /  0 /  0
   M7             1194632         31580            2.64%             0 /  0 /  0
   Total          9765771       2639588           27.03%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1929406 um

   stage                        global_route
   utilization                  0.5884
   cells                        241480
   setup_wns_slow               -47.8 ps
   setup_tns_slow               -3234.1 ps
   hold_wns_fast                -76.9 ps
   hold_tns_fast                -24876.5 ps
   overflow                     0

The chosen floorplan routes globally with no overflow after three of
the router's extra iterations, and no layer is above 46% of its derated
resource, which closes R10 for this floorplan. Setup at global-route
parasitics is -47.8 ps (u_sinr engine and u_proj power paths) and hold
-76.9 ps at the estimate inputs, both left to an ECO on the routed
database.

Detailed route
==============

Detailed routing of the global-route database did not finish. The first
attempt stopped at once, because the router refuses its own layer flags
(DRT-0509). The second grew to 46 GB within iteration 0 with the maze
log switched on and was stopped. The third, without the maze log, was
killed by the kernel for lack of memory at 45 GB, 18 minutes in:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       elapsed time = 00:02:13, memory = 23356.45 (MB).
       Completing 20% with 0 violations.
       elapsed time = 00:05:12, memory = 40744.33 (MB).
   Command terminated by signal 9
   Out of memory: Killed process 18506 (openroad.bin) anon-rss:44995268kB

A fourth attempt ran with a 48 GB swap file added. Its first
iteration went on past the physical memory, with the router's resident
size held near 45 GB and the rest in swap, and was stopped at 70% after
31 minutes, to leave the machine to other runs:

.. code-block:: text

       Completing 20% with 0 violations.
       elapsed time = 00:04:55, memory = 40772.36 (MB).
       Completing 30% with 15858 violations.
       elapsed time = 00:08:18, memory = 44946.57 (MB).
       Completing 50% with 27938 violations.
       elapsed time = 00:19:34, memory = 41203.46 (MB).
       Completing 70% with 30167 violations.
       elapsed time = 00:30:44, memory = 45364.02 (MB).
   Swap in use at 70%: 26 GB

Pin access took 9.5 minutes on 12 threads and track assignment used
about 6 GB. The memory of iteration 0 grows with the share of the die
already routed, about 17 GB for each of the first two tenths and about
71 GB in all at 70%, so the first iteration alone needs well over the
machine's 48 GB, and once it swaps a tenth takes about twice as long. The cause is the
design's size: 241,480 cells and 1.93 m of global wire, against about
49,000 planned cells. No GDS, final netlist or sign-off run of the
routed design exists.

Open after this run
===================

- Detailed routing needs more memory than the machine has at this size;
  the design must shrink toward its planned size, or the routing be
  split.
- Repair after routing (setup, the input hold, slew) as an ECO stage.
- The SDC is read before the parasitics are estimated, so the port
  budgets' reference register is off the mean by tens of ps; the stages
  after the tree must estimate first and read the SDC after the
  balance.
- TT is not loaded in the flow, so skew and slew at TT are not measured.
