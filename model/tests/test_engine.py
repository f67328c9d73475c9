# ----------------------------------------------------------------------
# test_engine.py -- report context, clears and first reports
# ----------------------------------------------------------------------

import numpy as np

from anemone_pmi_model import selection
from anemone_pmi_model.engine import Access, Segment, beat_estimates
from anemone_pmi_model.projection import beam_index
from anemone_pmi_model.schedule import Beat


def data_beats(rng, subbands, eop_at=None):
    beats = []
    last = 16 * subbands - 1 if eop_at is None else eop_at
    for j in range(16 * subbands):
        values = rng.integers(-3000, 3000, size=16)
        data = 0
        for k in range(8):
            data |= (int(values[2 * k]) & 0xFFFF | (int(values[2 * k + 1]) & 0xFFFF) << 16) << (32 * k)
        beats.append(Beat(0, 0, int(j == last), data))
    return beats


def frame(rng, tag, resource, subbands, gap=0, eop_at=None, noise=2_000_000):
    header = Beat(gap, 1, 0, tag | resource << 8 | subbands << 16 | noise << 32)
    beats = data_beats(rng, subbands, eop_at)
    if eop_at is not None:
        beats = beats[:eop_at + 1]
    return [header] + beats


def header_fields(word):
    return {"tag": word & 0xFF, "resource": word >> 8 & 3, "rank": (word >> 10 & 3) + 1,
            "tracking": word >> 26 & 1, "invalid": word >> 27 & 1, "subbands": word >> 28 & 0x1F}


def report_headers(segment):
    return [header_fields(segment.results[r.index]["words"][0]) for r in segment.reports]


def test_beat_unpacking():
    beats = [Beat(0, 0, 0, 0) for _ in range(16)]
    beats[5] = Beat(0, 0, 0, (0x8001 | 0x7FFF << 16) << 64)
    estimates = beat_estimates(beats)
    assert estimates[1][8 + 2] == (-32767, 32767)
    assert estimates[0][0] == (0, 0)


def test_second_report_tracks_first():
    rng = np.random.default_rng(1)
    segment = Segment(frame(rng, 1, 0, 2) + frame(rng, 2, 0, 1) + frame(rng, 3, 1, 1)).run()
    first, second, third = (segment.results[r.index] for r in segment.reports)
    assert first["first"] and first["beams"] == (0, 1)
    assert not second["first"] and second["beams"] == first["chosen"]
    assert third["first"]
    fields = report_headers(segment)
    assert [f["tracking"] for f in fields] == [0, 1, 0]


def test_tracking_filter_uses_latched_shift():
    # With shift 0 the second grid is the second report power, so it checks the default shift of 2
    rng = np.random.default_rng(2)
    beats = frame(rng, 1, 2, 1) + frame(rng, 2, 2, 1, gap=3000)
    replaced = Segment(beats, accesses=[Access(1500, True, 0x06, 0)]).run()
    assert replaced.contexts[1]["shift"] == 0
    default = Segment(beats).run()
    assert default.contexts[1]["shift"] == 2
    first_grid = default.results[0]["grid"]
    second_power = replaced.results[1]["grid"]
    expected = [g + ((p - g) >> 2) for g, p in zip(first_grid, second_power)]
    assert default.results[1]["grid"] == expected


def test_invalid_frame_restores_pending_clear():
    rng = np.random.default_rng(3)
    beats = (frame(rng, 1, 2, 1) + frame(rng, 2, 2, 2, gap=3000, eop_at=7)
             + frame(rng, 3, 2, 1))
    segment = Segment(beats, accesses=[Access(1600, True, 0x03, 0b0100),
                                       Access(2000, False, 0x03, check=True)]).run()
    reports = segment.reports
    assert segment.contexts[1]["clear"]
    assert not reports[1].valid
    assert segment.contexts[2]["clear"]
    assert segment.results[2]["first"]
    assert segment.accesses[1].expected == 0b0100
    assert segment.final_registers.clear == 0
    fields = report_headers(segment)
    assert fields[1]["invalid"] == 1 and fields[1]["subbands"] == 2 and fields[1]["tag"] == 2
    assert fields[2]["tracking"] == 0


def test_bad_headers_and_counters():
    rng = np.random.default_rng(4)
    beats = [Beat(0, 1, 0, 7 | 6 << 8 | 1 << 16 | 5 << 32)] + data_beats(rng, 1)
    beats += [Beat(0, 1, 0, 8 | 1 << 8 | 0 << 16 | 5 << 32)]
    beats += [Beat(0, 0, 0, 0)] * 2
    beats += frame(rng, 9, 3, 1)
    beats += [Beat(0, 0, 1, 0)] * 2
    segment = Segment(beats).run()
    registers = segment.final_registers
    assert registers.counters == {"HDR_ERRORS": 2, "FRAME_ERRORS": 0, "STRAY_BEATS": 2}
    assert registers.reports == 3
    words = [word for _, word, _ in segment.words()]
    assert words[0] == selection.invalid_word(7, 6, 1)
    assert words[0] == 7 | 2 << 8 | 1 << 27 | 1 << 28
    assert words[1] == 8 | 1 << 8 | 1 << 27


def test_rank_mask_restricts_choice():
    rng = np.random.default_rng(5)
    beats = frame(rng, 1, 0, 1, noise=20_000)
    free = Segment(beats).run().results[0]["choice"]
    for mask, ranks in [(0b0001, {1}), (0b1100, {3, 4}), (0b0010, {2}), (0, {1, 2, 3, 4})]:
        choice = Segment(beats, accesses=[Access(0, True, 0x02, mask, effect=1)]).run().results[0]["choice"]
        assert choice["rank"] in ranks
        if mask == 0:
            assert choice == free


def test_report_word_packing():
    choice = {"candidate": 11, "rank": 3, "cqi": 9, "i2": [1, 0] * 9, "offsets": [0, 1, 2, 3] * 4 + [2, 1]}
    words = selection.report_words(0x5A, 3, beam_index(6, 1), beam_index(2, 5), 1, choice)
    assert len(words) == 3
    header = words[0]
    assert header & 0xFF == 0x5A and header >> 8 & 3 == 3 and header >> 10 & 3 == 2
    assert header >> 12 & 0x1F == 3 and header >> 17 & 7 == 1 and header >> 20 & 3 == 1
    assert header >> 22 & 0xF == 9 and header >> 26 & 1 == 1 and header >> 28 == 18
    assert words[1] & 0xF == 1 and words[1] >> 4 & 0xF == 4 and words[1] >> 60 == 12
    assert words[2] == 9 | 4 << 4


def test_cqi_mapping():
    assert selection.cqi(4, 1) == 0
    assert selection.cqi(5, 1) == 1
    assert selection.cqi(178, 1) == 15
    assert selection.cqi(2 * 3 * 61, 2 * 3) == 8
    assert [selection.offset_code(d) for d in (0, 1, 2, 5, -1, -4)] == [0, 1, 2, 2, 3, 3]
