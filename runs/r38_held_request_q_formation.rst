.. ----------------------------------------------------------------------
.. r38_held_request_q_formation.rst -- RTL change after freeze, flow to the ECO
.. ----------------------------------------------------------------------

=============================================================
r38 Held register requests, exact Q formation, detailed route
=============================================================

The RTL changed after freeze for two faults that a test shows, and the
scan shift check moved to the final netlist. The change is commit
23b58f3, which renews the freeze list; the scan check is commit e215c96.
This run takes the new RTL from synthesis through the detailed route
and the ECO stage, and repeats the stages to the global route on the
previous RTL (commit 95bb65b, RTL of a83f1ad) on this machine.

Held register request
=====================

A master may hold ``reg_req`` through a register-side reset, and the
interface (section 6.3) allows a write that meets that reset to be
performed once or not at all. The register-side reset cleared the
request level and ``reg_ack``, the core side dropped its acknowledge as
soon as the request level fell, and after the reset the same held
request started a second access. A held CLEAR of a tracked resource
then left its clear pending after a report had taken it, and a held
counter clear erased an error counted in between.

The register side now keeps a record of the held request (started, and
acknowledged by the core) that its reset does not clear, and the core
side holds its acknowledge until the reset has ended. A request that
the core has performed is acknowledged again after the reset, with
``reg_rdata`` reloaded, and no new access starts. The register unit
testbench (``tests/unit/front``) gains a master outside the register
reset, the held CLEAR case, a held counter clear with an error counted
inside the reset, a sweep of reset start times for held reads and
writes with and without a core reset, a synchronizer model whose first
stage takes a change less than 1162.5 ps before an edge at that edge or
the next (seeds 1 to 4), and a check that the core acknowledge is held.

.. code-block:: text

   previous RTL:  held CLEAR performed 2 times
                  HDR_ERRORS after a clear held through a register reset:
                  read 00000000 from 09, expected 00000001
                  BENCH FAIL, 245 to 267 errors a seed
   current RTL:   BENCH PASS at seeds 1 to 4

u_regs grows from 784 to 796 cells (two flip-flops).

SINR search at ranks 3 and 4
============================

A one-subband first report with noise variance 138 on a few-path
channel (the 16 beats are in ``model/tests/test_sinr_accuracy.py``)
reported RI = 4: the specified arithmetic gave candidate 19 (rank 4)
1,132 and candidate 11 (rank 3) 1,112 in 1/32 bit/s/Hz, where the
definition of section 4.8 gives about 1,010 and 1,099. The 45-degree
rotation with the constant 11585 / 2^14, truncated, and the entry shift
of the half-array Gram made a nearly rank-deficient Gram indefinite, and
the pivot floor replaced the negative pivot that followed.

The half-array entries are now stored without the shift (bound
4 x 11,588^2 < 2^30, specification 4.6), and ranks 3 and 4 form Q with
8 fraction bits, with K = round(2^24 / sqrt 2) for the rotation
(section 4.8.1). The channel now reports rank 3 with i1 = (0, 0, 1),
candidate 11 at 1,099 against candidate 19 at 1,011, every layer within
1/32 of the definition. ``python3 model/tests/test_sinr_accuracy.py
--draws 2000 --deviation D`` gave, as hypotheses with a layer more than
2/32 from the definition (largest error):

.. code-block:: text

   deviation  rank 3 before         rank 3 after    rank 4 before          rank 4 after
   100        284 of 17,937 (37)    0 of 17,938     1,603 of 17,918 (176)  13 of 17,954 (5)
   1,000      0 of 18,618 (2)       0 of 18,618     56 of 19,636 (70)      33 of 19,635 (30)
   6,700      0 of 17,796           0 of 17,796     74 of 19,281 (79)      60 of 19,281 (78)

Ranks 1 and 2 have no such hypothesis before or after. Every remaining
rank 4 miss is within 2/32 by an exact inverse of the same loaded
matrix, so it comes from the 16-bit floating-point working format. The
rank 4 assertion of that test stays in as a strict expected failure.

u_sinr grows from 54,247 to 58,079 cells and u_cov from 11,446 to
11,485 (flow synthesis). The unit testbench's window times are
unchanged (488 and 481 cycles mixed, 487 and 483 alternate, tail 82).

Working format
--------------

The remaining rank 4 error was weighed against a wider working format
in a scratch emulation of the search, not kept in the repository, with
an exact reciprocal and log2 in place of the tables, on random
coefficient channels (3,000 draws at each of three amplitudes):

.. code-block:: text

   mantissa bits   18            19           20           22
   rank 4 misses   14 of 14,373  4 of 14,373  0 of 14,373  0 of 14,373

That needs 20 bits or more in every multiply-add unit, the reciprocal,
and every value register of the search. A hierarchical synthesis of
u_sinr of the previous RTL gives each of the five multiply-add units
about 2,900 cells and the value registers and their selection about
13,600, which puts such a format near 11,000 cells more, against the
size check's margin of about 9,000 logic cells on the current RTL. The
same emulation also showed that on channels of one to three strong
paths with little estimation noise, even 24 bits miss on a few percent
of rank 4 hypotheses, because the mean layer SINR does not bound the
condition of the matrix. The format was therefore not changed, and the
specification states what the named experiment gives.

Flow on the new RTL
===================

``make global_route THREADS=8`` with its own build folder:

.. code-block:: text

   stage          previous RTL (95bb65b)        new RTL (23b58f3)
   synthesis      142,292 cells                 146,013 cells
   floorplan      core 479.52 x 119.88 um       core 483.84 x 120.96 um
   detail place   -41.5 ps, TNS -3.08 ns        -48.6 ps, TNS -2.02 ns
   clock tree     -15.0 ps, hold +6.2 ps,       +1.0 ps, hold +7.5 ps,
                  skew 42.5 ps at SS            skew 40.6 ps at SS
   global route   -211.6 ps, TNS -10.24 ns,     -66.0 ps, TNS -5.45 ns,
                  hold -16.9 ps, overflow 0,    hold -3.9 ps, overflow 0,
                  1.450 m of wire               1.461 m of wire
   stage times    55 min to global route        47 min to global route

The previous RTL's clock tree and global route figures equal r33's,
so the flow repeats on this machine. On the new RTL the global route's
ten failing endpoints are all in the SINR tail (subband_word_high, from
offset_subband through the offset packing), where r33's were the enable
nets of the leaf gate copies. The new RTL has 1,548 gate copies and
7,098 hold buffers after the tree (1,650 and 7,526 before). The outline
follows the starting utilization of 53%, so the new RTL's larger cells
lengthen the core by 4.3 um.

.. image:: r38_placement.png

Checks
======

A clean clone of commit e215c96, run by ``.ci/run`` with an empty HOME
(30 min), passed 15 of 16 steps: the model tests (118 passed and the
rank 4 expected failure), the freeze check, the cases, every unit
testbench, the four-state reset, the proof, the function run of the
sign-off command (bench 16 of 16 with report cycles 13,220, coverage
99.84% of lines and 99.72% of branches, mutants 28 of 30 and 18 of 20),
the flow to detailed placement and the early check. The freeze check's
bad input failed, because that list is written from the freeze list and
had not been renewed with it. Commit ba33097 renews it, and
``make rtl-freeze-bad`` then passes (three differences found). A clean
clone of commit adf28bb then passed all 16 steps in 34 min.

``signoff run --only size`` on the new synthesis:

.. code-block:: text

   pass cells: 1.376e+05 cells (at most 1.47e+05), buffers and ties aside; 98000 planned
   figures: synth_cells=1.4589e+05 logic_cells=1.376e+05 registers=30230

Detailed route
==============

``make detail_route THREADS=14`` on the new RTL's global route (1 h 38
min, peak 41.0 GB) ended with no violation after eight iterations:

.. code-block:: text

   violations after each iteration
   182,282  13,463  6,616  435  57  8  8  0

   setup -96.6 ps at SS (TNS -3.30 ns), hold -11.0 ps at FF, on the
   router's SPEF; antennas 0

r33's detailed route of the earlier RTL needed ten iterations and
1 h 27 min of router time from 186,875 violations.

ECO stage
=========

``make eco THREADS=8`` on that detailed route (8 min 16 s, 6.4 GB):

.. code-block:: text

   routed: setup -96.6 ps at SS, hold -11.0 ps at FF
   [INFO RSZ-0034] Found 238 slew violations.
   [INFO RSZ-0038] Inserted 327 buffers in 235 nets.
   [INFO RSZ-0094] Found 143 endpoints with setup violations.
   [INFO RSZ-0032] Inserted 909 hold buffers.
   eco: after the timing repairs: setup 30.1 ps at SS, hold 10.0 ps at FF
   [INFO RSZ-0034] Found 480 slew violations.
   [INFO RSZ-0038] Inserted 597 buffers in 452 nets.
   eco: after the design repair on estimates: setup -60.0 ps at SS, hold -21.0 ps at FF

69 leaf gates and 2 of their drivers were resized inside the clock
arrival window, and 1,987 cells are new or changed. As in r37, the
second design repair on placement estimates (M2's RC, 20% slew margin)
undoes the timing repairs: it finds twice as many slew misses as the
first and its buffers cost 90 ps of setup and 31 ps of hold on those
estimates.

Commit c3fd0bd runs both timing repairs once more after that design
repair, on the same estimates. A copy of the stage script with those
lines (the committed stage apart from two names and a message), run on
the same detailed route (8 min at THREADS=6):

.. code-block:: text

   eco: after the design repair on estimates: setup -60.0 ps at SS, hold -21.0 ps at FF
   [INFO RSZ-0099] Repairing 46 out of 92 (50.00%) violating endpoints...
   [INFO RSZ-0032] Inserted 21 hold buffers.
   eco: trial, timing repairs again on estimates: setup 27.3 ps at SS, hold 10.0 ps at FF
   eco: 2060 cells new or changed, wires destroyed here on 0 nets, 4332 signal nets without wires

No ECO route was started, because one would not end within this run,
so neither ECO has a routed figure.

Scan shift on the final netlist
===============================

``make scan-shift`` now traces the chains through the final netlist and
simulates them there. No final database exists yet, so it was run on
the previous RTL's global route database (after the tree's gate copies
and hold buffers): every chain traced equal to the stitch stage's, and
16 of 16 chains shifted (4 min 43 s). With the test enable of the leaf
gate copy u_sinr.u_engine.u_gate.u_cell_4_1_6 cut, the trace fails its
test-enable rule and chains 6 and 7 fail the shift; with the scan input
of one flop cut from its hold buffer, chain 11 fails to trace.

Open
====

- The new RTL has no ECO route, threshold swaps, final database, views
  or sign-off run. The ECO of commit c3fd0bd gives setup +27.3 ps and
  hold +10.0 ps on its own estimates, and its routed figures are not
  known. The r33 to r37 layouts and the r36 sign-off run are
  of the previous RTL.
- Rank 4 misses 2/32 on 106 of 56,870 hypotheses of the accuracy
  experiment (the 16-bit working format).
- The scan shift on a final netlist has not run, because none exists
  of the new RTL.
