# ----------------------------------------------------------------------
# test_back_to_back.py -- covariance slot shared by back-to-back reports
# ----------------------------------------------------------------------

import pytest

import generate_cases
from anemone_pmi_model import schedule, selection
from anemone_pmi_model.engine import Segment
from anemone_pmi_model.sinr import subband_search

# Half-array Gram entries of beams A and B
HALF_ENTRIES = list(range(24, 34)) + list(range(58, 68))


def shared_slots(spec, lanes):
    # Last subband of a report, the first subband of the next one in the
    # same covariance slot one period later, and the entries of both
    recorded = []

    def search(entries, noise):
        recorded.append((list(entries), noise))
        return subband_search(entries, noise)

    segment = Segment(spec.beats, spec.ready, spec.accesses, lanes=lanes,
                      reset_edge=spec.reset or None, search=search).run()
    order = [(report.index, k) for report in segment.reports
             if report.valid and len(report.starts) == report.subbands for k in range(report.subbands)]
    entries = dict(zip(order, recorded))
    starts = sorted((segment.reports[index].starts[k], index, k) for index, k in order)
    pairs = []
    for (start, first, k), (next_start, second, m) in zip(starts, starts[1:]):
        if (first != second and k % 2 == m % 2 and next_start == start + schedule.period(lanes)
                and segment.reports[first].done_edge is not None):
            pairs.append((segment, first, entries[(first, k)], k, entries[(second, m)][0]))
    return pairs


def words_with_late_reads(segment, index, own, subband, next_entries):
    # Report words if the search read the half-array entries of its last
    # subband after the next report's subband had overwritten them
    result = segment.results[index]
    values, noise = own
    values = list(values)
    for entry in HALF_ENTRIES:
        values[entry] = next_entries[entry]
    subband_results = list(result["subband_results"])
    subband_results[subband] = subband_search(values, noise)
    report = segment.reports[index]
    choice = selection.choose(subband_results, segment.contexts[index]["rank_mask"])
    beam_a, beam_b = result["beams"]
    return selection.report_words(report.tag, report.resource, beam_a, beam_b,
                                  0 if result["first"] else 1, choice)


@pytest.mark.parametrize("lanes", [4, 8])
@pytest.mark.parametrize("segment_index", [1, 2])
def test_codebook_run_sees_a_late_read(lanes, segment_index):
    spec = generate_cases.case_codebook(lanes)[segment_index]
    pairs = shared_slots(spec, lanes)
    assert pairs
    changed = [pair for pair in pairs if words_with_late_reads(*pair) != pair[0].results[pair[1]]["words"]]
    assert [pair[0].reports[pair[1]].tag for pair in changed] == [0x09]


def test_workload_has_no_shared_slot():
    assert shared_slots(generate_cases.case_workload(4)[0], 4) == []
