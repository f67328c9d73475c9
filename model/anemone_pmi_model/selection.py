# ----------------------------------------------------------------------
# selection.py -- CQI mapping, report choice and report words
# ----------------------------------------------------------------------

from .sinr import CANDIDATES
from .projection import beam_lm

THRESHOLDS = [5, 8, 12, 19, 28, 38, 47, 61, 77, 87, 106, 125, 145, 164, 178]


def cqi(value, scale):
    return sum(1 for threshold in THRESHOLDS if value >= scale * threshold)


def offset_code(difference):
    if difference == 0:
        return 0
    if difference == 1:
        return 1
    if difference >= 2:
        return 2
    return 3


def rank_allowed(rank, rank_mask):
    return rank_mask & 0xF == 0 or (rank_mask >> (rank - 1)) & 1 == 1


def choose(subband_results, rank_mask):
    # subband_results: per subband, 26 (i2, capacity) pairs
    subbands = len(subband_results)
    best = None
    for candidate, (rank, beta, f_or_p) in enumerate(CANDIDATES):
        if not rank_allowed(rank, rank_mask):
            continue
        total = sum(result[candidate][1] for result in subband_results)
        if best is None or total > best[1]:
            best = (candidate, total)
    candidate, total = best
    rank = CANDIDATES[candidate][0]
    wideband = cqi(total, subbands * rank)
    i2 = []
    offsets = []
    for result in subband_results:
        n, value = result[candidate]
        i2.append(n)
        offsets.append(offset_code(cqi(value, rank) - wideband))
    return {"candidate": candidate, "rank": rank, "wideband": total, "cqi": wideband,
            "i2": i2, "offsets": offsets}


def i1_fields(candidate, beam_a, beam_b):
    rank, beta, f_or_p = CANDIDATES[candidate]
    l, m = beam_lm((beam_a, beam_b)[beta])
    if rank <= 2:
        return l, m, f_or_p if rank == 2 else 0
    return l >> 1, m, f_or_p


def header_word(tag, resource, subbands, rank=1, i1=(0, 0, 0), cqi_value=0,
                tracking_valid=0, invalid=0):
    word = tag & 0xFF
    word |= (resource & 3) << 8
    word |= ((rank - 1) & 3) << 10
    word |= (i1[0] & 0x1F) << 12
    word |= (i1[1] & 7) << 17
    word |= (i1[2] & 3) << 20
    word |= (cqi_value & 0xF) << 22
    word |= (tracking_valid & 1) << 26
    word |= (invalid & 1) << 27
    word |= (subbands & 0x1F) << 28
    return word


def report_words(tag, resource, beam_a, beam_b, tracking_valid, choice):
    subbands = len(choice["i2"])
    header = header_word(tag, resource, subbands, choice["rank"],
                         i1_fields(choice["candidate"], beam_a, beam_b),
                         choice["cqi"], tracking_valid)
    words = [header] + [0] * ((subbands + 15) // 16)
    for s in range(subbands):
        nibble = choice["i2"][s] | (choice["offsets"][s] << 2)
        words[1 + (s >> 4)] |= nibble << (4 * (s & 15))
    return words


def invalid_word(tag, resource, subbands):
    return header_word(tag, resource, subbands, rank=1, invalid=1)
