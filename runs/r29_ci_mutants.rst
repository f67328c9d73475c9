.. ----------------------------------------------------------------------
.. r29_ci_mutants.rst -- mutant draw and CI after the new case segment
.. ----------------------------------------------------------------------

==================================================
r29 Mutant draw with the new codebook segment, CI
==================================================

Mutant draw
===========

``signoff run signoff/anemone_pmi.toml --only mutants`` on commit
ab7362e (the codebook run's fourth segment, and ``make unit-bad``) drew
the same 30 and 20 mutants as the draw of r23:

.. code-block:: text

   93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
   100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   survivor 5 (all): rtl/anemone_pmi_cov.sv:74: u_cov.wait_count[2] inverted ...
   survivor 22 (all): rtl/anemone_pmi_proj.sv:255: bit 3 of a constant inverted in 'tag_count[LANE_STAGE]' ...

Mutant 8 (a Booth row bit of multiply-add unit 0) is now caught by the
codebook run's fourth segment, whose two rank-4 reports put a product
of that unit on its truncation edge while two cophasings tie. Mutant
22 stays a survivor of the top-level runs and fails the projection unit
testbench (``make unit-bad``) in 3,584 of 4,096 lane cycles at every
seed tried. The verification plan, section 5, gives the reasons. The
twelve bench runs took 20.7 s of simulation together, against 21.2 s
before.

CI
==

``.ci/run`` on a fresh clone of commit 54847f9 (the grouped chain order
of r27 and the new step ``unit-rejects-bad-input``), with an empty
HOME, passed 16 of 16 steps in 47 minutes, at a lower priority beside
the detailed route of r28 and the tree stage of r27:

.. code-block:: text

   === unit-rejects-bad-input passed in 106 s
   === function passed in 673 s
   === flow-place passed in 1117 s
   === early passed in 282 s
   16 passed, 0 failed

Its function step caught 28 of 30 and 20 of 20 mutants, and coverage
passed (99.837% of lines, 99.72% of branches). Its stitch stage, on
eight threads, gave the same chains as the four-thread run of r27
(77,618 um of scan wire, 4,504 hops between clock nets).
