.. ----------------------------------------------------------------------
.. r03_placement.rst -- placement after the unit timing rework
.. ----------------------------------------------------------------------

===============================
r03 Placement after unit rework
===============================

The RTL of commit 14fc4bb, with every unit split for timing at the unit
level, went through the whole flow to detailed placement with ``make
flow-place`` (4 threads). Synthesis gave 200,007 cells (u_proj 84,131,
u_sinr 76,014), and ``signoff --only size`` counted 189,380 logic cells
against the 147,000 allowed. The floorplan came out at 533.5 x 133.4 um
(tall case), with setup slack of +133 ps with ideal wires. Global
placement ran for wire length and took about 4 minutes, repair_design
about 6.

.. code-block:: text

   stage                        detail_place
   core                         533.5 x 133.4 um
   utilization                  0.5351
   cells                        209595
   scan_flops                   34313
   setup_wns_slow               -594.2 ps
   setup_tns_slow               -226023.6 ps
   hold_wns_fast                -12.2 ps
   start_utilization            0.5309
   placement_overflow           0.0995

The worst path started at the stage tag that selects the twiddle rows of
u_proj and went through ten levels of BUFx2, each driving ten loads,
before it reached the elements (1,524 ps of arrival). ABC had built
these chains at synthesis without knowing the placement, and
repair_design does not rebuild a chain that already meets its slew. The
floorplan check failed one rule: two estimate pins sat at 273.08 and
273.18 um, inside the span given to the pin placer but past the capture
RAM, which snapped to 273.02 um.

Three fixes followed in commit d6deb85: each projection element
registers its own copy of the select, the place stage removes ABC's
buffers before global placement so that repair_design builds trees on
the placement, and repair_timing runs before legalization. The pin span
now stops 2% short of each end.
