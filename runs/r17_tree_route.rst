.. ----------------------------------------------------------------------
.. r17_tree_route.rst -- clock tree and global route of the r16 placement
.. ----------------------------------------------------------------------

=================================================
r17 Clock tree and global route of r16
=================================================

The placement of r16 (RTL of commit 02a88c3) went on through the clock
tree and global route with the stages of commit dccbf14, in its build
folder, on four threads for the tree and twelve for the router.

Clock tree
==========

The tree stage now frees the R flavor of the delay cells for hold
repair as well as the L flavor. The resizer then took HB4xp67_ASAP7_75t_R
for 17,161 of its 17,163 hold buffers, where r12 had 18,340 BUFx2 cells,
and the hold that it left at FF fell from -62.4 to -27.1 ps.

.. table::

   ============================  ==============  ==============
   Figure                        r12             r17
   ============================  ==============  ==============
   Setup WNS at SS               -32.8 ps        -8.1 ps
   Hold WNS at FF                -62.4 ps        -27.1 ps
   Hold buffers                  18,340 BUFx2    17,161 HB4xp67, 2 BUFx2
   clk skew, SS and FF           53.2, 38.5 ps   51.4, 40.4 ps
   reg_clk skew, SS and FF       10.0, 2.4 ps    11.5, 3.6 ps
   Cells                         237,144         237,625
   Stage time                    38 min          35 min
   ============================  ==============  ==============

Hold repair found 18,009 failing endpoints. The flow leaves scan_en
free so that the shift paths are repaired too; how many of the
endpoints are scan inputs was not counted.

Global route
============

.. code-block:: text

   M2             1617728        750433           46.39%             0 /  0 /  0
   M3             2274843        954230           41.95%             0 /  0 /  0
   Total          9804626       2595847           26.48%             0 /  0 /  0

   cells 240746, utilization 0.5932, wire 1.91 m, overflow 0
   setup_wns_slow -163.9 ps   setup_tns_slow -4291.9 ps
   hold_wns_fast  -55.4 ps

Setup at global route is worse than r13's -115.8 ps. The worst path
lies inside one projection element, from s3_x_im[0] to
g_twiddle.s4_carry_re[1], whose launch clock arrives at 717.7 ps and
capture clock at 572.5 ps: the branches that the tree balanced on
placement estimates differ by 145 ps on global-route parasitics. The
global-route figures of the flow come from an in-session estimate and
were not compared with an extraction here; r15 showed that the routed
figures of the flow can be far from sign-off's when taken in-session.

Netlist against RTL
===================

``signoff run --only rtl,equiv`` on this global route, after the
names stage, with the netlist of this synthesis:

.. code-block:: text

   FAIL  equiv        6 of 7 items passed, 81 s
   FAIL  rtl          7 of 8 items passed, 953 s

Each check's only failing item is a pending row with no miss under it:
every register pairs with the RTL's and the netlist equals the
synthesized one. The 14 registers of r12 that differed are gone with
the RTL change of commit 7641c92.

Open
====

- Detailed route, final database and sign-off of this chain.
- The branch skew on routed clock wires (145 ps at global route inside
  one element).
