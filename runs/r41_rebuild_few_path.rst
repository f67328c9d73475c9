.. ----------------------------------------------------------------------
.. r41_rebuild_few_path.rst -- rebuild to the detailed route, few-path SINR
.. ----------------------------------------------------------------------

===========================================================
r41 Rebuild on a new machine, few-path SINR, output buffers
===========================================================

This machine had no build folder, so every stage ran again from the
committed files of commit 601c60d (RTL of commit 23b58f3), with
``make global_route THREADS=8`` and then ``make detail_route
THREADS=14``. The detailed route had not ended when the run was left
(below), so this run has no routed database.

Stages to the global route
==========================

Every figure equals r38's on another machine:

.. code-block:: text

   stage          figures                                              run time
   synthesis      146,013 cells (u_sinr 58,079)                        2 min 47 s
   floorplan      core 483.8 x 121.0 um, utilization 0.4922            28 s
   detail place   -48.6 ps, TNS -2.019 ns, 154,147 cells               1 min 26 s
   clock tree     +1.0 ps, hold +7.5 ps, skew 40.6 ps at SS            18 min 11 s
   global route   -66.0 ps, TNS -5.453 ns, hold -3.9 ps, overflow 0,   20 min 33 s
                  1,460,510 um of wire

Synthesis to the global route took about 50 minutes.

Detailed route
==============

``make detail_route THREADS=14`` started at 18:46 and was still in its
fourth iteration at 20:41, when the run was left for the landing; it
wrote no database. Its router log gave, per iteration:

.. code-block:: text

   iteration  violations after it   iteration time   router memory at its end
   0          182,282 (r38: 182,282)  36 min          7.5 GB
   1          13,463                  48 min          7.5 GB
   2          6,616                   19 min          9.8 GB
   3          not ended

The router's peak memory figure in that time was 40.1 GB (r38: 41.0 GB
for the whole route). For part of iteration 0 a trial of the ECO stage
(below) ran beside it on two threads. r38's route took 8 iterations and
1 h 38 min in all; this one had taken 1 h 55 min to iteration 3.

SINR search on few-path channels
================================

The accuracy experiment of ``model/tests/test_sinr_accuracy.py`` took a
channel kind of a few strong paths (``--channel few-path``: 2 to 5 plane
waves, estimation noise of at most 50, each channel at four noise
variances; specification section 4.8.1 gives the recipe). On 4,000
channels the 16-bit working format misses the definition of section
4.8 by more than 2/32 bit/s/Hz on a layer as follows:

.. code-block:: text

   few-path rank 1: 0 of 65807 hypotheses off by more than 2/32, worst 1/32
   few-path rank 2: 21 of 134735 hypotheses off by more than 2/32, worst 34/32
   few-path rank 3: 3703 of 144173 hypotheses off by more than 2/32, worst 113/32
   few-path rank 4: 15301 of 163336 hypotheses off by more than 2/32, worst 335/32,
                    15089 of the 15301 within 2/32 by an exact inverse of the loaded matrix

Every rank 3 miss is within 2/32 by an exact inverse of the same loaded
matrix. Each of the 21 rank 2 misses is on a beam of almost no energy
whose stored entries give an indefinite Q (for instance Q_11 = 4,
Q_21 = 2, Q_22 = 0): the definition gives a layer a negative term, and
the search, whose pivot is held to the floor and whose term is limited
to 0, gives 0 there and a higher term to the other layer. An emulation
of the same search with a 40-bit mantissa gives the same 21.

A channel of this kind under a rank mask of 0x4 (noise variance 707)
reports candidate 15 with i2 = 1 (RI 3, i1 = (2, 0, 1), CQI 15, report
words 0x13d02b03 and 0x1), which the search puts at 81 + 81 + 424 and
the definition at 42.96 + 43.19 + 419.56, where candidate 14 with
i2 = 0 is the best allowed hypothesis (105.37 + 23.85 + 445.85). The
model test keeps that channel, and the few-path rank 3 and rank 4
assertions (100 channels), as strict expected failures; rank 1 passes.
The RTL's testbench compares the RTL with the model, which gives the
same report, so no RTL case was added.

Working format
--------------

A scratch emulation outside the repository ran the search's program of
section 4.8.1 with an m-bit mantissa, an exact reciprocal and log2 in
place of the tables, f fraction bits for the rotated entries of ranks
3 and 4 and a k-bit rotation constant, on 4,000 few-path channels of
its own draws (the same recipe), counting as the experiment does:

.. code-block:: text

   (m, f, k)      rank 3 misses (worst)    rank 4 misses (worst)    of
   (16, 8, 24)    3,436 (474/32)           14,175 (322/32)          143,027 and 160,778
   (20, 8, 24)    156 (19/32)              4,843 (243/32)
   (24, 8, 24)    2 (4/32)                 907 (79/32)
   (24, 12, 28)   1 (2.1/32)               741 (79/32)
   (28, 12, 28)   0                        33 (4.8/32)
   (32, 12, 28)   0                        2 (2.5/32)

Rank 1 had no miss in any row, and rank 2 the same 16 in every row
(indefinite stored Q, above). Ranks 3 and 4 on these channels thus need
about a 32-bit mantissa in every multiply-add unit, the reciprocal and
every value register, and more fraction bits in the rotations, and even
then rank 4 keeps two misses. A 32 x 32 product synthesized with the
flow's cell libraries at SS (Yosys, ``synth -booth`` and ABC, a generic
multiplier outside the repository) took 3,636 cells against 1,018 for
16 x 16, and the project's own 16 x 16 carry-save multiplier takes 895.
The search's five multiply-add units (about 2,900 cells each, r38), its
value registers and their selection (about 13,600) and its reciprocal
would grow by an estimated 35,000 to 40,000 cells, against the size
check's margin of 9,397 logic cells (137,603 of 147,000, r39); this
estimate scales r38's unit figures and was not synthesized. Other
arithmetic was weighed on paper only, not built or emulated: a shared
inverse of I + 4 c R for each beam with rank 4 and 3 read from it,
exact integer minors of the Gram, and refinement of the 16-bit
factorization. By that reasoning each still needs a working precision
of about log2 of the condition of I + c Q, which a few-path channel
makes large at any mean layer SINR of the stated range, or wide
integer products that do not fit the size margin either. The
specification therefore gives these figures, and the mend is not made.

ECO from the global route
=========================

A shorter flow was tried: the ECO stage run on the global route, with
the guides' parasitics, so that its ECO route would be the only
detailed route (about 1 h 40 min less). It did not work in a process
of its own:

.. code-block:: text

   start                                          result
   estimate from the database's guides            setup -66.0 ps, hold -3.9 ps (the global route stage's)
   first insert_buffer after the leaf gate swaps  EST-0104 inconsistent parasitics state
   estimate, then global_route -start_incremental,
     insert_buffer with no change before           SIGFPE in Opendp::pointOffMacro, unless
                                                  check_placement has set up the legaliser
   any replace_cell or swapMaster, then
     insert_buffer or repair_design               EST-0104, with or without the incremental
                                                  route started, and with the global route
                                                  run again in the same process (-64.9 ps)

A last start put the port buffers and the repairs before the leaf gate
swaps, on the global route run again in the process. The input port
buffers and the output port buffers (above) went in, and the first
design repair then stopped with SIGSEGV in
``GlobalRouter::getPinGridPositions`` from
``Resizer::makeBufferedNetGroute``; on which net was not read. The
flow therefore keeps the ECO on the detailed route, and the trial's
scripts are not kept. The ECO stage now adds the output port buffers
after its repairs.

Output port buffers
===================

The ECO stage now gives every output port whose driver also drives
logic inside the block a buffer of its own (BUFx4f) at the port. On
the placed database of this run four ports have such drivers:
``est_ready`` (4 inner loads), ``reg_ack`` (2), ``rpt_last`` (1) and
``rpt_valid`` (1). The resizer's ``insert_buffer`` takes no port as a
load (STA-0100), so the buffer is connected in the database. On the
placed database, the path to ``rpt_last`` then runs through the INVx1
and the new buffer (142.1 ps arrival, 460.4 ps slack at SS).

The ECO stage with these buffers has not run on a detailed route, so
no routed database, final database or views have them yet.
