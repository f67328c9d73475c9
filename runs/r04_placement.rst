.. ----------------------------------------------------------------------
.. r04_placement.rst -- placement with per-element select copies
.. ----------------------------------------------------------------------

====================================
r04 Placement, select copies merged
====================================

Commit 62fc444 ran ``make flow-place`` through detailed placement (4
threads). Synthesis gave 199,903 cells, floorplan, grid and scan were
unchanged from r03, and placement took about 12 minutes with
repair_design. The floorplan check passed every rule, and the picture
below shows the grid quad and accumulators at the west end, the
estimate RAM on the north edge over the projection, and the capture and
covariance RAMs east of it.

.. image:: r04_placement.png

.. code-block:: text

   stage                        detail_place
   core                         533.5 x 133.4 um
   utilization                  0.5354
   cells                        209617
   scan_flops                   34313
   setup_wns_slow               -682.3 ps
   setup_tns_slow               -265634.7 ps
   hold_wns_fast                -12.2 ps
   start_utilization            0.5309

A second run of the same commit, in a clean clone by ``.ci/run`` on 4
threads, reached detailed placement in 24.5 minutes of flow time and gave
-695.1 ps, so placement results at this size differ between runs by
about 2% of the period.

The worst paths are still the twiddle selects of u_proj, now from one
stage tag through 13 levels of BUFx2 before the element's row logic:

.. code-block:: text

   u_proj.tag_count[0][28]$_DFF_P_/QN        89.73
   u_proj._76858_/Y (BUFx2_ASAP7_75t_L)     172.72   fanout 10
   ...                                               12 more BUFx2, fanout 10
   u_proj._111380_/Y (BUFx2_ASAP7_75t_L)   1362.31
   u_proj._121940_/Y (AND4x1_ASAP7_75t_R)  1493.60
   ...g_element[2]...s4_sum_im[13]/D       1786.56   slack -682.34

The flip-flop count of u_proj did not grow, so synthesis merged the
eight per-element copies of the select back into one register, as flat
synthesis does with equal registers. ABC then drives the merged net as a
chain of buffers. Removing ABC's buffers before placement (tried in the
same commit series) left repair_design to fix only slew and load, and
the slack fell to -898 ps, so it was dropped. Setup repair on this
database ran for more than six minutes without finishing its first
pass, which put it outside the CI budget and into a stage of its own
(``make repair``), not yet completed.

The next fixes are to keep the per-element copies through synthesis
(a keep attribute on the copies), to stop ABC from chaining buffers on
high-fanout nets, and then to run the repair stage. Placed slack is far
outside the target of -58 ps, so the placed-timing criterion is open.
