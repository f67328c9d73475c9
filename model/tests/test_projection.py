# ----------------------------------------------------------------------
# test_projection.py -- transform against a float DFT and beam order
# ----------------------------------------------------------------------

import numpy as np
import pytest

from anemone_pmi_model.projection import (beam_index, beam_lm, project_subband, transform,
                                          estimate_array, transform_order)


def random_estimates(rng, amplitude=32767):
    return [[(int(rng.integers(-amplitude, amplitude + 1)), int(rng.integers(-amplitude, amplitude + 1)))
             for _ in range(32)] for _ in range(4)]


def beam_vector(l, m):
    ports = np.arange(32)
    n1 = (ports & 15) >> 1
    n2 = ports & 1
    return np.exp(2j * np.pi * (l * n1 / 32 + m * n2 / 8))


def as_complex(estimates):
    values = np.asarray(estimates, dtype=float)
    return values[:, :, 0] + 1j * values[:, :, 1]


def test_beam_numbering_round_trip():
    seen = set()
    for l in range(32):
        for m in range(8):
            b = beam_index(l, m)
            assert b == 32 * m + 8 * (l & 3) + (l >> 2)
            assert beam_lm(b) == (l, m)
            seen.add(b)
    assert seen == set(range(256))


@pytest.mark.parametrize("seed", range(4))
def test_against_float_dft(seed):
    rng = np.random.default_rng(seed)
    estimates = random_estimates(rng)
    result = project_subband(estimates)
    h = as_complex(estimates)
    worst = 0.0
    for b in range(256):
        l, m = beam_lm(b)
        v = beam_vector(l, m)
        power = 0.0
        for rx in range(4):
            for pol in range(2):
                ports = slice(16 * pol, 16 * pol + 16)
                half0 = np.zeros(32, dtype=bool)
                half0[16 * pol:16 * pol + 8] = True
                y = (h[rx, ports] * v[ports]).sum()
                y0 = (h[rx][half0] * v[half0]).sum()
                (h0r, h0i), (h1r, h1i) = result["half"][(b, rx, pol)]
                assert result["y"][(b, rx, pol)] == (h0r + h1r, h0i + h1i)
                worst = max(worst, abs(complex(h0r, h0i) - y0), abs(complex(h0r + h1r, h0i + h1i) - y))
                power += (h0r + h1r) ** 2 + (h0i + h1i) ** 2
        assert result["power"][b] == power
    assert worst < 24


def test_peak_at_matched_beam():
    for l, m in [(0, 0), (5, 2), (9, 2), (31, 7), (6, 1), (13, 5)]:
        v = beam_vector(l, m)
        estimates = [[(int(round(2000 * np.conj(x).real)), int(round(2000 * np.conj(x).imag)))
                      for x in v] for _ in range(4)]
        power = project_subband(estimates)["power"]
        assert int(np.argmax(power)) == beam_index(l, m)


def test_word_widths_at_full_scale():
    rng = np.random.default_rng(7)
    for trial in range(6):
        sign = rng.choice([-32768, 32767], size=(4, 32, 2))
        estimates = [[tuple(int(x) for x in sign[rx, p]) for p in range(32)] for rx in range(4)]
        h0r, h0i, h1r, h1i = transform(estimate_array(estimates))
        for part in (h0r, h0i, h1r, h1i):
            assert part.min() >= -(1 << 19) and part.max() < (1 << 19)
        for part in (h0r + h1r, h0i + h1i):
            assert part.min() >= -(1 << 20) and part.max() < (1 << 20)
        power = project_subband(estimates)["power"]
        assert max(power) < (1 << 43)


@pytest.mark.parametrize("lanes", [4, 8])
def test_transform_order(lanes):
    order = transform_order(lanes)
    assert len(order) == 2048 // lanes
    seen = {}
    for cycle, (pair, lane_beams) in enumerate(order):
        block = cycle // 16 if lanes == 4 else cycle // 8
        assert lane_beams == list(range(lane_beams[0], lane_beams[0] + lanes))
        assert lane_beams[0] // 8 == block
        assert len({beam_lm(b)[1] for b in lane_beams}) == 1
        seen.setdefault(lane_beams[0], []).append(pair)
    # Every group of lanes takes the eight pairs once, in order
    assert sorted(seen) == list(range(0, 256, lanes))
    assert all(pairs == list(range(8)) for pairs in seen.values())


def test_transform_order_shares_pretwiddles():
    # At 4 lanes the two halves of a pair follow each other, so one set
    # of pre-twiddle values z[0..7] serves both lane cycles.
    order = transform_order(4)
    assert order[:4] == [(0, [0, 1, 2, 3]), (0, [4, 5, 6, 7]), (1, [0, 1, 2, 3]), (1, [4, 5, 6, 7])]
    for cycle in range(0, len(order), 2):
        (pair0, beams0), (pair1, beams1) = order[cycle], order[cycle + 1]
        assert pair0 == pair1 and beams1[0] == beams0[0] + 4
    assert transform_order(8)[:2] == [(0, list(range(8))), (1, list(range(8)))]


def literal_half_sums(estimates, rx, pol, b):
    # Section 4.3 step by step on scalars
    cos = [16384, 16069, 15137, 13623, 11585, 9102, 6270, 3196, 0]
    sin = cos[::-1]

    def table(k):
        k %= 32
        quadrant, offset = divmod(k, 8)
        c, s = cos[offset], sin[offset]
        for _ in range(quadrant):
            c, s = -s, c
        return c, s

    def rot(z, k):
        re, im = z
        for _ in range(k % 4):
            re, im = -im, re
        return re, im

    def r45(z):
        return ((z[0] - z[1]) * 11585) >> 14, ((z[0] + z[1]) * 11585) >> 14

    m, t, i = b >> 5, (b >> 3) & 3, b & 7
    h = estimates[rx]
    x = []
    for n1 in range(8):
        a = h[16 * pol + 2 * n1]
        c = rot(h[16 * pol + 2 * n1 + 1], m >> 1)
        if m & 1:
            c = r45(c)
        x.append((a[0] + c[0], a[1] + c[1]))
    z = []
    for n1 in range(8):
        cw, sw = table(t * n1)
        z.append(((x[n1][0] * cw - x[n1][1] * sw) >> 14, (x[n1][0] * sw + x[n1][1] * cw) >> 14))
    u = z if i & 1 == 0 else [r45(rot(z[n1], n1 >> 1)) if n1 & 1 else rot(z[n1], n1 >> 1) for n1 in range(8)]
    step = i >> 1
    halves = []
    for base in (0, 4):
        terms = [rot(u[base + r], step * r) for r in range(4)]
        halves.append((sum(term[0] for term in terms), sum(term[1] for term in terms)))
    return tuple(halves)


@pytest.mark.parametrize("seed", range(3))
def test_against_literal_steps(seed):
    rng = np.random.default_rng(50 + seed)
    estimates = random_estimates(rng)
    result = project_subband(estimates)
    for b in range(256):
        for rx in range(4):
            for pol in range(2):
                assert result["half"][(b, rx, pol)] == literal_half_sums(estimates, rx, pol, b)
