# ----------------------------------------------------------------------
# test_sinr.py -- fixed-point capacity against a matrix inverse
# ----------------------------------------------------------------------

import numpy as np
import pytest

from anemone_pmi_model import sinr


def entry(re, im=0):
    return (int(re), int(im))


def quiet_entries():
    return [entry(0)] * 68


def random_entries(rng, amplitude):
    """Entries of section 4.6 from random captured coefficients."""
    def r(a, b, shift=1):
        s = np.sum(np.conj(a) * b)
        return entry(int(np.real(s)) >> shift, int(np.imag(s)) >> shift)

    def coefficient():
        return np.round((rng.normal(size=4) + 1j * rng.normal(size=4)) * amplitude)

    entries = []
    for _ in range(2):
        full = [[coefficient() for _ in range(2)] for _ in range(4)]
        half = [coefficient() for _ in range(4)]
        e = [None] * 34
        for f in range(4):
            e[3 * f] = entry(r(full[f][0], full[f][0])[0])
            e[3 * f + 1] = entry(r(full[f][1], full[f][1])[0])
            e[3 * f + 2] = r(full[f][0], full[f][1])
        for f in range(1, 4):
            for pa in range(2):
                for pb in range(2):
                    e[12 + 4 * (f - 1) + 2 * pa + pb] = r(full[0][pa], full[f][pb])
        for index, (a, b) in enumerate(sinr.HALF_PAIRS):
            value = r(half[a], half[b], 0)
            e[24 + index] = entry(value[0]) if a == b else value
        entries += e
    return entries


# Review case: one beam with polarization powers A and 0.01 A, A / sigma^2 = 1
def test_rank_one_beats_rank_two_after_layer_normalization():
    a = 1 << 20
    entries = quiet_entries()
    entries[0] = entry(a)
    entries[1] = entry(a // 100)
    noise = 64 * a
    rank1 = max(sinr.hypothesis_capacity(entries, noise, 1, 0, 0, n) for n in range(4))
    rank2 = max(sinr.hypothesis_capacity(entries, noise, 2, 0, 0, n) for n in range(2))
    assert abs(rank1 - 32 * 1.007) <= 1
    assert abs(rank2 - 32 * 0.849) <= 1
    assert rank1 > rank2
    results = sinr.subband_search(entries, noise)
    assert results[0][1] > results[2][1]


def test_pivots_alone_are_not_the_mmse_term():
    q = np.array([[0.505, 0.495], [0.495, 0.505]])
    terms = sinr.capacity_of_matrix(q)
    exact = sinr.layer_bits_float(q)
    pivots = -np.log2(1 / np.array([1.505, 1.505 - 0.495 ** 2 / 1.505]))
    assert np.allclose(np.array(terms) / 32, exact, atol=1.5 / 32)
    assert abs(terms[0] / 32 - pivots[0]) > 4 / 32


@pytest.mark.parametrize('rank', [1, 2, 3, 4])
def test_random_hermitian_matrices(rank):
    rng = np.random.default_rng(100 + rank)
    for _ in range(200):
        g = rng.normal(size=(4, rank)) + 1j * rng.normal(size=(4, rank))
        q = g.conj().T @ g
        snr = 10 ** rng.uniform(-1, 4)
        q = q / np.real(np.trace(q)) * rank * snr
        terms = np.array(sinr.capacity_of_matrix(q)) / 32
        exact = sinr.layer_bits_float(q)
        assert np.all(np.abs(terms - exact) <= 2 / 32)


@pytest.mark.parametrize('snr_db', [-10, -3, 0, 10, 20, 30, 40])
def test_single_layer_resolution(snr_db):
    snr = 10 ** (snr_db / 10)
    term = sinr.capacity_of_matrix(np.array([[snr]]))[0] / 32
    assert abs(term - np.log2(1 + snr)) <= 1 / 32


def test_subband_against_float_inverse():
    rng = np.random.default_rng(7)
    for _ in range(6):
        entries = random_entries(rng, rng.uniform(50, 20000))
        power = np.mean([entries[0][0], entries[1][0]])
        noise = max(1, int(64 * power / 10 ** rng.uniform(-1, 4)))
        for rank, beta, f_or_p in sinr.CANDIDATES:
            for n in range(sinr.I2_COUNT[rank]):
                fixed = sinr.hypothesis_capacity(entries, noise, rank, beta, f_or_p, n) / 32
                exact = sinr.capacity_float(entries, noise, rank, beta, f_or_p, n)
                assert abs(fixed - exact) <= rank * 2 / 32


def test_search_shape_and_saturation():
    results = sinr.subband_search(quiet_entries(), 1)
    assert len(results) == 26
    assert all(value == 0 for _, value in results)
    entries = [entry((1 << 30) - 1, 0) if k % 3 != 2 else entry(0) for k in range(68)]
    for i2, value in sinr.subband_search(entries, 1):
        assert 0 <= value <= sinr.CAPACITY_MAX
        assert 0 <= i2 <= 3
