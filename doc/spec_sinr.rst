.. ----------------------------------------------------------------------
.. spec_sinr.rst -- number formats and schedule of the SINR search
.. ----------------------------------------------------------------------

4.8.1 Number formats
~~~~~~~~~~~~~~~~~~~~

The search works on the matrix A = g Q + v sigma^2 I, where Q is
W^H R W formed on the stored entries and g is 64 for ranks 1 and 2 and
32 for ranks 3 and 4. A equals v sigma^2 (I + c Q) with
c = g / (v sigma^2), so (I + c Q)^-1 = v sigma^2 A^-1 and every layer
term is -log2 [A^-1]_kk - log2 (v sigma^2). The normalization c therefore
needs no reciprocal of the noise variance. It enters as the integer
v sigma^2 on the diagonal and as a constant offset of the log2, and the
pivot floor D >= 1 of I + c Q becomes D >= v sigma^2. A is formed in
integers, exactly for ranks 1 and 2 and with 8 fraction bits for ranks
3 and 4, converted to floating point, decomposed as A = L D L^H with one
reciprocal per pivot, and the diagonal of its inverse is found by
back-substitution.

The formats are listed in the next table.

.. table::

   ==================  =============================================  ===========
   Quantity            Format                                         Width
   ==================  =============================================  ===========
   entry R             signed integer (section 4.6)                   32 + 32
   rotated entry       signed, 8 fraction bits (ranks 3 and 4)        39 + 39
   A                   signed integer, or A8 (ranks 3 and 4)          48
   v sigma^2           unsigned integer                               34
   working value       floating point (sign, exponent, mantissa)      1 + 8 + 16
   layer term          unsigned, 1/32 bit/s/Hz                        10
   capacity            unsigned, 1/32 bit/s/Hz                        12
   wideband sum        unsigned, 1/32 bit/s/Hz                        17
   ==================  =============================================  ===========

**Floating point.** A working value is (s, e, m) with the value
(-1)^s m 2^(e - 15), an exponent e from -128 to 127 and a mantissa m from
2^15 to 2^16 - 1, or zero (s = e = m = 0). An integer x with its highest
set bit h of abs(x) becomes m = abs(x) >>> (h - 15) for h >= 15, else
abs(x) << (15 - h), e = h and s the sign of x. Every rounding truncates the
magnitude, so it rounds toward zero. A result whose exponent would be
below -128 is zero, and one above 127 becomes (s, 127, 2^16 - 1).

**Rotations.** For even k, rot(z, k) multiplies z exactly by
j^(k >>> 1), which is all that ranks 1 and 2 need. Ranks 3 and 4 form
every value with 8 fraction bits. For z = a + jb and k = 0 to 7,
rot8(z, k) is close to 2^8 z exp(j pi k / 4). For odd k it is
((a - b) K >>> 16) + j ((a + b) K >>> 16) with
K = 11,863,283 = round(2^24 / sqrt(2)), and for even k it is
(a << 8) + j (b << 8). Either is then rotated exactly by j^(k >>> 1).
Taking the product with K first lets one product per entry serve every
odd angle.

**Q formation.** With e_x the entry x of the beam (section 4.6, diagonal
entries real) and phi = 2n, the values of Q, or of Q8 for ranks 3 and 4,
are the following.

.. table::

   ======  ================================================================
   Rank    Q (lower triangle)
   ======  ================================================================
   1       q = e_0 + e_1 + 2 Re rot(e_2, phi)
   2       Q_11 = e_0 + e_1 + 2 Re rot(e_2, phi),
           Q_22 = e_3f + e_3f+1 - 2 Re rot(e_3f+2, phi),
           Q_21 = conj(X_00 - rot(X_01, phi) + rot(X_10, -phi) - X_11),
           X_ab = e_12+4(f-1)+2a+b, or for f = 0 X_00 = e_0,
           X_01 = e_2, X_10 = conj(e_2), X_11 = e_1
   3, 4    Q8_kl = sum over a, b of H_ak H_bl R'_ab, R'_aa = R_aa << 8,
           R'_ab = rot8(R_ab, t_b - t_a) for a < b and conj(R'_ba) for
           a > b, with t = (0, p, phi, phi + p), angles modulo 8, R the
           half-array Gram of entries 24 to 33 and H the +-1 matrix of
           section 4.7 (rank 3 uses k, l <= 3)
   ======  ================================================================

For ranks 1 and 2, A = 64 Q + v sigma^2 I is exact in 41 bits for any
32-bit entries. For ranks 3 and 4, Q8 = 2^8 Q apart from the roundings
of rot8, and the loaded value is A8 = 32 Q8 + ((v sigma^2) << 8), which
is 2^8 A. Because K sqrt(2) < 2^24, every part of R' is at most 2^8 B
in magnitude with B the entry bound of section 4.6, so
abs(Q8) <= 2^12 B < 2^41.001 and abs(A8) < 2^46.001 + 2^42 < 2^47, and
A8 is exact in 48 bits. A8 is converted with its exponent lowered by 8,
so its value is A8 / 2^8 truncated to 16 mantissa bits. The floor F of
every rank is float(v sigma^2).

The values are loaded in the order A_11 to A_vv, then for i = 2 to v
and j = 1 to i - 1 the real and imaginary parts of A_ij. The rank 3 and
rank 4 hypotheses with the same (beam, p, n) share every off-diagonal
value.

**Multiply-add.** Every arithmetic step is fma(a, b, c) = a + b c, with
exact sign changes of a or of the product where the steps below show a
minus sign. With the mantissas and exponents of b and c, P = m_b m_c. For
P >= 2^31 the product is p = P >>> 14 with e_p = e_b + e_c + 1, otherwise
p = P >>> 13 with e_p = e_b + e_c, so that its value is p 2^(e_p - 17). If
b or c is zero the result is a. If a is zero the result is p normalized.
Otherwise E = max(e_a, e_p), the terms 4 m_a >>> min(E - e_a, 31) and
p >>> min(E - e_p, 31) are added with their signs into t, and t is
normalized: with h the highest set bit of abs(t), m = abs(t) >>> (h - 15) or
abs(t) << (15 - h), e = E + h - 17, and t = 0 gives zero.

**Reciprocal.** recip(D) first replaces a pivot D below F = float(v sigma^2)
by F, comparing sign, exponent and mantissa. The seed is
T[(m >>> 9) & 63] with T[i] = floor(2^23 / (64 + i + 0.5) + 0.5), which
is close to 2^32 / m. One Newton step gives
y = s + (((s >>> 4) ((2^32 - m s) >>> 12)) >>> 16), limited to
2^16 .. 2^17 - 1, and the result is (0, -e - 1, y >>> 1). In hardware
these are five stages: clamp and table, the residual product in
carry-save form and its final add, and the Newton correction in the same
two steps.

**Decomposition.** For each pivot k = 1 to v in turn, with S the current
lower triangle (A at the start) and D_i its diagonal:

- r_k = recip(D_k),
- L_ik = fma(0, S_ik, r_k) for each part, i > k,
- D_i = fma(fma(D_i, -Re L_ik, Re S_ik), -Im L_ik, Im S_ik) for i > k,
- for i > j > k, Re S_ij = fma(fma(Re S_ij, -Re L_ik, Re S_jk), -Im L_ik, Im S_jk)
  and Im S_ij = fma(fma(Im S_ij, -Im L_ik, Re S_jk), Re L_ik, Im S_jk),

where S_ik and S_jk are the values of column k before this pivot.

**Inverse diagonal.** The unit lower triangle N = L^-1 has
N_k+1,k = -L_k+1,k, and for i >= k + 2 N_ik starts at -L_ik and takes, for
j = k + 1 to i - 1 in turn,
Re N_ik = fma(fma(Re N_ik, -Re L_ij, Re N_jk), Im L_ij, Im N_jk) and
Im N_ik = fma(fma(Im N_ik, -Re L_ij, Im N_jk), -Im L_ij, Re N_jk).
Then x_k starts at r_k and takes, for i = k + 1 to v in turn,
x_k = fma(x_k, fma(fma(0, Re N_ik, Re N_ik), Im N_ik, Im N_ik), r_i),
which is [A^-1]_kk = sum over i >= k of abs(N_ik)^2 / D_i.

**Layer term.** With G(x) = 256 e + G_T[(m >>> 8) & 127] and
G_T[i] = floor(256 log2(1 + (i + 0.5) / 128) + 0.5), the term of layer k
is (-G(x_k) - G(F) + 4) >>> 3, limited to 0 .. 1023. A zero or negative
x_k gives 1023. The capacity of the hypothesis is the sum of its layer
terms, at most 4092, so it always fits in 12 bits.

**Range and accuracy.** A layer term saturates at 1023 (31.97 bit/s/Hz,
a layer SINR above about 96 dB) and at 0 (x_k >= 1 after the offset).
Within that range the formats resolve a single layer from -10 dB to
+40 dB to within 1/32 bit/s/Hz of floating point.

The search was compared with the definition of section 4.8 (Q = c W^H R W
on the stored entries with exact rotations, and an exact inverse) on
2,000 subbands of random estimates at each of three standard deviations
(``python3 model/tests/test_sinr_accuracy.py --draws 2000``). Each part
of each estimate is normal, the two capture beams are drawn at random and
the noise variance is log-uniform from 1 to 2^32. Only hypotheses whose
mean layer SINR by the definition lies from -10 dB to +40 dB are counted.
The next table gives, for each rank, the hypotheses with a layer more
than 2/32 bit/s/Hz from the definition, and the largest such error.

.. table::

   =========  ==============  ==============  ==============  ======================
   Deviation  Rank 1          Rank 2          Rank 3          Rank 4
   =========  ==============  ==============  ==============  ======================
   100        0 of 8,558      0 of 17,606     0 of 17,938     13 of 17,954 (5/32)
   1,000      0 of 8,691      0 of 17,886     0 of 18,618     33 of 19,635 (30/32)
   6,700      0 of 8,099      0 of 16,914     0 of 17,796     60 of 19,281 (78/32)
   =========  ==============  ==============  ==============  ======================

Every layer of ranks 1 to 3 stays within 2/32 bit/s/Hz of the definition
in this experiment, the largest error being 1/32. Rank 4 does not. On
106 of its 56,870 hypotheses (0.19%) a layer term is off by more than
2/32, by up to 78/32 bit/s/Hz. An exact inverse of the same loaded
matrix keeps every one of them within 2/32, so these errors come from
the floating-point steps of the 16-bit working format.

Channels of a few strong paths leave the half-array Gram nearly
rank-deficient, and there the working format misses the definition at
ranks 2 to 4. The same comparison was run on 4,000 one-subband first
reports of such channels, each at four noise variances log-uniform
from 1 to 2^32 (``python3 model/tests/test_sinr_accuracy.py --channel
few-path --draws 4000``). A channel has 2 to 5 plane waves, each with
l uniform in 0 to 11, m = 4 with probability 1/3 and otherwise 0 or 1,
an amplitude uniform in 0.3 A to A (A uniform in 500 to 3,500 for the
channel) and its own uniform phase for each receive antenna and
polarization; each part of each estimate then gets uniform noise in
-z to z, with z uniform in 0 to 50, and is rounded and saturated to 16
bits. The next table counts as the first one does.

.. table::

   ==========  ==============  ==================  ======================  ========================
   Channels    Rank 1          Rank 2              Rank 3                  Rank 4
   ==========  ==============  ==================  ======================  ========================
   few-path    0 of 65,807     21 of 134,735       3,703 of 144,173        15,301 of 163,336
                               (34/32)             (113/32)                (335/32)
   ==========  ==============  ==================  ======================  ========================

Rank 1 stays within 2/32 bit/s/Hz of the definition on these channels.
Ranks 3 and 4 do not, so the search does not meet the accuracy of
section 4.8 on few-path channels. Every miss of rank 3, and 15,089 of
the 15,301 of rank 4, is within 2/32 by an exact inverse of the same
loaded matrix, so the floating-point steps of the 16-bit working format
cause them; the other 212 of rank 4 come from the 8 fraction bits of
the rotated entries as well. Each of the 21 of rank 2 is on a beam of
almost no energy whose stored entries give an indefinite Q (Q_22 <= 0
or abs(Q_21)^2 > Q_11 Q_22), where the definition gives one layer a
negative term and the search, whose pivot is held to the floor and whose
term is limited to 0, gives that layer 0 and the other a term above
the definition's. On one such channel
under a rank mask of 0x4 the report names a rank 3 precoder 69/32
bit/s/Hz below the best one, with a CQI that it does not support; the
model test keeps that channel, and the few-path assertions of ranks 3
and 4, as strict expected failures.

4.8.2 Search datapath and tail
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The search runs 16 threads per subband. Thread (beta, p, n), numbered
8 beta + 2 p + n, computes rank 4 and rank 3 with (p, n), rank 2 with
f = p and i2 = n, and for p < 2 rank 1 with i2 = n + 2 p. Ranks 3 and 4
share the off-diagonal values of the thread, so a thread loads 24 values
of A (16 for rank 4, the three rank 3 diagonal values, 4 for rank 2 and
1 for rank 1) and runs 110 multiply-adds, 10 reciprocals and 10 log2 terms.
A thread starts every 24 cycles on a fixed modulo schedule with five
multiply-add units, one load port, one reciprocal unit and one log2
unit, and its four capacities are emitted 92 cycles after its first
load. The load port takes one value in every cycle, so 24 cycles is the
shortest interval that it allows, and the five units are busy in 110 of
their 120 slots. Four units would need an interval of 28 cycles, and
their schedule ends the last thread 85 cycles later, which would put
the last result write near cycle 580 and past the window. Every stage
is held while the
next thread's entries have not all arrived. A hold changes only when a
result is ready, never its value.

The schedule tables are written by ``tests/unit/sinr/schedule.py`` from
the programs of the reference model. It places the operations of one
thread in program order, each in the first cycle after its operands in
which a unit of its kind is free in that phase of the interval, and
gives every value a chain of registers that is one register longer for
every interval that the value must outlive.

The unit has the ports of section 7 and two more, listed in the next
table.

.. table::

   ===============  ===  =====  ====================================================
   Port             Dir  Width  Function
   ===============  ===  =====  ====================================================
   capture_beam_a   in   8      beam index b of capture beam A of the subband's report
   capture_beam_b   in   8      beam index b of capture beam B
   ===============  ===  =====  ====================================================

Both are sampled with ``sinr_start``. The tail takes the values of the
report's last subband and forms i1 from them (section 4.9).

The covariance RAM port serves the tail first. The search reads the 68
entries of its slot in the order 24 to 33, 0 to 2, then the three blocks
(3f to 3f + 2, 12 + 4 (f - 1) to 15 + 4 (f - 1)) for f = 1 to 3, beam A
and then beam B, so that thread 0 can start after 13 entries. A
candidate's field and its wideband sum are updated when its last i2 is
done, and ``subband_first`` clears the sum first. The three result
words are written after the last thread, and never while the tail is
busy. The first wideband update of a subband comes more than 100 cycles
after ``sinr_start``, after the tail has chosen its candidate (26 cycles
after ``tail_start``), so the tail needs no copy of the sums.

The tail scans the 26 wideband sums in candidate order within the rank
mask of ``tail_context`` (0 allows every rank), finds the wideband CQI,
reads the chosen candidate's word of each subband, forms the offsets and
writes the header word and ceil(S / 16) subband words to ``u_out``, with
``out_buffer`` = ``tail_context.buffer``.

The measured times are given in the next table. They come from the
unit testbench with 41 subbands in 5 reports (18, 1, 2, 17 and 3
subbands), back to back at PERIOD = 576. From cycle 40 to 175 of each
window the covariance engine takes every other cycle of the port and
writes the next subband's 68 entries, in its own order, into that
subband's slot. The 1-subband and the 17-subband report are each
followed by a report whose first subband uses the same slot, and the
first of these windows also carries the tail of the 18-subband report.
Outside the covariance writes the grant drops for single cycles at
random, about one cycle in eight (mixed), or every other cycle from
cycle 40 to the end of the window (alternate), which is the least grant
that section 7.2 allows.

.. table::

   ===============================================  =====  =========  =====
   Interval                                         Mixed  Alternate  Limit
   ===============================================  =====  =========  =====
   ``sinr_start`` to the last result write          488    487        575
   the same, in the window with the 18-subband      481    483        575
   tail and the covariance writes
   ``tail_start`` to the last report word           82     82         93
   ===============================================  =====  =========  =====

The search reads every entry once, before the covariance engine can
overwrite it with the next subband's value. Under both grants every
entry of the shared-slot windows is read before it is written, and every
capacity, wideband sum and result word equals the model's.

The search depends on a free port before cycle 40 of the window. With
the grant low every other cycle of the whole window, the tail holds the
port for its 18 reads until about cycle 63, the covariance engine starts
on the next subband's entries meanwhile and stays ahead of the search,
and 44 entries (4 to 23 of each beam) of the window with the 18-subband
tail and the shared slot are read after they were overwritten. The tail
cannot give up port cycles without passing its limit of 93, so no read
order meets both. ``u_cov`` takes the port for its own writes alone, so
section 7.2 states the grant that way, and the unit testbench runs this
pattern as one that must fail.
