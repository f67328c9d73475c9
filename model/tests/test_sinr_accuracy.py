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


def experiment(deviation, draws, seed):
    """Per rank: hypotheses in range, those off by more than 2/32 on a layer,
    worst error, and the misses that an exact inverse of the loaded matrix
    would not have."""
    rng = np.random.default_rng(seed)
    tally = {rank: [0, 0, 0, 0] for rank in range(1, 5)}
    for _ in range(draws):
        entries, noise = random_subband(rng, deviation)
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


def main():
    parser = argparse.ArgumentParser(description='Layer terms of the search against the definition')
    parser.add_argument('--draws', type=int, default=1000)
    parser.add_argument('--deviation', type=int, nargs='+', default=list(DEVIATIONS))
    parser.add_argument('--seed', type=int, default=1)
    args = parser.parse_args()
    for deviation in args.deviation:
        tally = experiment(deviation, args.draws, args.seed)
        for rank, (hypotheses, misses, worst, format_only) in tally.items():
            print(f'deviation {deviation:5d} rank {rank}: {misses} of {hypotheses} hypotheses '
                  f'off by more than {TOLERANCE}/32, worst {worst}/32, {format_only} of the '
                  f'{misses} within {TOLERANCE}/32 by an exact inverse of the loaded matrix',
                  flush=True)


if __name__ == '__main__':
    main()
