.. ----------------------------------------------------------------------
.. specification.rst -- Anemone-PMI block specification
.. ----------------------------------------------------------------------

==========================================
Anemone-PMI PMI and rank search engine
==========================================

1 Design
========

Anemone-PMI computes the Type I single-panel channel state report
(codebook mode 1) of a 5G NR handset for a 32-port CSI-RS resource laid
out as an 8x2 dual-polarized array (N1 = 8, N2 = 2, O1 = O2 = 4, P = 32)
and four receive antennas. For each report it projects the channel
estimates of every subband onto the 256-beam oversampled DFT grid,
tracks the wideband beam power of each of four CSI-RS resources across
reports, and searches the codebook around the two best tracked beams for
the rank (RI), the wideband i1, the per-subband i2 and the CQI with the
greatest MMSE capacity.

The block is one flat level, ``anemone_pmi``, in the ASAP7 kit with ten
SRAM macros. Its core clock is 860.16 MHz. The sizing parameter
``LANES`` is the number of beams that the projection produces per cycle
and is 4 in the built design. The reference model takes it as a
parameter (4 or 8).

The units form a pipeline of subbands, in the order of the data flow.

.. table::

   ========  ========================================================
   Instance  Function
   ========  ========================================================
   u_regs    register port crossing, register file (``clk`` domain)
   u_seq     header decode, frame checks, report context, schedule
   u_ebuf    input register, estimate RAM with two subband slots
   u_proj    operand file, LANES-wide transform, beam power
   u_acc     report accumulators (even and odd beams)
   u_trk     tracking filter on the four grid banks, best two beams
   u_cap     capture of the candidate beams into two capture RAMs
   u_cov     per-subband covariance engine and covariance RAM
   u_sinr    MMSE capacity search, report tail, CQI mapping
   u_out     two report buffers and the report stream
   ========  ========================================================

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The block has two clocks, and they are asynchronous to each other.

.. table::

   =========  ==========  ===============  =======================
   Clock      Port        Period           Use
   =========  ==========  ===============  =======================
   clk        clk         1162.5 ps        the engine, every SRAM
   reg_clk    reg_clk     5000 ps          register port interface
   =========  ==========  ===============  =======================

The core period in the constraints is 1162.5 ps, slightly below the
1162.57 ps of 860.16 MHz (28 times 30.72 MHz).

2.2 Resets
----------

``rst_n`` resets the ``clk`` domain and ``reg_rst_n`` the ``reg_clk``
domain. Both are active low. Each is sampled by a two-stage
synchronizer of ordinary scan flip-flops in its own domain, whose second
stage drives the synchronous reset of that domain. No flip-flop has an
asynchronous reset, and a domain whose clock is stopped is not reset.
Each domain also receives the other domain's reset state through a
two-stage synchronizer.

The core reset clears the whole engine: the report context, every
unit's control state, both report buffers, the register file, the
pending clears and the tracking state of every resource. SRAM contents
are not cleared. The first report of each resource after a core reset
is a first report (section 5.4). A reset of the register side alone
clears only the register port interface. Section 6 of the interface
document gives the outcome of every register access that meets a reset.

The minimum length of each reset follows from the two synchronizers
that it must pass and the handshake that it must clear.

.. table::

   ==========  ==================================================  =========
   Reset       Path that it must clear                             Minimum
   ==========  ==================================================  =========
   rst_n       pin sampling and two stages in the core (3 clk,     40 ns
               3.5 ns), the core reset state into the register
               side (3 reg_clk, 15 ns), the cleared acknowledge
               level back to the register side (3 reg_clk, 15 ns)
   reg_rst_n   pin sampling and two stages (3 reg_clk, 15 ns),     40 ns
               the cleared request level into the core (3 clk,
               3.5 ns), the acknowledge of the last access that
               the core can perform back (3 reg_clk, 15 ns)
   ==========  ==================================================  =========

Each path adds up to 33.5 ns, and one reg_clk period of margin gives
the minimum. Both minimums are 40 ns. Both clocks must run throughout
each reset, for at least 35 clk and 8 reg_clk periods. A reset pulse of
that length, alone or with the other reset, at any point of a transfer,
leaves the block in its reset state, apart from the acknowledge of an
access that the core has performed, which falls after the reset ends
(interface, section 6.3).

At power-up both resets must be asserted together for at least the
minimum length. A domain that has never been reset holds unknown
handshake levels, and the other domain would take them as an access,
so a reset of one domain alone is defined only once both domains have
been reset.

After ``rst_n`` is sampled high at clk edge 0 (the first rising edge
with ``rst_n`` high), the synchronizer releases the core reset after
edge 1, and ``est_ready`` is first high in the cycle after edge 2, so
the first estimate beat can be transferred at edge 3.

2.3 Modes
---------

The modes are ``func`` and ``shift``. In ``shift`` both clock ports
carry a 100 MHz scan clock, ``scan_en`` is 1, both reset pins are held
inactive and every clock gate is open through its test enable. There
are 16 scan chains: chain 0 holds the ``reg_clk`` domain and chains 1
to 15 the ``clk`` domain. No chain mixes the domains, and no chain
ends on the first stage of a synchronizer.

3 Streams
=========

Both streams use valid/ready handshakes. A transfer happens at a rising
clock edge at which valid and ready are both 1. ``est_ready``,
``rpt_valid``, ``rpt_last`` and ``rpt_data`` come straight from
flip-flops. The word layouts are in the interface document.

A report frame is one header beat (``est_sop`` = 1) followed by S
subbands of 16 data beats. Data beat j of a subband (j = 0 to 15)
carries receive antenna rx = j >> 2 and ports 8q to 8q + 7 with
q = j & 3. Port p belongs to polarization p >> 4 and has the array
indices n1 = (p & 15) >> 1 and n2 = p & 1. The last data beat of the
frame has ``est_eop`` = 1.

The report is one header word followed by ceil(S / 16) subband words,
and ``rpt_last`` marks its last word. A report marked invalid is one
header word.

4 Function
==========

4.1 Notation
------------

``a >>> k`` is an arithmetic right shift, which rounds toward minus
infinity. ``j`` rotates a complex value exactly: ``j (a + jb) = -b + ja``.
h[pol, n1, n2] is the estimate of port 16 pol + 2 n1 + n2 for one
receive antenna, with 16-bit signed I and Q.

The twiddle table holds T(k) = C(k) + j S(k), k = 0 to 31, with
C(k) = round(16384 cos(2 pi k / 32)) and S(k) = round(16384 sin(2 pi k / 32)).
The values for k = 0 to 8 are listed below, and the rest follow from
the symmetries of sine and cosine (they are exact negatives and swaps).

.. table::

   ====  =====  =====  =====  =====  =====  =====  =====  =====  =====
   k     0      1      2      3      4      5      6      7      8
   ====  =====  =====  =====  =====  =====  =====  =====  =====  =====
   C(k)  16384  16069  15137  13623  11585  9102   6270   3196   0
   S(k)  0      3196   6270   9102   11585  13623  15137  16069  16384
   ====  =====  =====  =====  =====  =====  =====  =====  =====  =====

A product with T(k) is ``re = (xr C - xi S) >>> 14`` and
``im = (xr S + xi C) >>> 14``. The 45-degree rotation is
``R45(a + jb) = ((a - b) 11585 >>> 14) + j ((a + b) 11585 >>> 14)``.

4.2 Beam grid
-------------

The 256 beams (l, m), l = 0 to 31 and m = 0 to 7, are numbered

    b = 32 m + 8 (l & 3) + (l >> 2)

so that m = b >> 5, t = (b >> 3) & 3, i = b & 7 and l = t + 4 i.
Beams leave the projection in index order, and g = b >> 2 is the
four-beam group and k = b & 3 the grid bank. The beam vector is the
one of the codebook,
v(l, m)[n1, n2] = exp(j 2 pi (l n1 / 32 + m n2 / 8)), and the projection
of a channel vector h is y = sum over n1, n2 of h[n1, n2] v[n1, n2],
which makes H W the effective channel of a precoder W.

4.3 Projection arithmetic
-------------------------

For one receive antenna rx and polarization pol (a pair, numbered
p = 2 rx + pol) and one beam block (t, m), every lane i = 0 to 7 (l = t + 4 i)
is computed as follows.

1. Combine the two columns: x[n1] = h[pol, n1, 0] + r(h[pol, n1, 1]),
   in which r first rotates by j^(m >> 1) and then, for odd m, applies R45.
   x is 18-bit signed.
2. Pre-twiddle: z[n1] = x[n1] T((t n1) mod 32).
3. Odd-lane twiddle: u0[n1] = z[n1], and u1[n1] is z[n1] rotated by
   j^(n1 >> 1) and then, for odd n1, passed through R45.
4. Half sums with e = i & 1 and i' = i >> 1:
   H0 = sum over r = 0 to 3 of j^(i' r) ue[r] and
   H1 = sum over r = 0 to 3 of j^(i' r) ue[r + 4]. Both are exact and
   20-bit signed.
5. Beam value y = H0 + H1 (21-bit signed). H0 and H1 are the sums over
   the array halves n1 = 0 to 3 and n1 = 4 to 7 of the same beam.

The beam power is the sum over the eight pairs of yr^2 + yi^2, a 43-bit
unsigned value.

The transform takes one pair in each cycle, and the blocks follow each
other in beam index order. At LANES = 8 a block takes the pairs 0 to 7
in eight cycles, each with all eight lanes. At LANES = 4 a block takes
16 cycles, in which each pair gives the lanes i = 0 to 3 (half 0) and
then the lanes i = 4 to 7 (half 1) in consecutive cycles. The
pre-twiddle values z[n1] of a pair then serve both of its cycles, so
four pre-twiddle elements suffice: element e makes z[e] in half 0 and
z[e + 4] in half 1. The arithmetic is the same at both lane counts.
Transform cycle c of a subband (c = 0 to 2048 / LANES - 1) takes the
pair and lanes given below.

.. table::

   =====  ======  ==============  ======================
   LANES  Block   Pair            Beam of lane 0
   =====  ======  ==============  ======================
   8      c >> 3  c & 7           8 (c >> 3)
   4      c >> 4  (c >> 1) & 7    8 (c >> 4) + 4 (c & 1)
   =====  ======  ==============  ======================

Lane k then carries beam (beam of lane 0) + k.

4.4 Accumulation and tracking
-----------------------------

The report power of a beam is the sum of its beam powers over the S
subbands (at most 47 bits, held in 64). At the end of the last subband
the tracking filter updates the resource's grid value of every beam
with the report's filter shift a (0 to 7):

    G' = G + ((P - G) >>> a)

computed on 64-bit signed values, where P is the report power. A first
report (section 5.4) writes G' = P instead. The two beams of greatest G'
are chosen, the first by a strict greater-than scan in beam order (so
ties go to the lower index) and the second likewise among the other 255
beams. They become the capture beams A (the greatest) and B of the next
report of the resource.

4.5 Capture
-----------

The capture set of a subband is formed from the capture beams
A = (lA, mA) and B = (lB, mB). Each has four full-array roles, the beam
itself (role 0) and its rank-2 partners (l + 4, m), (l, m + 4) and
(l + 8, m) (roles 1 to 3), with l taken modulo 32 and m modulo 8. It
also has the half-array beam lh = l >> 1, whose two half sums come from
the full-array beam (2 lh, m).

The captured coefficient of a full-array beam is y >>> 5 for each
receive antenna and polarization, 16-bit signed I and Q. The half sums
of the half-array beam are H0 >>> 5 for the first half and
((-j)^lh H1) >>> 5 for the second, the rotation being applied before
the shift. The rotation removes the phase exp(j pi lh / 2) that the
second half of beam 2 lh carries and that the codebook's half-array
vector does not have.

The eight roles are given slots in the order A0, A1, A2, A3, B0, B1,
B2, B3. A role whose beam already has a slot takes that slot, and any
other takes the next free slot, so that every distinct beam is captured
once. Slots 8 to 11 hold the half sums (A half 0, A half 1, B half 0,
B half 1). Each polarization has its own capture RAM, and the word of
slot k of subband s is at address 12 s + k. A word holds the four
receive antennas, rx at bits 32 rx + 15 to 32 rx (I) and
32 rx + 31 to 32 rx + 16 (Q).

4.6 Covariance
--------------

A covariance entry of two captured virtual ports a and b is

    R(a, b) = (sum over rx of conj(c_a[rx]) c_b[rx]) >>> s

for each of its real and imaginary parts, each 32-bit signed, with the
entry shift s = 1 for the full-array entries (e = 0 to 23 below) and
s = 0 for the half-array entries (e = 24 to 33). A subband has 68
entries, 34 for each capture beam, at index 34 beta + e (beta = 0 for A
and 1 for B). Below, (f, pol) is role f of the beam in polarization
pol, and (u) = (pol, half) with u = 2 pol + half is a half-array port.

.. table::

   ==========================  =====================================  ==================
   e                           Entry                                  Use
   ==========================  =====================================  ==================
   3f + 0                      R((f, 0), (f, 0)), f = 0 to 3          rank 1 and 2
   3f + 1                      R((f, 1), (f, 1))
   3f + 2                      R((f, 0), (f, 1))
   12 + 4(f - 1) + 2 pa + pb   R((0, pa), (f, pb)), f = 1 to 3        rank 2 cross terms
   24 to 33                    R(u, u') for u <= u' in the order      rank 3 and 4
                               (0,0) (0,1) (0,2) (0,3) (1,1) (1,2)
                               (1,3) (2,2) (2,3) (3,3)
   ==========================  =====================================  ==================

The diagonal entries are real. Their imaginary part is stored as 0.

The half-array entries fit their fields without the shift. In section
4.3 the magnitude of x stays below 92,683 and that of z and u below
92,686, because a twiddle gains at most 1.00002 and a truncation adds
at most sqrt(2). H0 and H1 then stay below 4 x 92,686 in magnitude, so
a captured half sum has a magnitude below 11,588, and every half-array
entry has a magnitude below B = 4 x 11,588^2 = 537,126,976 < 2^30 for
any estimates.

4.7 Codebook
------------

The search follows the codebook's tables for 16 ports or more. Every
precoder W below is written without its factor 1 / sqrt(v P), which the
normalization c of section 4.8 carries. phi_n = exp(j pi n / 2) and
theta_p = exp(j pi p / 4). v is the beam vector of section 4.2 over the
full array, and v~ the half-array beam vector over n1 = 0 to 3.

.. table::

   ====  ===========================================  ==========================  ============  =====
   Rank  W (rows: polarization 0, then 1)              i1                          i2            Hyp.
   ====  ===========================================  ==========================  ============  =====
   1     [v; phi_n v]                                 (l, m) of A or of B         n = 0 to 3    8
   2     [v v'; phi_n v, -phi_n v']                   A or B, i1,3 = f = 0 to 3,  n = 0, 1      16
                                                      v' the beam of role f
   3     see below                                    (lh, m) of A or B,          n = 0, 1      16
                                                      i1,3 = p = 0 to 3
   4     see below                                    as rank 3                   n = 0, 1      16
   ====  ===========================================  ==========================  ============  =====

For ranks 3 and 4 the rows are the half-array ports in the order
(pol 0, half 0), (0, 1), (1, 0), (1, 1), and each is v~ times the
coefficient in the tables below (columns are layers).

.. table::

   ======  =========  ==========  ==========  ==========
   Row     Layer 1    Layer 2     Layer 3     Layer 4
   ======  =========  ==========  ==========  ==========
   (0, 0)  1          1           1           1
   (0, 1)  theta      -theta      theta       -theta
   (1, 0)  phi        phi         -phi        -phi
   (1, 1)  phi theta  -phi theta  -phi theta  phi theta
   ======  =========  ==========  ==========  ==========

Rank 3 uses layers 1 to 3, rank 4 all four. With the captured
coefficients as the virtual channel, the effective channel of a
hypothesis is G = C W, where C is the 4 x (virtual ports) matrix of a
subband's coefficients, and the per-subband matrix is
Q = c W^H R W, with R the covariance of section 4.6.

The 26 candidates of a subband are numbered as follows, and each keeps
its best i2.

.. table::

   ==========  ====  ==============================
   Candidate   Rank  i1
   ==========  ====  ==============================
   0, 1        1     A, B
   2 to 5      2     A with f = 0 to 3
   6 to 9      2     B with f = 0 to 3
   10 to 13    3     A with p = 0 to 3
   14 to 17    3     B with p = 0 to 3
   18 to 21    4     A with p = 0 to 3
   22 to 25    4     B with p = 0 to 3
   ==========  ====  ==============================

4.8 MMSE capacity
-----------------

The normalization of a hypothesis with v layers is
c = 1 / (v P sigma^2) on the true covariance. The capture shifts (5 bits
on each coefficient) scale the stored entries by 2^-10, and the entry
shift scales the full-array entries by another 2^-1. On stored entries
c is therefore 64 / (v sigma^2) for ranks 1 and 2 and 32 / (v sigma^2)
for ranks 3 and 4, with sigma^2 the header's noise variance in squared
estimate units.

The capacity of a hypothesis is the sum over its layers k of
-log2 [(I + Q)^-1]_kk. It is computed from the decomposition
I + Q = L D L^H with one reciprocal per pivot, the diagonal of the
inverse by back-substitution,
[(I + Q)^-1]_kk = sum over j >= k of abs((L^-1)_jk)^2 / D_j,
and a log2 table. Section 4.8.1 fixes every number format, rounding and
saturation, and the reference model follows it bit for bit.

The capacity of a hypothesis is a 12-bit unsigned value in units of
1/32 bit/s/Hz. For each candidate the subband keeps the i2 of greatest
capacity (ties to the lower i2) and that capacity C_s.

.. include:: spec_sinr.rst

4.9 CQI and report selection
----------------------------

The CQI table holds the thresholds THR[k], k = 1 to 15, in units of
1/32 bit/s/Hz per layer. They are the spectral efficiencies of the
standard's 4-bit CQI table (CQI table 1) times 32, rounded.

.. table::

   ====  ==  ==  ==  ==  ==  ==  ==  ==  ==  ===  ===  ===  ===  ===  ===
   k     1   2   3   4   5   6   7   8   9   10   11   12   13   14   15
   THR   5   8   12  19  28  38  47  61  77  87   106  125  145  164  178
   ====  ==  ==  ==  ==  ==  ==  ==  ==  ==  ===  ===  ===  ===  ===  ===

- The subband CQI of a candidate is the number of k with
  C_s >= v THR[k].
- The wideband sum W of a candidate is the sum over the subbands of C_s.
- The chosen candidate has the greatest W among the candidates whose
  rank is allowed by the report's rank restriction, with ties to the
  lower candidate number.
- The wideband CQI is the number of k with W >= S v THR[k], where S is
  the subband count and v the chosen rank.
- The subband offset is d = subband CQI - wideband CQI, coded 0 for
  d = 0, 1 for d = 1, 2 for d >= 2 and 3 for d <= -1.

The report gives RI = v, i1 = (i1,1, i1,2, i1,3) with i1,1 = l and
i1,3 = 0 for rank 1, i1,1 = l and i1,3 = f for rank 2, and
i1,1 = lh and i1,3 = p for ranks 3 and 4 (i1,2 = m in every case), and for
every subband the best i2 and the offset of the chosen candidate.

5 Schedule
==========

Edges are numbered by the core clock. "At edge n" means the rising edge
n, and "cycle n" is the time between edge n and edge n + 1. Every rule
below is exact, and the reference model follows it. Internal latencies
of the units are free within their windows (section 5.6), because the
schedule depends only on the events listed here.

5.1 Input register and estimate RAM
-----------------------------------

Every transferred beat enters the input register, which holds one beat.
``est_ready`` in cycle c is 1 exactly when the core is out of reset and,
after edge c, the input register is empty or holds a data beat with one
word left to write whose write is in progress.

A beat leaves the input register as follows.

- A header is decoded at the first edge after its transfer at which
  fewer than two reports are outstanding and CTRL.ENABLE is 1. An
  outstanding report is one whose header has been decoded and whose last
  word has not been transferred. If the header ended a frame (section
  5.5), it is decoded no earlier than the second edge after its transfer.
- A beat that is discarded leaves at the first edge after its transfer.
- A data beat of an open frame writes its four 64-bit words (word w
  holds est_data[64 w + 63 : 64 w]) to the estimate RAM at four
  consecutive edges. Its first write is at the first edge after its
  transfer at which the fill slot is not full and no operand load is in
  progress or starting. Once started, the four writes are never
  interrupted, and the beat leaves at the edge of its fourth write.

At full rate a data beat is therefore transferred every four cycles and
a header two cycles after the previous transfer.

The estimate RAM has two slots of 64 words. Word 4 j + w of a slot is
word w of data beat j. The fill slot receives the data beats. When the
last write of a subband's sixteenth beat is done the slot is full, and
the fill slot becomes the other slot.

The rules are read as follows where they could be read two ways.

- A rule applied at edge e looks at the state after edge e - 1. A report
  whose last word is transferred at edge e still counts as outstanding
  at e, and ENABLE is taken from cycle e - 1.
- ``est_ready`` is 1 in cycle c when, after edge c, the input register is
  empty or holds a data beat whose third write was at edge c.
- A load that starts at edge e wins over the first write of a waiting
  data beat at e, and that beat writes from edge P + 64 on.

5.2 Projection start
--------------------

The projection of a full slot starts at edge P (its operand load
start), the first edge at which all of the following hold:

- the slot's last write was at an edge before P,
- P >= P' + PERIOD, where P' is the previous projection start and
  PERIOD = 64 + 2048 / LANES (576 at LANES = 4),
- no data beat is part way through its four writes at edge P.

The load reads the 64 words of the slot at edges P to P + 63, and the
slot is empty again from edge P + 64. Subbands are projected in the
order in which they were filled. A report's first subband therefore
never starts before the previous report's last subband has finished its
projection period.

5.3 Report end
--------------

A report of S subbands whose last subband started at P_last is ready at
edge E = P_last + TAIL, with TAIL = 3 PERIOD + 96 (1824 at LANES = 4).
A report that is invalid because of a header field or a frame error
found at edge d (section 5.5) is ready at edge E = d + 2.

The report buffers send reports in the order of their headers. The
first word of a report is presented (``rpt_valid`` = 1) in cycle
max(E, n), where n is the edge of the previous report's last transfer
(or E when there is none). Every further word is presented in the
cycle after the previous word's transfer. A word is transferred at the
first edge after its presentation at which ``rpt_ready`` was 1 in the
preceding cycle.

The cycle count of a report is the edge of its last transfer minus the
edge of its header's transfer.

With the estimate stream at full rate and ``rpt_ready`` high, a single
18-subband report has its header at edge 3, its first projection at 70
and its last at 70 + 17 PERIOD. Its three words are transferred at
E + 1 to E + 3, so it takes 70 + 17 PERIOD + TAIL = 11,686 cycles. A
report that follows another 18-subband report back to back has its
header transferred 127 cycles after the start of subband 15 of the
report before it, and its first projection starts one period after that
report's last, which is 3 PERIOD - 127 cycles after its header. It takes
23 PERIOD - 28 = 13,220 cycles (7,332 at LANES = 8), the longest count
of back-to-back 18-subband reports.

A shorter report between two 18-subband reports can lengthen the second
of them, whose header then waits in the input register while the two
reports before it are outstanding. With frames of 18, 1 and 18
subbands, the third header is transferred at edge 9,413 but decoded
only at 11,690, the edge after the first report's last transfer. From
its decode the third report runs as a report alone does, for 11,685
cycles, and it takes 2,277 + 11,685 = 13,962 cycles in all. The
reference model's schedule gives the same three counts (11,686, 3,427
and 13,962). Every count above is within the limit of 24,000 cycles.

5.4 Report context
------------------

When a header is decoded, the report latches its tag, resource, subband
count, noise variance, the resource's filter shift, the rank
restriction, and the resource's pending clear (which is then cleared).
At the start of the report's first transform (edge P0 + 64), the
resource's tracking state is read. The report is a first report when it
took a pending clear or when the resource has no tracking result since
reset. A first report captures beams 0 and 1 (A = (0, 0), B = (4, 0)),
reports tracking-valid = 0, and its tracking writes G' = P. Any other
report captures the resource's chosen beams and reports tracking-valid
= 1.

5.5 Frame errors
----------------

The frame checks are made when a beat leaves the input register.

.. table::

   ===================================  ==============================================  ==============
   Case                                 Action                                          Counter
   ===================================  ==============================================  ==============
   header with resource > 3, S = 0,     frame dropped: its data beats are discarded      HDR_ERRORS
   S > 18 or noise variance 0           up to and including ``est_eop`` or up to the
                                        next header, report invalid (d = decode edge)
   data beat with ``est_eop`` before    frame ended, beat discarded, report invalid     FRAME_ERRORS
   the frame's last beat, or a header
   beat that also has ``est_eop``
   last beat of the frame without       frame ended, beat discarded, report invalid     FRAME_ERRORS
   ``est_eop``
   header inside an open frame          frame ended, report invalid (d = the edge       FRAME_ERRORS
                                        after the header's transfer), new header held
   data beat outside any frame          discarded, no report                            STRAY_BEATS
   ===================================  ==============================================  ==============

A header inside an open frame ends the frame at d = t + 1, where t is
the header's transfer edge, whatever ENABLE and the number of
outstanding reports are, and the header is decoded at t + 2 or later.
A header that also carries ``est_eop`` is decoded like any header, and
its report is invalid with d at the decode edge. It counts as a frame
error, or as a header error alone if a field is also out of range. A
bad header takes no pending clear, and each beat dropped after it leaves
the input register one edge after its transfer without being counted.
A frame dropped after a bad header is not open (STATUS bit 8 is 0), so
a header that ends the drop is not a frame error. A projection that
starts at the same edge as its frame's error counts as started. An
invalid frame empties its own full slots that have not started and its
partly filled slot, and the fill slot does not move.

When a frame ends invalid at edge d, its slots that have not started
their projection are emptied, and a subband whose projection has started
runs on, but its results are never used. Because the last subband of a
frame is never projected before its final beat has been checked, an
invalid report never updates the grid or the chosen beams. The pending
clear that the report took is restored at edge d, so the next header of
the resource takes it again. The invalid report word carries the tag,
the resource (its two low bits) and the subband count (its five bits) as
received.

5.6 Unit windows
----------------

The sequencer issues one start strobe per stage with the context of the
subband, and each unit works inside its window. Times are relative to
the subband's projection start P.

.. table::

   =================================  =====================================
   Work                               Window
   =================================  =====================================
   operand load (u_ebuf to u_proj)    reads at P to P + 63
   transform, beam powers, lanes      P + 64 to P + PERIOD + 16
   capture RAM writes                 P + 64 to P + PERIOD + 40
   tracking update, best two beams    done by P + PERIOD + 48
   capture RAM reads (u_cov)          P + PERIOD + 40 to P + 2 PERIOD - 48
   covariance entries written         P + PERIOD to P + 2 PERIOD
   SINR search of the subband         P + 2 PERIOD to P + 3 PERIOD
   report tail (last subband only)    P + 3 PERIOD to P + TAIL - 2
   =================================  =====================================

The capture writes take the capture RAM ports first, and the
covariance engine's reads wait for a free cycle. Because the slot
addresses of one subband index repeat when short reports follow each
other, a subband whose index equals that of the subband before it holds
its drain until the covariance engine has read the earlier words, which
still ends inside its own write window.

The next subband's windows start at P + PERIOD or later, so two
subbands never share a window of one unit. The tail of a report runs
while the next report's first subband may be in its SINR window, and the
SINR search writes its first result of a report only after the tail of
the previous report has read the result area.

6 Memories
==========

Every macro sits behind a wrapper module. A request presented on a
wrapper's inputs in cycle c is registered at edge c + 1, performed by
the macro at edge c + 2, and its read data is registered at edge c + 3
and valid in cycle c + 3.

.. table::

   ========================  ===============  ================================  ================
   Instance                  Macro            Content                           Address
   ========================  ===============  ================================  ================
   u_ebuf.u_ram              fakeram7_128x64  estimates, two subband slots      64 slot + word
   u_acc.u_ram_even, _odd    fakeram7_128x64  report power of even, odd beams   b >> 1
   u_trk.u_grid_0 to _3      fakeram_256x64   grid value G of beams b & 3 = k   64 resource + g
   u_cap.u_ram_pol0, _pol1   fakeram_256x128  captured coefficients             12 s + slot
   u_cov.u_ram               fakeram_256x64   covariance slots, result area     see below
   ========================  ===============  ================================  ================

The covariance RAM holds two covariance slots and the result area. The
entries of subband s are at 68 (s & 1) + e. The result area holds three
words for each subband at 136 + 3 s + w. Word w holds candidates
10 w to 10 w + 9, candidate 10 w + q in bits 6 q + 5 to 6 q, with i2 in
the low two bits and the subband CQI in the upper four.

The withdrawn 256x256 macro held a four-beam group of the grid in one
word. The four grid banks hold the same group at one address, so a group
is read and written in one cycle as before.

7 Unit interfaces
=================

Every unit has the ports ``clk`` and ``rst`` (the synchronous core
reset, active high), and units with clock gates also ``scan_en``.
The package ``anemone_pmi_pkg`` holds ``LANES``, ``PERIOD``, ``TAIL``
and the subband context ``context_t``. Signals are named from the
driving unit's point of view, and every strobe is a one-cycle pulse
from a flip-flop.

7.1 Sequencer strobes
---------------------

``u_seq`` issues the stage strobes of section 5.6, each with its own
copy of the subband context. The field ``first`` of the context is valid
from ``xform_start`` of the report's first subband on.

.. table::

   ==================================  ============  ==========================================
   Signal                              Edge          Receivers
   ==================================  ============  ==========================================
   load_start, load_slot               P             u_ebuf
   xform_start, xform_context          P + 64        u_proj, u_acc, u_trk, u_cap
   cov_start, cov_context              P + PERIOD    u_cap, u_cov
   sinr_start, sinr_context            P + 2 PERIOD  u_sinr
   tail_start, tail_context            P + 3 PERIOD  u_sinr (last subband of a valid report)
   report_ready, report_ready_buffer   E             u_out
   ==================================  ============  ==========================================

7.2 Data paths between units
----------------------------

The operand words go from ``u_ebuf`` to ``u_proj`` in slot word order,
one per cycle, as ``operand_valid``, ``operand_index[5:0]`` and
``operand_data[63:0]``. Words 8 p to 8 p + 7 form pair p.

``u_proj`` sends each beam power to ``u_acc`` as ``power_valid``,
``power_beam[7:0]`` and ``power_value[42:0]``, in beam order. The
eight power words of a block leave in consecutive cycles, and the blocks
follow each other every 64 / LANES cycles. The lanes of every transform
cycle go to ``u_cap`` as ``lane_valid``, ``lane_beam[7:0]`` (the beam
of lane 0), ``lane_pair[2:0]`` and, for each lane, the half sums
``lane_h0_re``, ``lane_h0_im``, ``lane_h1_re`` and ``lane_h1_im`` (each
``logic signed [LANES-1:0][19:0]``), in the order of section 4.3. Each
set of LANES beams therefore gets the pairs in order 0 to 7, and at
LANES = 4 the two halves of a block alternate.

``u_acc`` passes each report power of the last subband to ``u_trk`` as
``final_valid``, ``final_beam[7:0]`` and ``final_power[63:0]``.

``u_trk`` holds the tracking state of each resource in
``track_valid[3:0]``, ``track_beam_a[3:0][7:0]`` and
``track_beam_b[3:0][7:0]``. They change only at the end of a tracking
update, within its window.

``u_cov`` owns the covariance RAM and lends its port to ``u_sinr``:
``sinr_request``, ``sinr_write``, ``sinr_address[7:0]`` and
``sinr_write_data[63:0]`` from ``u_sinr`` are taken in a cycle in which
``sinr_grant`` (a flip-flop of ``u_cov``) is 1, and a read returns
``sinr_read_data[63:0]`` with ``sinr_read_valid`` a fixed number of
cycles later. ``sinr_grant`` falls only in the cycle after one in which
``u_cov`` has a covariance entry waiting to be written, so it is never
0 for two cycles in a row, and it stays 1 before cycle 40 of each SINR
window, where the covariance engine's first write of the next subband
can come. The search relies on both, because it must read each entry
of its slot before the next subband's value overwrites it.

``u_seq`` takes ``track_beam_a`` and ``track_beam_b`` of the report's
resource at the transform start of each subband and passes them to
``u_sinr`` as ``capture_beam_a[7:0]`` and ``capture_beam_b[7:0]`` with
``sinr_start``, so that the tail can report i1 (beams 0 and 1 for a
first report).

``u_sinr`` writes report words into ``u_out`` with ``out_write``,
``out_buffer``, ``out_index[1:0]``, ``out_last`` and ``out_data[63:0]``.
``u_seq`` writes an invalid report word the same way with the
``invalid_`` prefix. ``u_out`` returns ``report_sent`` and
``report_sent_buffer`` when a report's last word is transferred.

8 Floorplan and clocking
========================

8.1 Outline
-----------

The outline is a 4:1 rectangle between the channel estimator (north)
and the UCI encoder (south). The core area follows from the starting
utilization of 53%, counted as standard cells, taps and macros over the
core at the start of placement with the scan flip-flops in. The ten
macros take 7,404 um2.

.. table::

   ===============  ======  ==============  ==========
   Macro            Count   Size (um)       Area (um2)
   ===============  ======  ==============  ==========
   fakeram7_128x64  3       16.72 x 21.60   1,083
   fakeram_256x64   5       16.72 x 42.00   3,511
   fakeram_256x128  2       16.72 x 84.00   2,809
   ===============  ======  ==============  ==========

The core height is sqrt(A / 4) for a core area A, rounded to whole rows
of 0.27 um, and the width is four times the height. A height of
84.24 um (312 rows) or more takes the capture RAMs upright, and a lower
height turns them R90 along the north and south edges (Anemone-PMI
architecture, section 6). The height chosen from the first synthesis
and the global route of that floorplan are recorded in the run records.

8.2 Placement of the units
--------------------------

The units are placed west to east in the order of the data flow, so the
projection sits between the accumulators that take its beam powers and
the capture RAMs that take its coefficients.

.. table::

   ========================  ================================================  =======================
   Region (west to east)     Contents                                          Pins
   ========================  ================================================  =======================
   west edge                 u_regs, register reset synchronizer, clock entry  register port, clocks,
                                                                               resets, scan
   tracking                  accumulator pair in one column, the grid quad
                             with u_trk between its banks
   projection                estimate RAM at the north edge, u_seq, u_ebuf,    estimate stream above
                             operand file and lanes
   capture                   capture RAMs around u_cap and u_cov, the
                             covariance RAM beside them
   east                      u_sinr, u_out                                     report stream below
                                                                               u_out
   ========================  ================================================  =======================

The core reset synchronizer is fixed at the middle of the core before
placement. Its output reaches every core flip-flop within one cycle,
and from the middle the farthest of them is half the 484 um outline
away. The input ``rst_n`` arrives at 30% of the period, which leaves
most of the cycle for the wire from the west edge to the first stage.

Macros keep upright orientations (R0, MY, MX, R180), because their pins
and supply stripes are on M4 along one vertical edge. Signals cross
full-height macro columns on M5 to M7 above the macros' M1 to M4
obstructions.

8.3 Power grid
--------------

The grid has M1 and M2 rails, M5 and M6 straps, and M7 straps that are
the block's supply pins. The modem top lands its M8 straps on the M7
straps, and the integration notes give those landing points, which the
sign-off IR analysis uses as the only feeds of each rail.

8.4 Clock
---------

``clk`` enters on the west edge and runs on a trunk along the centre
line to balanced taps, because the outline is about 484 um long. The SRAM
clock pins are left off the tree builder and joined to the register tree
after it is built, at a point about 50 ps ahead of their input
flip-flops, so that the 50 ps input hold of the macros needs few delay
cells. Skew is measured over the flip-flops of each domain against the
80 ps limit, and the tree is built to 60 ps at SS.

9 Timing budgets
================

Every figure below is at SS, 0.63 V, 100 C, with 5% OCV on cells and
nets, 10% on the SRAM macros (their Liberty is typical only), and 35 ps
of setup uncertainty.

.. table::

   ==============================  ===================================================
   Path                            Budget
   ==============================  ===================================================
   register to register            (1162.5 - 35 - 80 - about 100 of clock-to-output
                                   and setup) / 1.05, about 900 ps, so stages are
                                   sized to 850 ps of logic and wire
   estimate input to first flop    1162.5 - 465 - 35 = 662 ps before setup, so every
                                   input is registered next to its pin
   last flop to report output      1162.5 - 525 - 35 = 602 ps after clock-to-output,
                                   so every output comes from a flop next to its pin
   register port                   2.5 ns each way in the 5 ns period
   SRAM read                       218 ps x 1.1 clock-to-output, then wire to a flop
                                   beside the macro
   SRAM hold                       50 ps at every corner
   clock skew                      80 ps over the outline, built to 60 ps at SS
   ==============================  ===================================================

Port budgets count from the mean clock arrival, so the port flip-flops
sit near the mean arrival, including those of u_out at the far end of
the tree. Every multiplier of 16 x 16 bits or more has its own stage, the
reciprocal takes five stages, and no adder wider than 48 bits shares a
stage with other arithmetic. Synthesis maps to RVT and LVT cells, and
SLVT cells come in only through timing repair, within 25% of the cells.
