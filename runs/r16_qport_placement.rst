.. ----------------------------------------------------------------------
.. r16_qport_placement.rst -- placement with per-slot load-port selects
.. ----------------------------------------------------------------------

=================================================
r16 Placement with a select register per slot
=================================================

The clean-clone run r14 (RTL of commit 7641c92) missed the placed-slack
bar of -58 ps by 1.8 ps. Its worst paths started at one register,
u_sinr.u_engine.g_load[0].u_qport.p_1[0], into which flat synthesis had
merged the slot selects of both load ports, and which drove the slot
multiplexers of both ports through five levels of BUFx2 cells.

Commit 02a88c3 gives every slot of a load port its own kind-group, beta
and p registers, each kept through synthesis, and writes the slot
multiplexers slot by slot. A trial with one kept block for all slots
showed that Yosys still merged the equal bits of one register, so each
slot's registers stand in a generate block of their own. The sinr unit
testbench passed under Verilator and Icarus, and the signoff lock,
design, bench (16 of 16), coverage and mutant checks passed on this RTL
(mutants of the all draw 28 of 30, control 20 of 20, with the same two
survivors as before, 4 and 25).

``make flow-place`` ran on that commit in a build folder of its own with
4 threads. A first attempt was killed by the kernel for lack of memory
during placement, while the detailed router of r15 ran beside it; the
repeat ran alone.

Figures
=======

.. code-block:: text

   unit     cells    flops        stage          detail_place
   u_proj   85131    10042        core           537.8 x 134.5 um
   u_sinr   78353    15647        utilization    0.5351
   total   203897    35024        cells          212842
                                  scan_flops     35013
                                  setup_wns_slow -42.3 ps
                                  setup_tns_slow -124.7 ps
                                  hold_wns_fast  -12.4 ps

.. table::

   ====================  ===========  ===========
   Figure                r14          r16
   ====================  ===========  ===========
   Setup WNS, SS (ps)    -59.8        -42.3
   Setup TNS, SS (ps)    -442.3       -124.7
   Hold WNS, FF (ps)     -12.5        -12.4
   Synthesized cells     201,791      203,897
   Placed cells          211,405      212,842
   ====================  ===========  ===========

The load ports' selects add 2,100 cells to u_sinr. No load-port path is
among the worst now. The worst path is an adder of the projection's
lanes, whose result runs to u_proj.u_power.s8_value_re[40] over two
BUFx10 repeaters (130 ps of wire), so the spread between placements
comes from where the placer puts the lanes against the power unit:

.. code-block:: text

   u_proj.u_lanes.g_lane[1].h1_inverted_re[0]$_DFF_P_/QN   fanout 6    118.40
   u_proj._91554_ ... _91610_ (MAJx2 carry chain, 20 cells)         994.21
   wire10/Y (BUFx10_ASAP7_75t_R)                                    1045.77
   wire9/Y (BUFx10_ASAP7_75t_R)                                     1122.82
   u_proj.u_power.s8_value_re[40]$_DFF_P_/D               slack     -42.33

The floorplan check and the scan chain check passed on this placement
(starting utilization 0.5301, outline 4.000, 35,013 scan flip-flops in
16 chains).

Open
====

- The bar is met in this run and in r12 (-1.3 ps). The clean-clone CI
  run of the landing commit is the next placement of the same RTL.
- The lane-to-power wire is the next path to shorten if a placement
  misses the bar again.

.. image:: r16_placement.png
