# ----------------------------------------------------------------------
# test_schedule.py -- control schedule on hand-computed cases
# ----------------------------------------------------------------------

import pytest

from anemone_pmi_model.schedule import Beat, Schedule, period, tail

LANES = pytest.mark.parametrize("lanes", [4, 8])


def frame(tag, resource, subbands, noise=1000, eop_at=None, gap=0):
    beats = [Beat(gap, 1, 0, tag | resource << 8 | subbands << 16 | noise << 32)]
    last = 16 * subbands - 1 if eop_at is None else eop_at
    for j in range(16 * subbands):
        beats.append(Beat(0, 0, int(j == last), j))
    return beats


@LANES
def test_single_one_subband_report(lanes):
    # Header at 3, beats at 5 + 4 j, last write 69, load at 70, end at 70 + TAIL
    run = Schedule(frame(1, 0, 1), [], lanes).run()
    report = run.reports[0]
    assert run.beat_edges[:3] == [3, 5, 9]
    assert run.beat_edges[-1] == 65
    assert (report.header_edge, report.decode_edge) == (3, 4)
    assert report.starts == [70]
    assert report.end_edge == 70 + tail(lanes)
    assert report.word_edges == [71 + tail(lanes), 72 + tail(lanes)]
    assert report.cycles == 69 + tail(lanes)


@LANES
def test_two_back_to_back_reports(lanes):
    # The second report's beats wait for the first load (70 to 133) and its
    # load for the period
    run = Schedule(frame(1, 0, 1) + frame(2, 1, 1), [], lanes).run()
    first, second = run.reports
    end = 70 + period(lanes) + tail(lanes)
    assert first.cycles == 69 + tail(lanes)
    assert (second.header_edge, second.decode_edge) == (69, 70)
    assert run.beat_edges[18] == 71
    assert run.beat_edges[19] == 137
    assert second.starts == [70 + period(lanes)]
    assert second.word_edges == [end + 1, end + 2]
    assert second.cycles == end + 2 - 69


@LANES
def test_eighteen_subbands(lanes):
    run = Schedule(frame(1, 0, 18), [], lanes).run()
    report = run.reports[0]
    end = 70 + 17 * period(lanes) + tail(lanes)
    assert report.starts == [70 + period(lanes) * k for k in range(18)]
    assert report.word_edges == [end + 1, end + 2, end + 3]
    assert report.cycles == end
    assert report.cycles == {8: 6566, 4: 11686}[lanes]


@LANES
def test_held_header_under_backpressure(lanes):
    run = Schedule(frame(1, 0, 1) + frame(2, 1, 1) + frame(3, 2, 1), [(0, 5000)], lanes).run()
    first, second, third = run.reports
    end = 5069 + tail(lanes)
    assert first.word_edges == [5001, 5002]
    assert second.word_edges == [5003, 5004]
    assert (third.header_edge, third.decode_edge) == (197, 5003)
    assert third.starts == [5069]
    assert third.word_edges == [end + 1, end + 2]
    assert [r.cycles for r in run.reports] == [4999, 4935, end + 2 - 197]


@LANES
def test_ready_gaps_delay_words(lanes):
    run = Schedule(frame(1, 0, 1), [(1, 71 + tail(lanes)), (0, 3)], lanes).run()
    assert run.reports[0].word_edges == [71 + tail(lanes), 75 + tail(lanes)]


@LANES
def test_early_eop_and_stray_beat(lanes):
    beats = frame(1, 0, 1, eop_at=4)[:6] + [Beat(0, 0, 0, 0)] + frame(2, 0, 1)
    run = Schedule(beats, [], lanes).run()
    bad, good = run.reports
    assert not bad.valid and bad.error == "eop"
    assert bad.error_edge == run.beat_edges[5] + 1
    assert bad.end_edge == bad.error_edge + 2
    assert bad.word_edges == [bad.error_edge + 3]
    assert good.valid and good.cycles == 69 + tail(lanes)
    names = [name for _, name, _ in run.events]
    assert names.count("STRAY_BEATS") == 1 and names.count("FRAME_ERRORS") == 1


def test_header_inside_frame():
    beats = frame(1, 0, 1)[:9] + frame(2, 1, 1)
    run = Schedule(beats, []).run()
    bad, good = run.reports
    transfer = run.beat_edges[9]
    assert bad.error == "header in frame" and bad.error_edge == transfer + 1
    assert good.decode_edge == transfer + 2
    assert bad.word_edges == [transfer + 4]


@LANES
def test_disabled_header_waits(lanes):
    run = Schedule(frame(1, 0, 1), [], lanes, enable=lambda cycle: cycle >= 500).run()
    report = run.reports[0]
    assert report.header_edge == 3 and report.decode_edge == 501
    assert report.cycles == 69 + tail(lanes) + 497
