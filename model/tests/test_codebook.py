# ----------------------------------------------------------------------
# test_codebook.py -- model path against explicit 32-port precoders
# ----------------------------------------------------------------------

import numpy as np
import pytest

from anemone_pmi_model import capture, covariance
from anemone_pmi_model.sinr import CANDIDATES, I2_COUNT, q_matrix, subband_search
from anemone_pmi_model.projection import beam_index, beam_lm, project_subband

P = 32
ROLE_OFFSETS = [(0, 0), (4, 0), (0, 4), (8, 0)]
LAYER_SIGNS = np.array([[1, 1, 1, 1], [1, -1, 1, -1], [1, 1, -1, -1], [1, -1, -1, 1]])


def port_indices():
    ports = np.arange(32)
    return ports >> 4, (ports & 15) >> 1, ports & 1


def full_vector(l, m):
    _, n1, n2 = port_indices()
    return np.exp(2j * np.pi * (l * n1 / 32 + m * n2 / 8))


def precoder(rank, beam, f_or_p, n):
    # Codebook precoder over all 32 ports, with its 1 / sqrt(v P)
    l, m = beam_lm(beam)
    pol, n1, n2 = port_indices()
    phi = np.exp(1j * np.pi * n / 2)
    if rank == 1:
        v = full_vector(l, m)
        w = np.where(pol == 0, v, phi * v)[:, None]
    elif rank == 2:
        dl, dm = ROLE_OFFSETS[f_or_p]
        v = full_vector(l, m)
        partner = full_vector((l + dl) % 32, (m + dm) % 8)
        w = np.stack([np.where(pol == 0, v, phi * v),
                      np.where(pol == 0, partner, -phi * partner)], axis=1)
    else:
        lh = l >> 1
        theta = np.exp(1j * np.pi * f_or_p / 4)
        small = np.exp(2j * np.pi * (lh * (n1 & 3) / 16 + m * n2 / 8))
        half = n1 >> 2
        coefficient = np.where(half == 1, theta, 1) * np.where(pol == 1, phi, 1)
        signs = LAYER_SIGNS[2 * pol + half][:, :rank]
        w = (small * coefficient)[:, None] * signs
    return w / np.sqrt(rank * P)


def channel(rng, amplitude):
    values = rng.integers(-amplitude, amplitude + 1, size=(4, 32, 2))
    estimates = [[(int(values[rx, p, 0]), int(values[rx, p, 1])) for p in range(32)] for rx in range(4)]
    return estimates, values[:, :, 0] + 1j * values[:, :, 1]


def model_q(entries, noise, rank, beta, f_or_p, n):
    # Q formed by the search on the stored entries, scaled by c = 64 / (v sigma^2),
    # or for ranks 3 and 4 c = 32 / (v sigma^2) on values with 8 fraction bits
    lower = q_matrix(entries, rank, beta, f_or_p, n)
    q = np.zeros((rank, rank), dtype=complex)
    for k in range(rank):
        q[k, k] = lower[k][k]
        for l in range(k):
            q[k, l] = complex(*lower[k][l])
            q[l, k] = np.conj(q[k, l])
    scale = 64.0 if rank <= 2 else 32.0 / 2 ** 8
    return scale / (rank * noise) * q


def true_q(h, noise, rank, beam, f_or_p, n):
    g = h @ precoder(rank, beam, f_or_p, n)
    return g.conj().T @ g / noise


def capacity(q):
    inverse = np.linalg.inv(np.eye(q.shape[0]) + q)
    return float(-np.log2(np.real(np.diag(inverse))).sum())


BEAM_PAIRS = [
    (beam_index(0, 0), beam_index(4, 0)),
    (beam_index(5, 2), beam_index(9, 2)),
    (beam_index(6, 1), beam_index(3, 7)),
    (beam_index(31, 7), beam_index(2, 3)),
]


def test_precoders_are_unitary_columns():
    for rank, beta, f_or_p in CANDIDATES:
        for n in range(I2_COUNT[rank]):
            w = precoder(rank, beam_index(7, 3), f_or_p, n)
            gram = w.conj().T @ w
            assert np.allclose(np.diag(gram), 1.0 / rank)
            if rank >= 3 or f_or_p != 0 or rank == 1:
                assert np.allclose(gram, np.eye(rank) / rank)


@pytest.mark.parametrize("pair", BEAM_PAIRS)
def test_every_precoder_against_model_path(pair):
    rng = np.random.default_rng(pair[0] * 7 + pair[1])
    estimates, h = channel(rng, 6000)
    noise = 5_000_000
    result = project_subband(estimates)
    full, half = capture.capture_subband(result, *pair)
    entries = covariance.subband_entries(full, half)
    for rank, beta, f_or_p in CANDIDATES:
        for n in range(I2_COUNT[rank]):
            expected = true_q(h, noise, rank, pair[beta], f_or_p, n)
            got = model_q(entries, noise, rank, beta, f_or_p, n)
            scale = np.abs(expected).max()
            assert np.abs(got - expected).max() < 0.01 * scale, (rank, beta, f_or_p, n)
            assert abs(capacity(got) - capacity(expected)) < 0.02 * max(1.0, capacity(expected))


def test_half_array_rotation_matters():
    beam = beam_index(6, 1)
    lh = 3
    rng = np.random.default_rng(11)
    estimates, h = channel(rng, 6000)
    result = project_subband(estimates)
    _, half = capture.capture_subband(result, beam, beam_index(0, 0))
    pol, n1, n2 = port_indices()
    small = np.exp(2j * np.pi * (lh * (n1 & 3) / 16 + 1 * n2 / 8))
    for u in range(4):
        mask = (2 * pol + (n1 >> 2)) == u
        for rx in range(4):
            expected = (h[rx][mask] * small[mask]).sum() / 32
            got = complex(*half[(0, u)][rx])
            assert abs(got - expected) < 2
            if u & 1:
                unrotated = expected * np.exp(1j * np.pi * lh / 2)
                assert abs(got - unrotated) > 2 or abs(expected) < 4


def test_slot_map_shares_partner_beams():
    slots, beams = capture.slot_map(beam_index(5, 2), beam_index(9, 2))
    assert slots[:4] == [0, 1, 2, 3]
    assert slots[4:] == [1, 3, 4, 5]
    assert len(beams) == 6
    slots, beams = capture.slot_map(0, 1)
    assert slots[4:] == [1, 3, 4, 5] and len(beams) == 6
    slots, beams = capture.slot_map(beam_index(3, 3), beam_index(20, 6))
    assert slots == list(range(8))


def test_review_rank_normalization_case():
    # One beam, polarization powers A and 0.01 A in orthogonal receive directions, A / sigma^2 = 1
    v = full_vector(0, 0)
    pol, _, _ = port_indices()
    a = 1000.0
    h = np.zeros((4, 32), dtype=complex)
    h[0] = np.where(pol == 0, a * np.conj(v), 0)
    h[1] = np.where(pol == 1, 0.1 * a * np.conj(v), 0)
    noise = np.sum(np.abs(h[0] @ np.where(pol == 0, v, 0)) ** 2) / P
    rank1 = max(capacity(true_q(h, noise, 1, 0, 0, n)) for n in range(4))
    rank2 = max(capacity(true_q(h, noise, 2, 0, 0, n)) for n in range(2))
    unscaled = max(capacity(2 * true_q(h, noise, 2, 0, 0, n)) for n in range(2))
    assert rank1 == pytest.approx(1.007, abs=0.001)
    assert rank2 == pytest.approx(0.849, abs=0.001)
    assert unscaled == pytest.approx(1.213, abs=0.001)
    q = true_q(h, noise, 2, 0, 0, 0)
    inverse = np.linalg.inv(np.eye(2) + q)
    assert np.allclose(np.real(np.diag(inverse)), [0.745, 0.745], atol=0.001)

    estimates = [[(int(round(x.real)), int(round(x.imag))) for x in h[rx]] for rx in range(4)]
    result = project_subband(estimates)
    full, half = capture.capture_subband(result, 0, 1)
    entries = covariance.subband_entries(full, half)
    model_noise = int(round(noise))
    assert capacity(model_q(entries, model_noise, 1, 0, 0, 0)) == pytest.approx(rank1, abs=0.01)
    assert capacity(model_q(entries, model_noise, 2, 0, 0, 0)) == pytest.approx(rank2, abs=0.01)


@pytest.mark.parametrize("pair", BEAM_PAIRS)
@pytest.mark.parametrize("noise", [400_000, 5_000_000, 80_000_000])
def test_search_capacity_against_matrix_inverse(pair, noise):
    rng = np.random.default_rng(pair[0] + pair[1] + noise)
    estimates, h = channel(rng, 6000)
    result = project_subband(estimates)
    full, half = capture.capture_subband(result, *pair)
    entries = covariance.subband_entries(full, half)
    found = subband_search(entries, noise)
    for candidate, (rank, beta, f_or_p) in enumerate(CANDIDATES):
        exact = [32 * capacity(true_q(h, noise, rank, pair[beta], f_or_p, n)) for n in range(I2_COUNT[rank])]
        i2, value = found[candidate]
        assert abs(value - max(exact)) <= 2 + 0.02 * max(exact), (candidate, value, exact)
        assert exact[i2] >= max(exact) - 4 - 0.02 * max(exact)


def test_capture_words_layout():
    rng = np.random.default_rng(21)
    estimates, _ = channel(rng, 6000)
    result = project_subband(estimates)
    beam_a, beam_b = beam_index(5, 2), beam_index(9, 2)
    words = capture.capture_words(result, beam_a, beam_b, 3)
    slots, beams = capture.slot_map(beam_a, beam_b)
    for pol in range(2):
        assert sorted(words[pol]) == [36 + k for k in range(len(beams))] + [44, 45, 46, 47]
        for slot, beam in enumerate(beams):
            word = words[pol][36 + slot]
            for rx in range(4):
                (h0r, h0i), (h1r, h1i) = result["half"][(beam, rx, pol)]
                re = (word >> (32 * rx)) & 0xFFFF
                im = (word >> (32 * rx + 16)) & 0xFFFF
                assert re == ((h0r + h1r) >> 5) & 0xFFFF and im == ((h0i + h1i) >> 5) & 0xFFFF
        # A is (5, 2), so lh = 2 and the second half sum of beam (4, 2) is negated
        source = beam_index(4, 2)
        word = words[pol][45]
        for rx in range(4):
            _, (h1r, h1i) = result["half"][(source, rx, pol)]
            rotated = (-h1r, -h1i)
            assert (word >> (32 * rx)) & 0xFFFF == (rotated[0] >> 5) & 0xFFFF
            assert (word >> (32 * rx + 16)) & 0xFFFF == (rotated[1] >> 5) & 0xFFFF
