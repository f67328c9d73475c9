# ----------------------------------------------------------------------
# test_schedule_rules.py -- schedule rules on random traffic
# ----------------------------------------------------------------------

import numpy as np
import pytest

from anemone_pmi_model.schedule import Beat, Schedule, period, tail


def random_traffic(rng):
    beats = []
    tag = 0
    for _ in range(int(rng.integers(4, 9))):
        tag += 1
        kind = rng.choice(["good"] * 6 + ["early", "late", "cut", "bad", "stray"])
        subbands = int(rng.integers(1, 4))
        gap = int(rng.choice([0, 0, 1, 7, 60, 400]))
        if kind == "stray":
            beats += [Beat(gap, 0, 0, 0)] * int(rng.integers(1, 4))
            continue
        field = 0 if kind == "bad" else subbands
        beats.append(Beat(gap, 1, 0, tag | int(rng.integers(0, 4)) << 8 | field << 16 | 9 << 32))
        count = 16 * subbands
        if kind == "early":
            count = int(rng.integers(1, 16 * subbands))
        if kind == "cut":
            count = int(rng.integers(1, 16 * subbands))
        for j in range(count):
            last = j == count - 1 and kind in ("good", "early", "bad")
            beats.append(Beat(int(rng.choice([0, 0, 0, 2, 6, 13])), 0, int(last), j))
    runs = []
    for _ in range(int(rng.integers(0, 40))):
        runs.append((int(rng.integers(0, 2)), int(rng.integers(1, 400))))
    return beats, runs


def enable_windows(rng):
    windows = []
    for _ in range(int(rng.integers(0, 3))):
        start = int(rng.integers(0, 8000))
        windows.append((start, start + int(rng.integers(1, 900))))
    return lambda cycle: not any(low <= cycle < high for low, high in windows)


@pytest.mark.parametrize("lanes", [4, 8])
@pytest.mark.parametrize("seed", range(12))
def test_rules_hold(seed, lanes):
    rng = np.random.default_rng(1000 + seed)
    beats, runs = random_traffic(rng)
    enable = enable_windows(rng)
    run = Schedule(beats, runs, lanes, enable).run()
    ready = run.rpt_ready
    length = period(lanes)

    # Input register occupancy and est_ready
    transfer = run.beat_edges
    leave = run.leave_edges
    first = run.first_writes
    assert all(edge is not None for edge in transfer)

    def est_ready(cycle, before):
        if cycle < 2:
            return False
        for k in range(before):
            if transfer[k] <= cycle < leave[k]:
                return not beats[k].sop and k in first and first[k] + 2 == cycle
        return True

    for k, edge in enumerate(transfer):
        presented = (transfer[k - 1] if k else 0) + beats[k].gap
        assert edge - 1 >= presented and est_ready(edge - 1, k)
        for cycle in range(presented, edge - 1):
            assert not est_ready(cycle, k)

    # Loads, writes and projection starts
    loads = sorted(start for report in run.reports for start in report.starts)
    assert all(b - a >= length for a, b in zip(loads, loads[1:]))
    for k, edge in first.items():
        assert edge > transfer[k] and leave[k] == edge + 3
        assert not any(p <= w <= p + 63 for p in loads for w in range(edge, edge + 4))
    for report in run.reports:
        for s, start in enumerate(report.starts):
            last_write = max(first[k] for k in report.subband_beats[s]) + 3
            assert start > last_write
            assert not any(w < start <= w + 3 for w in first.values())
            previous = [p for p in loads if p < start]
            blocked = (start - 1 <= last_write or (previous and start - 1 < previous[-1] + length)
                       or any(w < start - 1 <= w + 3 for w in first.values()))
            assert blocked

    # Header decode
    for report in run.reports:
        ended = any(r.error == "header in frame" and r.error_edge == report.header_edge + 1
                    for r in run.reports)
        earliest = report.header_edge + (2 if ended else 1)

        def outstanding(edge):
            return sum(1 for r in run.reports if r.decode_edge < edge
                       and (r.done_edge is None or r.done_edge >= edge))

        x = report.decode_edge
        assert x >= earliest and outstanding(x) < 2 and enable(x - 1)
        if x - 1 >= earliest:
            assert outstanding(x - 1) >= 2 or not enable(x - 2)

    # Report ends and words
    previous_done = None
    for report in run.reports:
        if report.end_edge is None:
            assert report is run.reports[-1] and report.valid
            continue
        if report.valid:
            assert len(report.starts) == report.subbands
            assert report.end_edge == report.starts[-1] + tail(lanes)
        else:
            assert report.end_edge == report.error_edge + 2
        presented = report.end_edge if previous_done is None else max(report.end_edge, previous_done)
        for edge in report.word_edges:
            expected = presented + 1
            while not ready(expected - 1):
                expected += 1
            assert edge == expected
            presented = edge
        previous_done = report.done_edge
