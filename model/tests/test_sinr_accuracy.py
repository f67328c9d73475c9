# ----------------------------------------------------------------------
# test_sinr_accuracy.py -- search against the definition, random channels
# ----------------------------------------------------------------------

import argparse
import os
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from anemone_pmi_model import capture, covariance, selection, sinr  # noqa: E402
from anemone_pmi_model.engine import beat_estimates  # noqa: E402
from anemone_pmi_model.projection import project_subband  # noqa: E402

DEVIATIONS = (100, 1000, 6700)
DRAWS = 250
TOLERANCE = 2

# Sixteen data beats of one subband, est_data[255:0] in hex, for header tag 0,
# resource 0, one subband, noise variance 138, in a first report (capture
# beams 0 and 1) with rank mask 0xF
FEW_PATH_BEATS = '''
05c2ff71f7730aaa0062fb00feba0f74f989fc4a07b80e2ff58c02b20dd1075c
f124059005c6ff96f7700bcd0076faf8ffec0c0bf97cfc2d05ae06ccf5760295
000704caf9caf28405fc013ff263f79c06fcfa19efdb00640246f3e4f3db0887
01a4f0ac001504f0f996f44005db013ef674fba906faf9fef94902ad0235f3dd
f607ff890486f75efb4b04ccfdabf3880229044af536f578065bfe96f033fcf3
0c93f63af614ff7a0536f0b8fb4604b5fc22f13c02280441f62df781063efe8e
f98bfca6089c0dacf5fe03330e550688f8540af90dc6fdb4ffb10f5e07ccf7e8
00d40c4ef9a0fcaa064606a4f5e7032705feff6cf8480af9006cfb12ffd40f6c
0608f754f0b703a6ff7ef28ff6760a34f6b8f3b7feb80b27f0b8fa8a04b60665
f707fea70616f74efbc10414ff73f27702a6042af6cbf38f0730fec7f0cafa64
0cf80780fcbcf4641007ff19f8a8fb070cdbf668faa5021604ddf25700d904f8
fccbfc910d1b0785fa3c02ef1014ff1bfdbe09670cbef68e05660b9b04fcf240
04e00075f099fe8f03ccf975f19807a5fd63f56ef86d0da9f58af75b01300dcc
f457f75f04e40086f3e7ffd003c4f976f9400595fd75f568006b05a5f56ef745
0e7f0484fa32f59c0f83fb64f7d7fcec0a69f3e4fb50034701c2f1b60216049e
fbeffd7c0e670464fb1f04520f7dfb6effe209f00a4ef3dc08080a3e01cbf1a9
'''

# Sixteen data beats of a few-path channel for header tag 3, resource 3,
# one subband, noise variance 707, in a first report (capture beams 0
# and 1) with rank mask 0x4
FEW_PATH_RANK3_BEATS = '''
033a03f906f5fc11022bff99ffd1f682fdabffbcf8fefc5dfd00042efd800442
0350013e03ccf78cff88fee6fac1f8bafc71022bfa2201bdff1e05cd02da0411
02e40ae307640282083bff7406f1f901fdeef7eafd93f7b5f49c0089fa7c008d
07fa054008e3fcf803a1f95901d4f6acf716fb47fa33fc4df69707f4fe5c04e0
01f1fd00fd3afcfffc68003cfd92ff54fe7d0671ffe0ff580504059b0066fcfb
fe20fdeefd0bfe7cfc86044dfee8ffca0277071400a9fe1f066601d4ff46fc36
00a3079e008307ec080203fe0749fe0705e0fbf3ff08f56cfdadfc64f4e5fbeb
058c06c1061c03720835fede03f3f7af011cfaaaf820f76ffb7f010bf584032a
0805fea40353f8c1fddcf9b7fbfef978f72d02ddfb2100befeb90b41021f02ef
02f9f9fbfef5f7e9f85dfddefa42fd74f9f908fffed7033a054109970550ffd5
091aff830b0bfdcc0115f4060040f7d5f43ef992f83f0148f7360745ffe00ae6
065cf77205ccf86bf8b7f4eaf9ecfbe9f37b01eefaf80834ff44098c074409a5
ff8e04ff03f5fec30250ffcf0217fda4fdbffc090097ff3ef913ffc001da00e3
020c02810310fdc40057fcc100fbfe51fa6cfd62011b005ef9cb0359033200d1
086102a7024afbad02e6faf5fd94fa2afa5cfee8fb40fe87fc7f0830feff01c3
0682fd54ffdaf9fbfd41fbd6fb69fc3efa0804abfce101060211098401c40098
'''

CHANNELS = ('gaussian', 'few-path')


class Beat:
    def __init__(self, data):
        self.data = data


def definition_bits(entries, noise, rank, beta, f_or_p, n):
    """Layer terms of section 4.8 in bit/s/Hz: exact rotations and inverse."""
    return sinr.layer_bits_float(sinr.q_float(entries, noise, rank, beta, f_or_p, n))


def loaded_matrix_bits(entries, noise, rank, beta, f_or_p, n):
    """Layer terms from an exact inverse of the integer matrix that the search loads."""
    q = sinr.q_matrix(entries, rank, beta, f_or_p, n)
    scale, point = (64, 0) if rank <= 2 else (32, sinr.FRACTION_BITS)
    a = np.zeros((rank, rank), dtype=complex)
    for k in range(rank):
        a[k, k] = scale * q[k][k] + (rank * noise << point)
        for l in range(k):
            a[k, l] = complex(scale * q[k][l][0], scale * q[k][l][1])
            a[l, k] = np.conj(a[k, l])
    return -np.log2(np.real(np.diag(np.linalg.inv(a / 2 ** point))) * rank * noise)


def random_subband(rng, deviation):
    values = np.clip(np.round(rng.normal(size=(4, 32, 2)) * deviation), -32768, 32767).astype(int)
    estimates = [[(int(values[rx, port, 0]), int(values[rx, port, 1])) for port in range(32)]
                 for rx in range(4)]
    beam_a, beam_b = (int(b) for b in rng.choice(256, size=2, replace=False))
    full, half = capture.capture_subband(project_subband(estimates), beam_a, beam_b)
    noise = min(int(2 ** rng.uniform(0, 32)), (1 << 32) - 1)
    return covariance.subband_entries(full, half), noise


def few_path_estimates(rng):
    """Estimates of 2 to 5 plane waves with little estimation noise.

    A wave has l uniform in 0 to 11, m = 4 with probability 1/3 and
    otherwise 0 or 1, an amplitude uniform in 0.3 A to A (A uniform in
    500 to 3,500 for the channel) and a uniform phase for each receive
    antenna and polarization, and adds a exp(j (ph - 2 pi (l n1 / 32 +
    m n2 / 8))) to port 16 pol + 2 n1 + n2. Each part then gets uniform
    noise in -z to z, z uniform in 0 to 50, and is rounded and saturated.
    """
    amplitude = rng.uniform(500, 3500)
    values = np.zeros((4, 32), dtype=complex)
    n1 = np.repeat(np.arange(8), 2)
    n2 = np.tile(np.arange(2), 8)
    for _ in range(int(rng.integers(2, 6))):
        l = int(rng.integers(0, 12))
        m = 4 if rng.random() < 1 / 3 else int(rng.integers(0, 2))
        a = rng.uniform(0.3 * amplitude, amplitude)
        for rx in range(4):
            for pol in range(2):
                phase = rng.uniform(0, 2 * np.pi)
                values[rx, 16 * pol:16 * pol + 16] += a * np.exp(1j * (phase - 2 * np.pi * (l * n1 / 32 + m * n2 / 8)))
    z = rng.uniform(0, 50)
    parts = [np.clip(np.round(part + rng.uniform(-z, z, part.shape)), -32768, 32767).astype(int)
             for part in (values.real, values.imag)]
    return [[(int(parts[0][rx, port]), int(parts[1][rx, port])) for port in range(32)] for rx in range(4)]


def few_path_subbands(rng):
    """One first report's entries (capture beams 0 and 1) at four noise
    variances, log-uniform from 1 to 2^32."""
    full, half = capture.capture_subband(project_subband(few_path_estimates(rng)), 0, 1)
    entries = covariance.subband_entries(full, half)
    return [(entries, min(int(2 ** rng.uniform(0, 32)), (1 << 32) - 1)) for _ in range(4)]


def experiment(deviation, draws, seed, channel='gaussian'):
    """Per rank: hypotheses in range, those off by more than 2/32 on a layer,
    worst error, and the misses that an exact inverse of the loaded matrix
    would not have."""
    rng = np.random.default_rng(seed)
    tally = {rank: [0, 0, 0, 0] for rank in range(1, 5)}
    subbands = []
    for _ in range(draws):
        if channel == 'gaussian':
            subbands.append(random_subband(rng, deviation))
        else:
            subbands.extend(few_path_subbands(rng))
    for entries, noise in subbands:
        for rank, beta, f_or_p in sinr.CANDIDATES:
            for n in range(sinr.I2_COUNT[rank]):
                exact = definition_bits(entries, noise, rank, beta, f_or_p, n)
                mean_db = 10 * np.log10(max(np.mean(2 ** exact - 1), 1e-30))
                if not -10 <= mean_db <= 40:
                    continue
                terms = np.array(sinr.hypothesis_terms(entries, noise, rank, beta, f_or_p, n))
                error = int(np.ceil(np.max(np.abs(terms - 32 * exact))))
                counts = tally[rank]
                counts[0] += 1
                counts[2] = max(counts[2], error)
                if error > TOLERANCE:
                    counts[1] += 1
                    loaded = loaded_matrix_bits(entries, noise, rank, beta, f_or_p, n)
                    counts[3] += np.max(np.abs(loaded - exact)) <= TOLERANCE / 32
    return tally


@pytest.fixture(scope='module')
def tallies():
    return {deviation: experiment(deviation, DRAWS, 1) for deviation in DEVIATIONS}


@pytest.mark.parametrize('rank', [1, 2, 3])
def test_layers_within_two_32nds(tallies, rank):
    for deviation, tally in tallies.items():
        hypotheses, misses, worst, _ = tally[rank]
        assert hypotheses > 100
        assert misses == 0, (deviation, misses, hypotheses, worst)


@pytest.mark.xfail(strict=True,
                   reason='16-bit working format of section 4.8.1 on ill-conditioned rank 4 matrices')
def test_rank_four_layers_within_two_32nds(tallies):
    for deviation, tally in tallies.items():
        hypotheses, misses, worst, _ = tally[4]
        assert hypotheses > 100
        assert misses == 0, (deviation, misses, hypotheses, worst)


# A few strong paths leave the half-array Gram of beam A nearly singular,
# so a rotated Gram that rounding makes indefinite lifts rank 4 far above
# its definition
def test_few_path_channel_chooses_rank_three():
    beats = [Beat(int(word, 16)) for word in FEW_PATH_BEATS.split()]
    assert len(beats) == 16
    full, half = capture.capture_subband(project_subband(beat_estimates(beats)), 0, 1)
    entries = covariance.subband_entries(full, half)
    noise = 138
    choice = selection.choose([sinr.subband_search(entries, noise)], 0xF)
    assert choice['rank'] == 3
    assert selection.i1_fields(choice['candidate'], 0, 1) == (0, 0, 1)
    for candidate in (11, 19):
        rank, beta, p = sinr.CANDIDATES[candidate]
        for n in range(2):
            terms = np.array(sinr.hypothesis_terms(entries, noise, rank, beta, p, n))
            exact = 32 * definition_bits(entries, noise, rank, beta, p, n)
            assert np.all(np.abs(terms - exact) <= TOLERANCE), (candidate, n, terms, exact)


FEW_PATH_DRAWS = 100


@pytest.fixture(scope='module')
def few_path_tally():
    return experiment(None, FEW_PATH_DRAWS, 1, 'few-path')


# Rank 2 misses on about one few-path hypothesis in 6,400 (specification,
# section 4.8.1), too few for the draws of this test, so it asserts
# nothing of rank 2
def test_few_path_rank_one_layers_within_two_32nds(few_path_tally):
    hypotheses, misses, worst, _ = few_path_tally[1]
    assert hypotheses > 100
    assert misses == 0, (misses, hypotheses, worst)


@pytest.mark.parametrize('rank', [3, 4])
@pytest.mark.xfail(strict=True,
                   reason='16-bit working format of section 4.8.1 on few-path channels')
def test_few_path_high_rank_layers_within_two_32nds(few_path_tally, rank):
    hypotheses, misses, worst, _ = few_path_tally[rank]
    assert hypotheses > 100
    assert misses == 0, (misses, hypotheses, worst)


# On this few-path channel the search puts candidate 15 with i2 = 1
# (beam B, p = 1) at 81 + 81 + 424, where the definition gives 42.96 +
# 43.19 + 419.56, above candidate 14 with i2 = 0, the best allowed
# hypothesis by the definition (105.37 + 23.85 + 445.85)
@pytest.mark.xfail(strict=True,
                   reason='16-bit working format of section 4.8.1 on few-path channels')
def test_few_path_channel_rank_three_precoder():
    beats = [Beat(int(word, 16)) for word in FEW_PATH_RANK3_BEATS.split()]
    assert len(beats) == 16
    full, half = capture.capture_subband(project_subband(beat_estimates(beats)), 0, 1)
    entries = covariance.subband_entries(full, half)
    noise = 707
    choice = selection.choose([sinr.subband_search(entries, noise)], 0x4)
    for candidate in (14, 15, 16):
        rank, beta, p = sinr.CANDIDATES[candidate]
        for n in range(2):
            terms = np.array(sinr.hypothesis_terms(entries, noise, rank, beta, p, n))
            exact = 32 * definition_bits(entries, noise, rank, beta, p, n)
            assert np.all(np.abs(terms - exact) <= TOLERANCE), (candidate, n, terms, exact)
    assert (choice['candidate'], choice['i2'], choice['cqi']) == (14, [0], 15)
    assert selection.report_words(3, 3, 0, 1, 0, choice) == [0x13c02b03, 0x0]


def main():
    parser = argparse.ArgumentParser(description='Layer terms of the search against the definition')
    parser.add_argument('--draws', type=int, default=1000)
    parser.add_argument('--deviation', type=int, nargs='+', default=list(DEVIATIONS))
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--channel', choices=CHANNELS, default='gaussian',
                        help='random Gaussian estimates at each deviation, or few-path channels '
                             '(a draw is one channel at four noise variances)')
    args = parser.parse_args()
    for deviation in (args.deviation if args.channel == 'gaussian' else [None]):
        tally = experiment(deviation, args.draws, args.seed, args.channel)
        label = f'deviation {deviation:5d}' if deviation is not None else 'few-path'
        for rank, (hypotheses, misses, worst, format_only) in tally.items():
            print(f'{label} rank {rank}: {misses} of {hypotheses} hypotheses '
                  f'off by more than {TOLERANCE}/32, worst {worst}/32, {format_only} of the '
                  f'{misses} within {TOLERANCE}/32 by an exact inverse of the loaded matrix',
                  flush=True)


if __name__ == '__main__':
    main()
