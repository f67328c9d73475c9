.. ----------------------------------------------------------------------
.. r18_ci.rst -- clean-clone CI runs of the per-slot select RTL
.. ----------------------------------------------------------------------

======================================================
r18 Clean-clone CI runs of commits f7bbf71 and 8ea493c
======================================================

``.ci/run`` ran twice on a fresh clone with an empty HOME and an empty
build folder: on commit f7bbf71 (RTL of commit 02a88c3, with the
property proof added to CI) and on commit 8ea493c (the same RTL and
placement stages, with the shift exceptions and the routed-parasitics
change). Both passed all 13 steps, in 1,987 s and 2,078 s of step time:

.. code-block:: text

   === model-test passed in 22 s
   === cases-check passed in 19 s
   === unit passed in 269 s
   === four-state passed in 27 s
   === four-state-rejects-bad-input passed in 21 s
   === formal passed in 5 s
   === formal-rejects-bad-input passed in 5 s
   === function passed in 340 s
   === flow-place passed in 1160 s
   === floorplan-check-rejects-bad-input passed in 1 s
   === own-checks-reject-bad-input passed in 20 s
   === scan-check-rejects-bad-input passed in 1 s
   === early passed in 188 s
   13 passed, 0 failed

(figures of the run on 8ea493c). The function step passed the bench
(16 of 16), coverage and mutants, with survivors 4 and 25 of the all
draw as before; the verification plan (section 5) gives the reasons for
both.

Placement
=========

Synthesis gave 203,039 cells (35,066 flip-flops) in both runs, against
203,897 in r16: the synthesis of the same RTL varies between runs. The
placements differ as well:

.. table::

   ==================  =========  =========  =========
   Figure              r16        f7bbf71    8ea493c
   ==================  =========  =========  =========
   Setup WNS, SS (ps)  -42.3      -50.9      -10.1
   Setup TNS, SS (ps)  -124.7     -132.0     -14.1
   Placed cells        212,842    212,836    212,761
   ==================  =========  =========  =========

All three meet the bar of -58 ps. In each, the worst paths end in
u_proj.u_power (s8_value_re[40], s8_value_im[19]), behind the adder of
a projection lane and a long wire, and none is in u_sinr's load ports.

.. image:: r18_placement.png
