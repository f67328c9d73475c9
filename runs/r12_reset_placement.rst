.. ----------------------------------------------------------------------
.. r12_reset_placement.rst -- placement and tree with a fixed reset synchronizer
.. ----------------------------------------------------------------------

=================================================
r12 Placement and clock tree, reset synchronizer
=================================================

The flow ran from synthesis to the clock tree on the RTL of commit
9b0c9d3, with the placement stage of commit d702309 and the tree stage
of commit 194a867, in the build folder, on four threads.

Placement
=========

In r11 the worst placed paths started at the core reset synchronizer,
wherever the placer had left it, and needed seven wire buffers and
650 ps to reach u_cov's counters. The placement stage now fixes both
stages of u_core_reset_sync, before global placement, on the free site
nearest the middle of the core:

.. code-block:: text

   u_core_reset_sync.stage1$_DFF_P_ placed at 270216 67500 R0
   u_core_reset_sync.q$_DFF_P_ placed at 271566 67500 R0

.. table::

   ============================  ==============  ==============
   Figure                        r11             r12
   ============================  ==============  ==============
   cells after detailed place    211,431         211,526
   setup WNS at SS (ps)          -283.5          -1.3
   setup TNS at SS (ps)          -4,236.5        -1.3
   hold WNS at FF (ps)           -12.2           -12.3
   starting utilization          53.0%           53.05%
   ============================  ==============  ==============

The worst placed path is now inside u_proj (a lane's h0 input from the
element stage), and no reset path is among the ten worst endpoints.
Synthesis gave the same 201,812 cells as in r11; its net numbering
still varies between runs, so this is one placement of the RTL, not a
spread.

Clock tree
==========

The reworked balance of commit c4f664e ran from the flow for the first
time. The SDC is now read again once the clock wires have parasitics,
and again after the balance.

.. code-block:: text

   cells                        237144
   utilization                  0.5777
   setup_wns_slow               -32.8 ps
   hold_wns_fast                -62.4 ps
   hold_tns_fast                -18105.9 ps
   gate_copies                  166
   clock_delay_cells            601
   hold_buffers                 18340
   skew_clk_slow                53.2 ps (622.7 to 675.9)
   skew_clk_fast                38.5 ps (401.7 to 440.2)
   skew_reg_clk_slow            10.0 ps (152.2 to 162.2)
   skew_reg_clk_fast            2.4 ps (86.9 to 89.3)

All ten SRAMs lead their input registers by 49.7 to 58.0 ps at FF. The
stage took 38 minutes, 15 of them in the balance.

Setup misses by 32.8 ps on u_proj's lane inputs and power sums and on
one clock gate enable of the SINR engine. Hold misses at the estimate
input ports by up to 62.4 ps. Reading the SDC on parasitics did not
change that: the reference register of the port budgets,
u_sinr.u_engine.g_value[172].word[20], arrives at 359.1 ps on its early
(0.95) clock path at FF, while u_ebuf.beat[78] captures at 434.0 ps on
its late (1.05) path, so the budget's hold miss is the skew between
the two branches plus the 10% spread of the clock derates.

Hold repair reported RSZ-0064 after 18,168 failing endpoints and
inserted 18,340 buffers, every one of them a BUFx2_ASAP7_75t_R (11.6 ps
at FF), although the HB delay cells were freed just before it. The ECO
stage therefore frees the delay cells before the resizer's first
command.

Netlist against the RTL
=======================

signoff's rtl and structure checks ran on the detailed placement
(``--only rtl,structure``). Structure passed, and rtl paired 35,806 of
35,820 registers, against 68 misses in r10 before the reciprocal's seed
change:

.. code-block:: text

   fail registers: 14 of 35820 registers' next states differ from the RTL:
        u_sinr.u_engine.u_recip.residual_3[0], ... and 9 more
   note: 14 registers of the RTL have no partner:
        u_sinr.u_engine.u_recip.estimate_5[0], u_sinr.u_engine.u_recip.residual_sum_2[1],
        u_sinr.u_engine.u_recip.residual_sum_2[0], u_sinr.u_engine.u_recip.residual_carry_2[6],
        u_sinr.u_engine.g_fma[9].u_fma.product_sum_1[0] and 9 more

The unpaired registers are bits that synthesis removes (bit 0
of each FMA's product sum, and four bits of the reciprocal's Newton
step), and the 14 residual bits of the reciprocal that they feed are
the only misses. The RTL change that stops registering those bits is
left for the next chain, since this one was already in detailed
routing.

Early sign-off
==============

``signoff run --early`` on the global placement (build/place), as CI
runs it, passed:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  placement    2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   figures: timed_endpoints=1.4195e+05 exceptions=15 excepted_endpoints=274

The floorplan and scan chain checks of ``make check-floorplan`` passed
on the detailed placement (utilization 0.5305, 4.000 outline, 34,961
scan flip-flops in 16 chains of 2,327 to 2,328 in the core domain).

Not checked here
================

The tree stage's log was overwritten by a restart of make that was
stopped at once, so the figures above come from its report files. TT is
not loaded in the flow.

.. image:: r12_placement.png
