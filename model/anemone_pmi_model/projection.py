# ----------------------------------------------------------------------
# projection.py -- bit-exact beam transform of one subband
# ----------------------------------------------------------------------

import numpy as np

PAIRS = 8
BEAMS = 256

# Twiddle table, first octant as specified, the rest by symmetry
_COS_OCTANT = [16384, 16069, 15137, 13623, 11585, 9102, 6270, 3196, 0]
_SIN_OCTANT = [0, 3196, 6270, 9102, 11585, 13623, 15137, 16069, 16384]


def _twiddle_table():
    cos = [0] * 32
    sin = [0] * 32
    for k in range(9):
        cos[k] = _COS_OCTANT[k]
        sin[k] = _SIN_OCTANT[k]
    for k in range(9, 17):
        cos[k] = -cos[16 - k]
        sin[k] = sin[16 - k]
    for k in range(17, 32):
        cos[k] = cos[32 - k]
        sin[k] = -sin[32 - k]
    return cos, sin


TWIDDLE_COS, TWIDDLE_SIN = _twiddle_table()
R45 = 11585


def beam_index(l, m):
    return 32 * (m % 8) + 8 * ((l % 32) & 3) + ((l % 32) >> 2)


def beam_lm(b):
    t = (b >> 3) & 3
    i = b & 7
    return t + 4 * i, b >> 5


_J_COS = np.array([1, 0, -1, 0])
_J_SIN = np.array([0, 1, 0, -1])


def rotate_j(re, im, k):
    cos = _J_COS[np.mod(k, 4)]
    sin = _J_SIN[np.mod(k, 4)]
    return re * cos - im * sin, re * sin + im * cos


def rotate_45(re, im):
    return ((re - im) * R45) >> 14, ((re + im) * R45) >> 14


def twiddle(re, im, k):
    cos = np.asarray(TWIDDLE_COS)[k]
    sin = np.asarray(TWIDDLE_SIN)[k]
    return (re * cos - im * sin) >> 14, (re * sin + im * cos) >> 14


def estimate_array(estimates):
    # [rx][port] (I, Q) to h[re/im, rx, pol, n1, n2]
    values = np.asarray(estimates, dtype=np.int64).reshape(4, 32, 2)
    h = np.empty((2, 4, 2, 8, 2), dtype=np.int64)
    for port in range(32):
        pol = port >> 4
        n1 = (port & 15) >> 1
        n2 = port & 1
        h[0, :, pol, n1, n2] = values[:, port, 0]
        h[1, :, pol, n1, n2] = values[:, port, 1]
    return h


def transform(h):
    # Half sums of every beam: arrays [rx, pol, beam], re and im of H0 and H1
    h0_re = np.zeros((4, 2, BEAMS), dtype=np.int64)
    h0_im = np.zeros_like(h0_re)
    h1_re = np.zeros_like(h0_re)
    h1_im = np.zeros_like(h0_re)
    n1 = np.arange(8)

    for m in range(8):

        # Column combine
        col1_re, col1_im = rotate_j(h[0, :, :, :, 1], h[1, :, :, :, 1], m >> 1)
        if m & 1:
            col1_re, col1_im = rotate_45(col1_re, col1_im)
        x_re = h[0, :, :, :, 0] + col1_re
        x_im = h[1, :, :, :, 0] + col1_im

        for t in range(4):

            # Pre-twiddle
            z_re, z_im = twiddle(x_re, x_im, (t * n1) % 32)

            # Odd-lane twiddle
            odd_re, odd_im = rotate_j(z_re, z_im, n1 >> 1)
            r45_re, r45_im = rotate_45(odd_re, odd_im)
            odd_re = np.where(n1 & 1, r45_re, odd_re)
            odd_im = np.where(n1 & 1, r45_im, odd_im)
            lane_inputs = [(z_re, z_im), (odd_re, odd_im)]

            # Half sums
            for i in range(8):
                u_re, u_im = lane_inputs[i & 1]
                step = i >> 1
                rot_re, rot_im = rotate_j(u_re, u_im, (step * n1) % 4)
                b = 32 * m + 8 * t + i
                h0_re[:, :, b] = rot_re[:, :, 0:4].sum(axis=2)
                h0_im[:, :, b] = rot_im[:, :, 0:4].sum(axis=2)
                h1_re[:, :, b] = rot_re[:, :, 4:8].sum(axis=2)
                h1_im[:, :, b] = rot_im[:, :, 4:8].sum(axis=2)

    return h0_re, h0_im, h1_re, h1_im


def beam_powers(h0_re, h0_im, h1_re, h1_im):
    y_re = h0_re + h1_re
    y_im = h0_im + h1_im
    return (y_re * y_re + y_im * y_im).sum(axis=(0, 1))


def project_subband(estimates):
    h0_re, h0_im, h1_re, h1_im = transform(estimate_array(estimates))
    power = beam_powers(h0_re, h0_im, h1_re, h1_im)
    half = {}
    beam = {}
    for b in range(BEAMS):
        for rx in range(4):
            for pol in range(2):
                h0 = (int(h0_re[rx, pol, b]), int(h0_im[rx, pol, b]))
                h1 = (int(h1_re[rx, pol, b]), int(h1_im[rx, pol, b]))
                half[(b, rx, pol)] = (h0, h1)
                beam[(b, rx, pol)] = (h0[0] + h1[0], h0[1] + h1[1])
    return {"power": [int(p) for p in power], "half": half, "y": beam}


def transform_order(lanes):
    # Per transform cycle: pair and the beams of its lanes. At 8 lanes a
    # block of 8 beams takes the pairs in order; at 4 lanes each pair
    # takes beams 0 to 3 and then 4 to 7 of the block in consecutive cycles.
    order = []
    halves = PAIRS // lanes
    for cycle in range(2048 // lanes):
        block, step = divmod(cycle, PAIRS * halves)
        pair, half = divmod(step, halves)
        first = PAIRS * block + lanes * half
        order.append((pair, list(range(first, first + lanes))))
    return order
