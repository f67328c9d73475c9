.. ----------------------------------------------------------------------
.. r05_function.rst -- testbench and mutant runs of the signoff command
.. ----------------------------------------------------------------------

==================================
r05 Testbench and mutant runs
==================================

These runs of ``signoff`` judged the RTL of commit 62fc444 (the mutant
run used the same RTL and the final ``extremes`` case before it was
committed there).

``signoff run signoff/anemone_pmi.toml --only lock,design,bench`` passed
16 of 16 items with all twelve runs, in 17.6 s of RTL simulation.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   figures: bench_report_cycles=7332

The first mutant run, before the ``extremes`` case, caught 19 of 30 in
the all draw. Its survivors were bits of the projection squarer and
element sums, of the SINR multipliers and alignment, the log2
saturation, a load-port floor bit, a covariance window bit and a
report-tail state bit. No case reached full-scale estimates, exact
beam-power ties or saturating SINR. The ``extremes`` case drives those,
and the second run gave:

.. code-block:: text

   all      80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
   control  100 % (at least 70), 20 of 20 caught

Six survivors remain. Three cause errors below one LSB that no case
turns into a report change yet (a Booth row bit of one multiply-add
unit, a carry of projection element 2, a Newton correction row
constant). The covariance read window opening early is masked by
``capture_ready``, the report-tail state bit only adds writes that the
send state overwrites, and a top bit of the leading-zero tree may be out
of reach of 32-bit entries. They are listed as open, and the design was
not changed to remove them.

Before these runs, the mutant run's simulation of the RTL as Yosys
reads it failed while the Verilator run of the same RTL passed. The
report tail wrote the subband nibbles with two variable part-selects
into different words of one packed array under an if/else, which the
SystemVerilog reader in Yosys drops. The tail now writes each nibble
under a decoded constant index (commits 63fbcbb and 247ffdd).
