.. ----------------------------------------------------------------------
.. r06_placement.rst -- placement after the projection and SINR rework
.. ----------------------------------------------------------------------

=====================================================
r06 Placement after the projection and SINR rework
=====================================================

The RTL of commit cd27167 (the projection and SINR timing rework) with
the synthesis delay target at 700 ps ran ``make flow-place`` through
synthesis, floorplan, grid, scan replacement, placement, scan stitching
and detailed placement (4 threads). The build folder's settings file
held back-end sections that are now in ``flow/backend_settings.tcl``;
the settings that synthesis and placement read are those of the commit.
The clean-clone CI run of the same commit repeats the stages and is
recorded in r07.

What changed against r04
========================

- u_proj: every element keeps its own copy of the twiddle select and of
  the stage tag (a keep attribute on each copy, so that synthesis no
  longer merges the eight copies into one register driven through a
  chain of 13 buffers); the operand file is storage only, with one-hot
  reads for each element; the squares use a Baugh-Wooley array; and the
  sum y = H0 + H1 has a pipeline stage of its own (stage 8 of the
  power unit), so the beam powers come one cycle later, which stays
  inside the report schedule.
- u_sinr: the multiply-add units, the reciprocal's Newton step and the
  report tail have shorter cones per stage, and the schedule package
  was regenerated for the new latencies.
- Synthesis maps for a 700 ps delay target in place of 850 ps.

Figures
=======

.. code-block:: text

   unit     cells    flops macros        stage          detail_place
   u_regs     784      186      0        core           536.8 x 134.2 um
   u_seq     1652      543      0        utilization    0.5351
   u_ebuf    1170      473      1        cells          211382
   u_proj   85131    10042      0        scan_flops     34997
   u_acc     1545      428      2        cell_area      31137.3 um2
   u_trk     9165     1416      4        setup_wns_slow -36.7 ps
   u_cap    12975     3996      2        setup_tns_slow -61.6 ps
   u_cov    11362     1807      1        hold_wns_fast  -12.4 ps
   u_sinr   76235    15687      0
   u_out     1609      464      0        place: start utilization 0.5304,
   total   201647    35050               placement overflow 0.0988

.. table::

   ====================  ===========  ===========
   Figure                r04          r06
   ====================  ===========  ===========
   Setup WNS, SS (ps)    -682.3       -36.7
   Setup TNS, SS (ps)    -265,634.7   -61.6
   Failing endpoints     1,529        4
   Hold WNS, FF (ps)     -12.2        -12.4
   Synthesized cells     199,903      201,647
   Placed cells          209,617      211,382
   ====================  ===========  ===========

Slack is at SS with 5% OCV and 35 ps of setup uncertainty, with scan
flops and clock gates in and ideal clocks. The worst setup slack of
-36.7 ps is within 5% of the 1162.5 ps period (-58 ps), which meets the
placed-timing criterion of the trial netlist. Only four endpoints fail:

.. code-block:: text

   u_proj.g_element[3].u_element.g_twiddle.s4_low_re/D   -36.74
   u_proj.u_power.s8_value_re[40]/D                       -14.40
   u_proj.u_power.s9_sum[19]/D                             -6.92
   u_seq.pending[3]/D                                      -3.49

The worst path starts at one element's s3_x_im bit, whose QN drives
seven loads at a slew of 288 ps, through an inverter of fanout 7 and a
15-level adder row:

.. code-block:: text

   s3_x_im[11]/QN  (SDFHx1)     fanout 7  slew 287.90   155.73
   _107596_/Y      (INVx1)      fanout 7  slew 202.44   386.79
   _107957_/Y      (OR3x1)                             497.68
   ...             XNOR2, MAJ, AO21 adder cells       1044.86
   s4_low_re/D                                  slack  -36.74

A stronger driver for the scan flop's QN (the flop has no larger size
with scan) or a buffer split at placement would take most of the first
two stages' 387 ps; that is left to repair after the clock tree.

The scan stitch gave 16 chains of 53 (reg_clk) and 2,329 to 2,330
flip-flops (clk), with 50,512 um of scan wire, and the chain check passed
all its rules. The picture shows the SRAM columns at the west end and
the logic spread over the rest of the 4:1 outline.

.. image:: r06_placement.png

Open after this run
===================

- The design is about four times the planned 49,000 placed cells, at
  LANES = 8 (u_proj and u_sinr, as in r01).
- The floorplan case has not been routed globally yet (R10).
