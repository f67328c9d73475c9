.. ----------------------------------------------------------------------
.. verification.rst -- testbench, reference model and test cases
.. ----------------------------------------------------------------------

===============================
Anemone-PMI verification plan
===============================

1 Method
========

The reference model in ``model/`` is a bit-exact Python model of the
specification with ``LANES`` as a parameter. It gives every report word
and every report's cycle count, following the schedule of the
specification (section 5), which was written for the single grid macro
that held a four-beam group in one word. It writes the stimulus and the
expected results of each testbench run to ``tests/cases/``, at the
``LANES`` of the RTL package (4). The report words do not depend on
``LANES``, and the cycle counts do.

The testbench ``tb/anemone_pmi_tb.sv`` is self-checking and is written
from the specification and the interface document. It reads a case,
drives the streams and the register port as the case says, and compares
every report word and every report's cycle count with the model's. Its
register-port checks and the reset checks of the register crossing are
built into the testbench, because their outcome follows from the
interface document alone.

2 Case files
============

A case is a folder ``tests/cases/NAME`` that holds ``case.hex`` (one
32-bit word, the number of segments) and one folder ``segN`` for each
segment. A segment starts with both resets applied and released, and its
cycle 0 is the first rising ``clk`` edge at which ``rst_n`` is sampled
high. Every file is read with ``$readmemh``, one record a line, and
every field is hexadecimal.

.. table::

   ==========  =======  ==================================================================
   File        Bits     Record
   ==========  =======  ==================================================================
   beats.hex   276      275:260 gap, 257 sop, 256 eop, 255:0 data
   ready.hex   20       19:16 ``rpt_ready`` value, 15:0 number of cycles
   regs.hex    112      111:80 start cycle, 79:72 flags (bit 0 write, bit 1 check read
                        data), 71:64 address, 63:32 write data, 31:0 expected read data
   words.hex   68       64 last, 63:0 expected report word
   counts.hex  32       expected cycle count of each report, in report order
   meta.hex    32       line 0 beats, 1 ready records, 2 register records, 3 words,
                        4 reports, 5 core reset cycle (0 for none), 6 register reset
                        cycle (0 for none), 7 reset length in clk cycles
   ==========  =======  ==================================================================

The gap of a beat is the number of cycles that ``est_valid`` stays low
after the previous beat's transfer (for the first beat, after cycle 0)
before the beat is presented. A presented beat stays valid until it is
transferred. The ready records give ``rpt_ready`` cycle by cycle from
cycle 0 on, and it is 1 after the last record. A register access is
started at the first ``reg_clk`` rising edge after the given ``clk``
cycle, or after the previous access has ended, whichever is later.

When a segment has a core reset cycle, the testbench asserts ``rst_n``
for the given length at that cycle, checks that the report words seen
so far are the first words of the expected list, with their cycle
counts, and then moves to the next segment.

3 Runs
======

The runs are listed in ``design.json`` and in the table below, which
also names the review findings that each covers.

Every run also checks the stream and register-port protocols and the
outputs during and after each reset.

.. table::

   ==================================  ========================================================  ==================
   Run                                 Coverage                                                  Findings
   ==================================  ========================================================  ==================
   +case=workload                      back-to-back 18-subband reports on all four resources,    R4, R14, R15,
                                       the report_cycles figure, power activity                  R19
   +case=stalls                        random gaps on the estimate stream, random rpt_ready      R14
   +case=backpressure                  report-stream stall longer than two reports               R7
   +case=registers                     register traffic and clears during reports, ENABLE        R6
   +case=registers_free                a write in the free window, either outcome accepted       R6
   +case=resets                        each reset alone and both together in mid-traffic         R8, R14
   +case=onesub                        one-subband reports                                       R14
   +case=malformed                     every frame error, stray beats, a held header, an early   S3, S5
                                       est_eop while both subband slots are full
   +case=codebook                      directed beams and channels, RI = 1 to 4, and rank-4      R1, R2, R4, R5,
                                       channels whose first pivot or first product sits on a     R16, S1, S2
                                       rounding edge of the reciprocal or the log2 table, two
                                       of them back to back in one covariance slot, and rank-4
                                       channels whose two cophasings tie while a product of
                                       multiply-add unit 0 sits on its truncation edge
   +case=extremes                      full-scale estimates and beam-power ties, saturating      R1, R5, R14
                                       and very large noise, every p of ranks 3 and 4, S = 17
                                       and 18, back-to-back short reports of odd and even S
   +test=regport +seed=1 ...           register map, access types, unmapped addresses,           R8, S4
                                       counters, ENABLE, rank restriction, clears,
                                       each reset alone and both at 40 ns in every
                                       reg_clk cycle of a read and a write, an access
                                       in the first cycle after each reset, a request
                                       held across a core reset, a core reset with a
                                       report word waiting, from a start state of all
                                       ones
   +test=regport +seed=2 ...           the same from a random start state and another phase      R8, S4
   ==================================  ========================================================  ==================

The workload run prints ``FIGURE report_cycles 13220``, its longest
count. Every report after the first has that count, which is the
model's count of a report that follows another 18-subband report back
to back (specification, section 5.3).

Finding R16 is covered by the codebook run. In its segments 1 and 2 the
one-subband rank 4 reports of resources 0 and 1 follow back to back, so
the second report projects its subband one period after the first and
both subbands use covariance slot 0. The second report's entries are
then written while the first report's search runs, and a search that
read an entry late would score the second report's channel. The
generator stops if the two reports are no longer back to back, and the
model test ``model/tests/test_back_to_back.py`` shows that the first
report's words change when its search takes the half-array entries
(24 to 33 of each beam) from the second report. The stalls, onesub,
resets and extremes runs hold further pairs of this kind, with S = 1, 3
and 17.

4 Reading of the case files
===========================

The testbench reads the case files as follows.

- Segment folders are ``seg0`` to ``segN-1``.
- The first beat is presented in the cycle equal to its gap, as if edge
  0 were the previous transfer.
- A register access starts at the first ``reg_clk`` rising edge after
  its ``clk`` edge, so the block first samples ``reg_req`` at the next
  rising edge.
- A reset at cycle R drives the pin low in cycle R, so that it is first
  sampled low at edge R + 1, for the given number of clk periods. A
  register-side reset alone lets the segment go on, and the accesses that
  it meets are not checked. A core reset ends the segment three cycles
  after its release, and the next segment begins with both resets again.
  Every report whose header edge plus expected count falls before the
  reset must have been sent.
- Reports are matched to headers in the order of transferred
  ``est_sop`` beats, one report per header.
- A segment may hold ``alt_words.hex`` and ``alt_counts.hex`` in the
  format of ``words.hex`` and ``counts.hex``. The testbench then accepts a
  segment that matches either list, which covers a write in the free
  window of the interface document (section 6.1).

5 Mutants that the testbench does not catch
===========================================

The sign-off command's draw on the current RTL (``signoff run
signoff/anemone_pmi.toml --only design,bench,mutants -j 4``, 638 s for
the mutants) caught 28 of 30 mutants (93.3%, one other proved
equivalent) and 18 of 20 in control logic. Its survivors are 5 and 23
over all modules and 90 and 109 in control logic. Mutant 23 is the
lane-pair mutant that earlier draws numbered 22. Each survivor passes
every run of the top-level testbench for the reasons below, and a unit
testbench catches each of them. The codebook run catches mutant 8.
Mutant 25 of an earlier RTL, in a second load port, is no longer drawn,
since the search has one load port, and its proof stays in CI.

The table gives each of these mutants and the check that covers it.

.. table::

   ======  ================================================  ==========================================================
   Mutant  Change                                            Reason and check
   ======  ================================================  ==========================================================
   5       bit 2 of u_cov.wait_count inverted in the         The covariance reads of a subband start 36 cycles after
           compare that opens the capture read window        its start in place of 40. The last capture write of a
                                                             subband comes by cycle 15 of the window at LANES = 4 (P +
                                                             591 in the unit testbench) and by cycle 14 at LANES = 8,
                                                             and reads wait for pending writes, so every read returns
                                                             the same word. Only the 68 covariance writes move up to
                                                             four cycles earlier. In a trial of all twelve runs at
                                                             LANES = 8 on a copy of the RTL with the mutant, the
                                                             ports were equal cycle by cycle with and without the
                                                             mutant, and the search ended 300 cycles after its start
                                                             against 298, inside its window of 319. The window is
                                                             575 cycles at LANES = 4. This rests on those figures,
                                                             not on a proof. The capture and covariance unit
                                                             testbench (``tests/unit/cap_cov``), which checks the
                                                             read window itself, fails the mutant at LANES = 4 with
                                                             reads outside the window, in six cases that pass
                                                             without it.
   23      bit 3 of the constant index of                    The index becomes 0, outside the tag pipeline (indices 1
           tag_count[LANE_STAGE] inverted, which gives       to 9), so lane_pair has no defined value. Verilator gives
           u_cap its lane_pair                               the read a fixed value drawn from its seed, and at the
                                                             seed of the sign-off runs (1) its pair field is 7. With
                                                             any other pair field no assembly register is ever marked
                                                             done, the capture RAMs are never written and every report
                                                             is wrong, so the onesub run fails the mutant at seeds 2 to
                                                             8. With 7 every lane cycle of a used register marks it
                                                             done, and its word is drained after each of the eight
                                                             pairs instead of after pair 7 alone. The drains of pairs 0
                                                             to 6 write partial words to the address that the drain
                                                             after pair 7 later overwrites. The covariance engine reads
                                                             a subband's words only from P + PERIOD + 40 on, after its
                                                             last lane (P + PERIOD + 16), and waits while a drain is
                                                             pending, so every read returns the same word as without
                                                             the mutant. Subbands of equal index hold their drains as
                                                             before. The extra drains, at most 84 a subband, only hold
                                                             off the capture reads of the subband before. In the
                                                             capture and covariance unit testbench with lane_pair held
                                                             at 7, all seven cases pass, the held-off cycles rise from
                                                             at most 40 to 160, the latest capture read moves from P +
                                                             823 to P + 830 and the latest entry write from P + 864 to
                                                             P + 871, against windows that end at P + 1104 and P +
                                                             1152. Later entry writes move the cycles in which
                                                             sinr_grant falls, but it still never falls two cycles in a
                                                             row and stays 1 before cycle 40, which is all that the
                                                             search relies on. On a copy of the RTL with lane_pair tied
                                                             to 7, every output of all twelve top-level runs was equal
                                                             cycle by cycle to that of the RTL, with 4.0 to 5.5 times
                                                             the capture writes, the latest entry write 267 cycles
                                                             before its search window (295 without) and the latest
                                                             result write unchanged at cycle 480 of 576. This rests on
                                                             those figures and the bounds above, not on a proof. The
                                                             projection unit testbench compares lane_pair in every lane
                                                             cycle, and ``make unit-bad``
                                                             (``tests/unit/proj/lane_pair_bad.sh``) runs it on Yosys's
                                                             reading of u_proj with the address of that $memrd_v2 set
                                                             to 0, at four Verilator seeds and once with the read taken
                                                             as all ones (pair 7). Every run fails, on 3,584 of 4,096
                                                             lane cycles.
   8       bit 2 of ~multiple stuck at 0 in Booth row 2 of   A negative row 2 whose multiple has bit 2 clear loses 64
           the multiplier of multiply-add unit 0             from the product. The unit keeps the top 16 bits of the
                                                             product when the addend is zero, and 18 before a sum, so
                                                             the result changes only when the product's bits below
                                                             those are under 64, and in the ordinary cases no report
                                                             field changes. Segment 3 of the codebook case
                                                             (``ROW_EDGES`` in the generator) adds two rank 4 reports,
                                                             found by a search of the model with the mutant's product
                                                             error applied to unit 0, in which the two cophasings of
                                                             the chosen candidate tie. For n = 1, a multiply-add on
                                                             unit 0 that forms L = m / D has a product under a
                                                             negative row, so the mutant lowers L by one LSB, raises
                                                             that capacity by one and changes i2 from 0 to 1. The
                                                             draw's run of mutant 8 fails at segment 3.
   25      u_tofloat.zero[443] of load port 1 stuck at 1,    The flag is the inverse of a high bit of the magnitude
           a zero flag of the float conversion               that the load port converts, which is never set: with the
                                                             entry bound of section 4.6 of the specification, the
                                                             magnitude of A8 / 32 stays below 2^42. The proof
                                                             ``tests/formal/qport_magnitude.sby`` (``make formal``)
                                                             shows bits 47 to 42 zero from the fourth clock edge on,
                                                             for every input within that bound and any start state.
                                                             The same proof for bit 41 fails (``make formal-bad``).
                                                             Neither depends on LANES.
   90      u_regs.request_seen stuck at 0 in the term that   The core side then drops its acknowledge one cycle after
           drops core_ack                                    raising it and performs the access again until the
                                                             request level falls. A repeated read returns the same
                                                             data, and a repeated write of the same value leaves the
                                                             ports as they were, so every top-level run passes. The
                                                             register unit testbench (``tests/unit/front``) counts
                                                             the core's accesses and fails the mutant at every seed.
   109     u_regs.register_reset_seen stuck at 0 in the      The core side then drops its acknowledge as soon as the
           term that drops core_ack                          request level falls in a register-side reset. The
                                                             shortest such pulse starts at most three clk periods
                                                             (3.49 ns) after the reg_clk edge that raised the request
                                                             level and ends at least two after the next reg_clk edge,
                                                             so with the 1162.5 ps bound of the crossing path it
                                                             reaches the acknowledge synchronizer 0.35 ns before that
                                                             edge, and the access is not repeated. The register unit
                                                             testbench builds with a synchronizer model that takes a
                                                             change arriving less than 1162.5 ps before an edge at
                                                             that edge or the next, at random, and that alone passes
                                                             the mutant at 40 of 40 seeds. Its check that the
                                                             acknowledge stays high until the register-side reset has
                                                             ended and the request level has fallen (interface,
                                                             section 6.3) fails the mutant at every seed. This rests
                                                             on those figures, not on a proof.
   ======  ================================================  ==========================================================
