# ----------------------------------------------------------------------
# sinr.py -- bit-exact MMSE capacity search of one subband
# ----------------------------------------------------------------------

import numpy as np

MANTISSA_BITS = 16
EXPONENT_MIN = -128
EXPONENT_MAX = 127
ROTATION_K = 11863283
FRACTION_BITS = 8
TERM_MAX = 1023
CAPACITY_MAX = 4095

# Candidate number to (rank, beta, i1,3), and i2 count per rank
CANDIDATES = (
    [(1, beta, 0) for beta in range(2)]
    + [(2, beta, f) for beta in range(2) for f in range(4)]
    + [(3, beta, p) for beta in range(2) for p in range(4)]
    + [(4, beta, p) for beta in range(2) for p in range(4)]
)
I2_COUNT = {1: 4, 2: 2, 3: 2, 4: 2}

# Half-array Gram entries 24 to 33
HALF_PAIRS = [(0, 0), (0, 1), (0, 2), (0, 3), (1, 1), (1, 2), (1, 3), (2, 2), (2, 3), (3, 3)]

# Sylvester matrix of the rank 3 and 4 columns, rows u = 2 pol + half
HADAMARD = [[1, 1, 1, 1], [1, -1, 1, -1], [1, 1, -1, -1], [1, -1, -1, 1]]

# Reciprocal seed, about 2^32 / m at the middle of each of 64 mantissa bins
RECIP_TABLE = [int(2 ** 23 / (64 + i + 0.5) + 0.5) for i in range(64)]

# 256 log2(1 + f) at the middle of each of 128 mantissa bins
LOG_TABLE = [int(256 * np.log2(1 + (i + 0.5) / 128) + 0.5) for i in range(128)]

ZERO = (0, 0, 0)
ONE = (0, 0, 1 << (MANTISSA_BITS - 1))


# ----------------------------------------------------------------------
# Floating-point format: (sign, exponent, mantissa), value
# (-1)^sign mantissa 2^(exponent - 15), mantissa 2^15 to 2^16 - 1 or zero
# ----------------------------------------------------------------------

def pack(sign, exponent, magnitude, point):
    """Normalize magnitude 2^-point into a float, truncating toward zero."""
    if magnitude == 0:
        return ZERO
    msb = magnitude.bit_length() - 1
    if msb >= MANTISSA_BITS - 1:
        mantissa = magnitude >> (msb - (MANTISSA_BITS - 1))
    else:
        mantissa = magnitude << ((MANTISSA_BITS - 1) - msb)
    exponent = exponent + msb - point
    if exponent < EXPONENT_MIN:
        return ZERO
    if exponent > EXPONENT_MAX:
        return (sign, EXPONENT_MAX, (1 << MANTISSA_BITS) - 1)
    return (sign, exponent, mantissa)


def from_int(value, point=0):
    """Float of value 2^-point."""
    return pack(1 if value < 0 else 0, 0, abs(value), point)


def to_real(x):
    sign, exponent, mantissa = x
    value = mantissa * 2.0 ** (exponent - (MANTISSA_BITS - 1))
    return -value if sign else value


def fma(a, b, c, negate_a=0, negate_p=0):
    """(-1)^negate_a a + (-1)^negate_p b c, 18-bit product, 20-bit sum."""
    a_sign = a[0] ^ negate_a
    if b[2] == 0 or c[2] == 0:
        return (a_sign, a[1], a[2]) if a[2] else ZERO
    product = b[2] * c[2]
    product_exponent = b[1] + c[1]
    if product >> (2 * MANTISSA_BITS - 1):
        product = product >> (MANTISSA_BITS - 2)
        product_exponent += 1
    else:
        product = product >> (MANTISSA_BITS - 3)
    product_sign = b[0] ^ c[0] ^ negate_p
    if a[2] == 0:
        return pack(product_sign, product_exponent, product, MANTISSA_BITS + 1)
    addend = a[2] << 2
    exponent = max(a[1], product_exponent)
    term_a = addend >> min(exponent - a[1], 31)
    term_p = product >> min(exponent - product_exponent, 31)
    total = (-term_a if a_sign else term_a) + (-term_p if product_sign else term_p)
    return pack(1 if total < 0 else 0, exponent, abs(total), MANTISSA_BITS + 1)


def less(a, b):
    """a < b for floats."""
    def key(x):
        magnitude = ((x[1] - EXPONENT_MIN + 1) << MANTISSA_BITS | x[2]) if x[2] else 0
        return -magnitude if x[0] else magnitude
    return key(a) < key(b)


def recip(d, floor):
    """1 / max(d, floor): table seed and one Newton step."""
    if less(d, floor):
        d = floor
    _, exponent, mantissa = d
    seed = RECIP_TABLE[(mantissa >> 9) & 63]
    residual = (1 << 32) - mantissa * seed
    estimate = seed + (((seed >> 4) * (residual >> 12)) >> 16)
    estimate = min(max(estimate, 1 << 16), (1 << 17) - 1)
    return (0, -exponent - 1, estimate >> 1)


def log2_256(x):
    """256 log2 x for x > 0, from the exponent and a 128-entry table."""
    return 256 * x[1] + LOG_TABLE[(x[2] >> 8) & 127]


def log_term(x, floor):
    """-log2 (x floor) in 1/32 bit, saturated to 0 .. TERM_MAX."""
    if x[0] or x[2] == 0:
        return TERM_MAX
    term = (-log2_256(x) - log2_256(floor) + 4) >> 3
    return min(max(term, 0), TERM_MAX)


# ----------------------------------------------------------------------
# Q formation on stored entries (exact integers apart from the K products)
# ----------------------------------------------------------------------

def rotate(z, k):
    """z exp(j pi k / 4) for even k, exactly."""
    re, im = z
    for _ in range((k >> 1) & 3):
        re, im = -im, re
    return re, im


def rotate8(z, k):
    """2^8 z exp(j pi k / 4): a product with K for odd k, else a shift,
    then j^(k >> 1)."""
    re, im = z
    if k & 1:
        re, im = ((re - im) * ROTATION_K) >> 16, ((re + im) * ROTATION_K) >> 16
    else:
        re, im = re << FRACTION_BITS, im << FRACTION_BITS
    return rotate((re, im), k & 6)


def conj(z):
    return z[0], -z[1]


def cadd(*terms):
    return sum(t[0] for t in terms), sum(t[1] for t in terms)


def cneg(z):
    return -z[0], -z[1]


def q_rank1(e, n):
    return [[e[0][0] + e[1][0] + 2 * rotate(e[2], 2 * n)[0]]]


def q_rank2(e, f, n):
    phi = 2 * n
    q11 = e[0][0] + e[1][0] + 2 * rotate(e[2], phi)[0]
    q22 = e[3 * f][0] + e[3 * f + 1][0] - 2 * rotate(e[3 * f + 2], phi)[0]
    if f == 0:
        x00, x01, x10, x11 = e[0], e[2], conj(e[2]), e[1]
    else:
        x00, x01, x10, x11 = e[12 + 4 * (f - 1):16 + 4 * (f - 1)]
    q12 = cadd(x00, cneg(rotate(x01, phi)), rotate(x10, -phi & 7), cneg(x11))
    return [[q11], [conj(q12), q22]]


def q_rank34(e, p, n, rank):
    """2^8 Q, with every value formed with 8 fraction bits."""
    gram = {pair: e[24 + index] for index, pair in enumerate(HALF_PAIRS)}
    angle = [0, p, 2 * n, 2 * n + p]
    rotated = {}
    for (a, b), value in gram.items():
        if a < b:
            rotated[(a, b)] = rotate8(value, (angle[b] - angle[a]) & 7)
    q = []
    for k in range(rank):
        row = []
        for l in range(k + 1):
            re = sum(HADAMARD[a][k] * HADAMARD[a][l] * (gram[(a, a)][0] << FRACTION_BITS)
                     for a in range(4))
            im = 0
            for (a, b), z in rotated.items():
                re += (HADAMARD[a][k] * HADAMARD[b][l] + HADAMARD[b][k] * HADAMARD[a][l]) * z[0]
                im += (HADAMARD[a][k] * HADAMARD[b][l] - HADAMARD[b][k] * HADAMARD[a][l]) * z[1]
            row.append(re if k == l else (re, im))
        q.append(row)
    return q


def q_matrix(entries, rank, beta, f_or_p, n):
    """W^H R W on stored entries, lower triangle, diagonal real, times 2^8
    for ranks 3 and 4."""
    e = entries[34 * beta:34 * beta + 34]
    if rank == 1:
        return q_rank1(e, n)
    if rank == 2:
        return q_rank2(e, f_or_p, n)
    return q_rank34(e, f_or_p, n, rank)


def m_values(q, floor_int):
    """A in load order: diagonal, then (re, im) row by row.

    Ranks 1 and 2 load 64 Q + v sigma^2 I. Ranks 3 and 4 load
    A8 = 32 Q8 + 2^8 v sigma^2 I with the point 8 bits up.
    """
    rank = len(q)
    scale, point = (64, 0) if rank <= 2 else (32, FRACTION_BITS)
    values = [scale * q[k][k] + (floor_int << point) for k in range(rank)]
    for i in range(1, rank):
        for j in range(i):
            values += [scale * q[i][j][0], scale * q[i][j][1]]
    return [from_int(v, point) for v in values]


# ----------------------------------------------------------------------
# Program of one hypothesis: LDL, back-substitution, log2
# ----------------------------------------------------------------------

def program(rank):
    """Operations on numbered values: inputs 0 .. rank^2 - 1 in load order.

    ('recip', dst, src), ('fma', dst, a, b, c, negate_a, negate_p) with
    a = None for zero, and ('log', src, layer).
    """
    ops = []
    count = [rank * rank]

    def new():
        count[0] += 1
        return count[0] - 1

    d = list(range(rank))
    m = {}
    index = rank
    for i in range(1, rank):
        for j in range(i):
            m[(i, j)] = (index, index + 1)
            index += 2
    r = [None] * rank
    lower = {}
    for k in range(rank):
        r[k] = new()
        ops.append(('recip', r[k], d[k]))
        for i in range(k + 1, rank):
            sr, si = m[(i, k)]
            lr, li = new(), new()
            ops.append(('fma', lr, None, sr, r[k], 0, 0))
            ops.append(('fma', li, None, si, r[k], 0, 0))
            lower[(i, k)] = (lr, li)
        for i in range(k + 1, rank):
            lr, li = lower[(i, k)]
            for j in range(k + 1, i + 1):
                sr, si = m[(j, k)]
                if i == j:
                    t, u = new(), new()
                    ops.append(('fma', t, d[i], lr, sr, 0, 1))
                    ops.append(('fma', u, t, li, si, 0, 1))
                    d[i] = u
                else:
                    ar, ai = m[(i, j)]
                    t1, t2, t3, t4 = new(), new(), new(), new()
                    ops.append(('fma', t1, ar, lr, sr, 0, 1))
                    ops.append(('fma', t2, t1, li, si, 0, 1))
                    ops.append(('fma', t3, ai, li, sr, 0, 1))
                    ops.append(('fma', t4, t3, lr, si, 0, 0))
                    m[(i, j)] = (t2, t4)
    # Inverse of L: N[i][k] = -L[i][k] - sum over k < j < i of L[i][j] N[j][k],
    # with N[k+1][k] = -L[k+1][k] kept as a sign
    inverse = {}
    for k in range(rank):
        for i in range(k + 1, rank):
            lr, li = lower[(i, k)]
            if i == k + 1:
                inverse[(i, k)] = (lr, li, 1)
                continue
            nr, ni, sign = lr, li, 1
            for j in range(k + 1, i):
                ar, ai = lower[(i, j)]
                br, bi, s = inverse[(j, k)]
                t1, t2, t3, t4 = new(), new(), new(), new()
                ops.append(('fma', t1, nr, ar, br, sign, 1 ^ s))
                ops.append(('fma', t2, t1, ai, bi, 0, s))
                ops.append(('fma', t3, ni, ar, bi, sign, 1 ^ s))
                ops.append(('fma', t4, t3, ai, br, 0, 1 ^ s))
                nr, ni, sign = t2, t4, 0
            inverse[(i, k)] = (nr, ni, 0)
    # Diagonal of the inverse and its -log2
    for k in range(rank):
        x = r[k]
        for i in range(k + 1, rank):
            nr, ni, _ = inverse[(i, k)]
            p1, p2, y = new(), new(), new()
            ops.append(('fma', p1, None, nr, nr, 0, 0))
            ops.append(('fma', p2, p1, ni, ni, 0, 0))
            ops.append(('fma', y, x, p2, r[i], 0, 0))
            x = y
        ops.append(('log', x, k))
    return ops, count[0]


PROGRAMS = {rank: program(rank) for rank in range(1, 5)}


def run_program(values, floor):
    """Per-layer terms of a hypothesis from its loaded M values."""
    rank = {1: 1, 4: 2, 9: 3, 16: 4}[len(values)]
    ops, size = PROGRAMS[rank]
    regs = list(values) + [ZERO] * (size - len(values))
    terms = [0] * rank
    for op in ops:
        if op[0] == 'recip':
            regs[op[1]] = recip(regs[op[2]], floor)
        elif op[0] == 'fma':
            a = ZERO if op[2] is None else regs[op[2]]
            regs[op[1]] = fma(a, regs[op[3]], regs[op[4]], op[5], op[6])
        else:
            terms[op[2]] = log_term(regs[op[1]], floor)
    return terms


def hypothesis_terms(entries, noise, rank, beta, f_or_p, n):
    floor_int = rank * noise
    values = m_values(q_matrix(entries, rank, beta, f_or_p, n), floor_int)
    return run_program(values, from_int(floor_int))


def hypothesis_capacity(entries, noise, rank, beta, f_or_p, n):
    return min(sum(hypothesis_terms(entries, noise, rank, beta, f_or_p, n)), CAPACITY_MAX)


def subband_search(entries, noise):
    """Best (i2, capacity) of each of the 26 candidates, ties to the lower i2."""
    results = []
    for rank, beta, f_or_p in CANDIDATES:
        best = None
        for n in range(I2_COUNT[rank]):
            value = hypothesis_capacity(entries, noise, rank, beta, f_or_p, n)
            if best is None or value > best[1]:
                best = (n, value)
        results.append(best)
    return results


# ----------------------------------------------------------------------
# Floating-point reference for tests
# ----------------------------------------------------------------------

def precoder_float(rank, f_or_p, n):
    phi = np.exp(1j * np.pi * n / 2)
    if rank == 1:
        return np.array([[1], [phi]])
    if rank == 2:
        if f_or_p == 0:
            return np.array([[1, 1], [phi, -phi]])
        return np.array([[1, 0], [phi, 0], [0, 1], [0, -phi]])
    theta = np.exp(1j * np.pi * f_or_p / 4)
    d = np.diag([1, theta, phi, phi * theta])
    return (d @ np.array(HADAMARD))[:, :rank]


def covariance_float(entries, rank, beta, f_or_p):
    e = [complex(re, im) for re, im in entries[34 * beta:34 * beta + 34]]
    values = {}
    if rank == 1 or (rank == 2 and f_or_p == 0):
        size = 2
        values = {(0, 0): e[0], (1, 1): e[1], (0, 1): e[2]}
    elif rank == 2:
        size = 4
        f = f_or_p
        values = {(0, 0): e[0], (1, 1): e[1], (0, 1): e[2],
                  (2, 2): e[3 * f], (3, 3): e[3 * f + 1], (2, 3): e[3 * f + 2]}
        for pa in range(2):
            for pb in range(2):
                values[(pa, 2 + pb)] = e[12 + 4 * (f - 1) + 2 * pa + pb]
    else:
        size = 4
        values = {pair: e[24 + index] for index, pair in enumerate(HALF_PAIRS)}
    matrix = np.zeros((size, size), dtype=complex)
    for (a, b), value in values.items():
        matrix[a, b] = value
        matrix[b, a] = np.conj(value)
    return matrix


def q_float(entries, noise, rank, beta, f_or_p, n):
    r = covariance_float(entries, rank, beta, f_or_p)
    w = precoder_float(rank, f_or_p, n)
    scale = 64.0 if rank <= 2 else 32.0
    return scale / (rank * noise) * (w.conj().T @ r @ w)


def layer_bits_float(q):
    inverse = np.linalg.inv(np.eye(len(q)) + q)
    return -np.log2(np.real(np.diag(inverse)))


def capacity_float(entries, noise, rank, beta, f_or_p, n):
    """Capacity in bit/s/Hz by a direct matrix inverse."""
    return float(layer_bits_float(q_float(entries, noise, rank, beta, f_or_p, n)).sum())


def capacity_of_matrix(q, noise=1 << 20):
    """Per-layer terms of I + Q for a float matrix Q, for tests."""
    rank = len(q)
    scale = rank * noise
    values = [q[k][k].real * scale + scale for k in range(rank)]
    for i in range(1, rank):
        for j in range(i):
            values += [q[i][j].real * scale, q[i][j].imag * scale]
    return run_program([from_int(int(round(v))) for v in values], from_int(rank * noise))
