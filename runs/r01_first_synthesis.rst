.. ----------------------------------------------------------------------
.. r01_first_synthesis.rst -- first synthesis and unit cell counts
.. ----------------------------------------------------------------------

===============================
r01 First synthesis (LANES = 8)
===============================

The first full-size synthesis ran on the RTL of commit a1b093c with
``make synth`` (Yosys, ASAP7 LVT and RVT at SS, ABC for delay at
850 ps). It is the unit re-estimate that review finding R11 asks for.

.. code-block:: text

   unit     cells    flops
   u_regs     788      186
   u_seq    1,651      543
   u_ebuf   1,170      473
   u_proj  85,960    9,263
   u_acc    1,545      428
   u_trk    8,627    1,361
   u_cap   12,461    3,633
   u_cov   12,537    4,340
   u_sinr  94,530   14,612
   u_out    1,609      464
   total  220,897   35,311

The design maps to about 221,000 cells against the planned 49,000, or
4.5 times. Of these, 35,258 are flip-flops, 15,787 are inverters (the
only flip-flop with a scan twin has an inverted output) and 13,561 are
buffers that ABC adds for delay. The excess is in the arithmetic units.
The projection's eight pre-twiddle elements and power sums follow from
section 4.3 of the specification, and LANES = 4 would save only the lanes
and squarers (66,000 cells for u_proj against 79,000 at the unit level).
The SINR search keeps 68 entries and 184 floating-point values in
flip-flops, and its ten multiply-add units take 28,000 cells.

LANES stays 8, because LANES = 4 removes less than a tenth of the total
and nearly doubles the subband period. The planned cell counts of the
plan were estimates and are not met. The figure is stated in the README,
and the logic size check of the sign-off limits (1.5 times 98,000 cells)
is listed as open.

The floorplan that follows from this area at 53% utilization is
553.0 x 138.2 um, which is above 84.24 um, so the tall case of the
specification (section 8.1) applies.
