.. ----------------------------------------------------------------------
.. r09_reset_fix.rst -- tracking scan flag after reset
.. ----------------------------------------------------------------------

=====================================
r09 Tracking scan flag after a reset
=====================================

The signoff command's gate-level simulation of the synthesized netlist
(run on the clock-tree database of r08) failed in every bench run that
starts from all flip-flops at one, while the three random starts passed:

.. code-block:: text

   fail synth/test=regport,seed=1: fails from ones: BENCH FAIL 345.959 ns:
        register 08 expected 00000000 got 00000080
   fail synth/case=workload: fails from ones: BENCH FAIL seg 0 cycle 23846:
        report word 9 at edge 23847: expected 0000000121600704, got 00000001256ff704

STATUS bit 7 is the tracking-valid flag of resource 3. In u_trk the
scan flag scan_active sits on the gated update clock, whose enable is
low during a reset, so the flag keeps its power-up value through the
reset. With the flag at 1 and the scan beam at 255, the scan ends in the
first cycle after the reset and marks resource 3 as tracked, and its
first report then carries tracking-valid and the wrong i1. A random start
meets that state in about one of 512 runs, and the four-state reset
simulation cannot see it, because Icarus takes the else branch of an
unknown condition.

The fix opens the update clock during a reset (rst joins the gate's
enable), so scan_active clears at the second reset edge, well inside the
minimum reset of 35 clk cycles. The first register-port run of the bench
now starts from all ones, so the bench catches the fault in RTL.

.. table::

   ===================================  ===================  ===================
   Run                                  before the fix       after the fix
   ===================================  ===================  ===================
   bench, regport from all ones         FAIL (0x80 read)     PASS, 16 of 16
   gatesim of the synthesized netlist   2 of 13 items        12 of 12 synth items
   coverage, lines / branches           99.75% / 99.61%      99.92% / 99.90%
   mutants, all / control draw          27 of 30 / 20 of 20  27 of 30 / 20 of 20
   ===================================  ===================  ===================

Synthesis of the fixed RTL gave 201,779 cells and 35,050 flip-flops.
The unit testbenches and the four-state reset simulation pass. The
routed layout of r08 is of the RTL before this fix, so its final-netlist
gate-level runs still fail from all ones. Every other register on a
gated clock was read in the RTL and drives only data whose users are
qualified by reset flops; that is a reading and four start states of
simulation, not a proof.
