# ----------------------------------------------------------------------
# covariance.py -- the 68 covariance entries of a subband
# ----------------------------------------------------------------------

HALF_PAIRS = [(0, 0), (0, 1), (0, 2), (0, 3), (1, 1), (1, 2), (1, 3), (2, 2), (2, 3), (3, 3)]


def wrap32(value):
    return ((value + (1 << 31)) & 0xFFFFFFFF) - (1 << 31)


def entry(coef_a, coef_b, shift=1):
    re = 0
    im = 0
    for (ar, ai), (br, bi) in zip(coef_a, coef_b):
        re += ar * br + ai * bi
        im += ar * bi - ai * br
    return wrap32(re >> shift), wrap32(im >> shift)


def beam_entries(full, half, beta):
    entries = [None] * 34
    for f in range(4):
        entries[3 * f + 0] = entry(full[(beta, f, 0)], full[(beta, f, 0)])
        entries[3 * f + 1] = entry(full[(beta, f, 1)], full[(beta, f, 1)])
        entries[3 * f + 2] = entry(full[(beta, f, 0)], full[(beta, f, 1)])
    for f in range(1, 4):
        for pa in range(2):
            for pb in range(2):
                entries[12 + 4 * (f - 1) + 2 * pa + pb] = entry(full[(beta, 0, pa)], full[(beta, f, pb)])
    # Half-array entries keep their lowest bit
    for index, (u, w) in enumerate(HALF_PAIRS):
        entries[24 + index] = entry(half[(beta, u)], half[(beta, w)], 0)
    return entries


def subband_entries(full, half):
    return beam_entries(full, half, 0) + beam_entries(full, half, 1)
