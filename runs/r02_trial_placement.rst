.. ----------------------------------------------------------------------
.. r02_trial_placement.rst -- trial placement of the first netlist
.. ----------------------------------------------------------------------

=========================
r02 Trial placement
=========================

The netlist of r01 went through floorplan, power grid, scan flop
replacement and timing-driven global placement with repair_design
(4 threads). Placement took about 63 minutes.

.. code-block:: text

   stage                        place
   core                         553.0 x 138.2 um
   utilization                  0.5567
   cells                        258304
   scan_flops                   35258
   setup_wns_slow               -677.3 ps
   setup_tns_slow               -759664.7 ps
   hold_wns_fast                -12.5 ps
   start_utilization            0.5251
   placement_overflow           0.0998

All of the 400 worst setup endpoints were in u_proj. The worst path, from
``u_proj.u_lanes.magnitude_re`` to ``u_proj.u_power.pair_power``, held a
full 20-bit squarer and its sum in one stage, 1,627 ps of logic with
ideal clocks. Unit timing runs then found the u_cov adders at 980 to
1,040 ps, the u_trk subtract at about 1.6 ns and 40-bit ripple adders
in the u_sinr stages.

The fix is in the RTL: the multipliers and squarers of u_proj are split
into a partial-product stage and a final add, the u_cov sums are kept in
carry-save form with a split final add, u_trk and u_sinr get fast final
adders, and each unit is timed alone at 800 ps without wires before the
next placement. The check script and ``signoff --early`` passed on this
database. The run was not continued to detailed placement.
