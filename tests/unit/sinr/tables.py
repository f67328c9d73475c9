# ----------------------------------------------------------------------
# tables.py -- Q coefficient table of the u_sinr load ports
# ----------------------------------------------------------------------

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / 'model'))

from anemone_pmi_model import sinr  # noqa: E402


# Load port slots: (entry, angle, conjugate) per slot, as functions of the hypothesis
def slots(rank, f_or_p, n):
    if rank == 1:
        return [(0, 0, 0), (1, 0, 0), (2, 2 * n, 0)]
    if rank == 2:
        f = f_or_p
        base = [(0, 0, 0), (1, 0, 0), (2, 2 * n, 0), (3 * f, 0, 0), (3 * f + 1, 0, 0), (3 * f + 2, 2 * n, 0)]
        if f == 0:
            cross = [(0, 0, 0), (2, 2 * n, 0), (2, -2 * n & 7, 1), (1, 0, 0)]
        else:
            c = 12 + 4 * (f - 1)
            cross = [(c, 0, 0), (c + 1, 2 * n, 0), (c + 2, -2 * n & 7, 0), (c + 3, 0, 0)]
        return base + cross
    p = f_or_p
    angle = [0, p, 2 * n, 2 * n + p]
    out = [(24, 0, 0), (28, 0, 0), (31, 0, 0), (33, 0, 0)]
    for index, (a, b) in enumerate(sinr.HALF_PAIRS):
        if a < b:
            out.append((24 + index, (angle[b] - angle[a]) & 7, 0))
    return out


def coefficients(rank, index):
    """Per slot (coefficient, part) of M value 'index' in load order; part 1 = imaginary."""
    h = sinr.HADAMARD
    order = [(k, k, 0) for k in range(rank)]
    for i in range(1, rank):
        for j in range(i):
            order += [(i, j, 0), (i, j, 1)]
    k, l, part = order[index]
    coef = [(0, 0)] * 10
    if rank == 1:
        coef[0], coef[1], coef[2] = (1, 0), (1, 0), (2, 0)
    elif rank == 2:
        if k == l == 0:
            coef[0], coef[1], coef[2] = (1, 0), (1, 0), (2, 0)
        elif k == l == 1:
            coef[3], coef[4], coef[5] = (1, 0), (1, 0), (-2, 0)
        else:
            sign = 1 if part == 0 else -1
            for s, c in zip(range(6, 10), (1, -1, 1, -1)):
                coef[s] = (sign * c, part)
    else:
        for a in range(4):
            if part == 0:
                coef[a] = (h[a][k] * h[a][l], 0)
        pairs = [(a, b) for (a, b) in sinr.HALF_PAIRS if a < b]
        for s, (a, b) in enumerate(pairs):
            if part == 0:
                coef[4 + s] = (h[a][k] * h[b][l] + h[b][k] * h[a][l], 0)
            else:
                coef[4 + s] = (h[a][k] * h[b][l] - h[b][k] * h[a][l], 1)
    return coef


def check():
    """The slot form gives the model's M values on random entries."""
    import random
    rng = random.Random(3)
    for _ in range(50):
        entries = [(rng.randint(-2 ** 31, 2 ** 31 - 1), rng.randint(-2 ** 31, 2 ** 31 - 1)) for _ in range(68)]
        for rank, beta, f_or_p in sinr.CANDIDATES:
            for n in range(sinr.I2_COUNT[rank]):
                q = sinr.q_matrix(entries, rank, beta, f_or_p, n)
                model = sinr.m_values(q, 0)
                e = entries[34 * beta:34 * beta + 34]
                ops = []
                for entry, angle, conj in slots(rank, f_or_p, n):
                    z = e[entry]
                    if conj:
                        z = (z[0], -z[1])
                    ops.append(sinr.rotate8(z, angle) if rank >= 3 else sinr.rotate(z, angle))
                for index in range(rank * rank):
                    total = sum(c * ops[s][part] for s, (c, part) in enumerate(coefficients(rank, index)) if c)
                    value = sinr.from_int(32 * total, 8) if rank >= 3 else sinr.from_int(64 * total)
                    assert value == model[index], (rank, index)
    return True


def kind_rank_index(kind):
    """Load kind of a thread to (rank, index in that rank's load order)."""
    if kind < 16:
        return 4, kind
    if kind < 19:
        return 3, kind - 16
    if kind < 23:
        return 2, kind - 19
    return 1, 0


def qport_case():
    """Case lines of the load port coefficient table, four bits per slot."""
    lines = []
    for kind in range(24):
        value = 0
        for slot, (coefficient, part) in enumerate(coefficients(*kind_rank_index(kind))):
            value |= (part << 3 | coefficient & 7) << (4 * slot)
        lines.append(f"      5'd{kind:<2} : coefficient = 40'h{value:010x};")
    return '\n'.join(lines)


if __name__ == '__main__':
    assert check()
    print(qport_case())
