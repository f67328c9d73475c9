# ----------------------------------------------------------------------
# engine.py -- report context, registers and tracking across reports
# ----------------------------------------------------------------------

import copy
from dataclasses import dataclass

import numpy as np

from . import capture, covariance, projection, schedule, selection, tracking
from .sinr import subband_search

ID_VALUE = 0x504D4931

CTRL = 0x01
RANK_MASK = 0x02
CLEAR = 0x03
SHIFT = 0x04
STATUS = 0x08
HDR_ERRORS = 0x09
FRAME_ERRORS = 0x0A
STRAY_BEATS = 0x0B
REPORTS = 0x0C
COUNTERS = {"HDR_ERRORS": HDR_ERRORS, "FRAME_ERRORS": FRAME_ERRORS, "STRAY_BEATS": STRAY_BEATS}

# Register access timing in clk cycles from the access's start cycle. The
# crossing latency is not fixed, so an access is only modelled where no
# event that it could meet lies within the guard window around it.
ACCESS_EFFECT = 30
ACCESS_SPAN = 120
ACCESS_GUARD = 100


@dataclass
class Access:
    start: int
    write: bool
    address: int
    data: int = 0
    check: bool = False
    expected: int = 0
    effect: int = None

    @property
    def effect_edge(self):
        return self.start + ACCESS_EFFECT if self.effect is None else self.effect


def beat_estimates(beats):
    # Sixteen data beats to [rx][port] (I, Q)
    estimates = [[None] * 32 for _ in range(4)]
    for j, beat in enumerate(beats):
        rx = j >> 2
        for k in range(8):
            value = (beat.data >> (32 * k)) & 0xFFFFFFFF
            re = value & 0xFFFF
            im = value >> 16
            re -= (re & 0x8000) << 1
            im -= (im & 0x8000) << 1
            estimates[rx][8 * (j & 3) + k] = (re, im)
    return estimates


class RegisterFile:
    def __init__(self):
        self.ctrl = 1
        self.rank_mask = 0xF
        self.clear = 0
        self.shift = [2, 2, 2, 2]
        self.counters = {name: 0 for name in COUNTERS}
        self.reports = 0
        self.outstanding = 0
        self.tracking = 0
        self.frame_open = 0

    def write(self, address, data):
        if address == CTRL:
            self.ctrl = data & 1
        elif address == RANK_MASK:
            self.rank_mask = data & 0xF
        elif address == CLEAR:
            self.clear |= data & 0xF
        elif SHIFT <= address < SHIFT + 4:
            self.shift[address - SHIFT] = data & 7
        elif address in COUNTERS.values():
            for name, counter_address in COUNTERS.items():
                if counter_address == address:
                    self.counters[name] = 0

    def read(self, address):
        if address == 0x00:
            return ID_VALUE
        if address == CTRL:
            return self.ctrl
        if address == RANK_MASK:
            return self.rank_mask
        if address == CLEAR:
            return self.clear
        if SHIFT <= address < SHIFT + 4:
            return self.shift[address - SHIFT]
        if address == STATUS:
            return self.outstanding | (self.tracking << 4) | (self.frame_open << 8)
        for name, counter_address in COUNTERS.items():
            if counter_address == address:
                return self.counters[name]
        if address == REPORTS:
            return self.reports
        return 0


class Segment:
    def __init__(self, beats, ready=(), accesses=(), lanes=8, reset_edge=None, search=None):
        self.beats = list(beats)
        self.ready = list(ready)
        self.accesses = sorted(accesses, key=lambda access: access.start)
        self.lanes = lanes
        self.reset_edge = reset_edge
        self.search = search or subband_search
        self.period = schedule.period(lanes)

    # ------------------------------------------------------------------
    # Schedule, then register timeline, then report function
    # ------------------------------------------------------------------

    def run(self):
        enable_writes = sorted((access.effect_edge, access.data & 1) for access in self.accesses
                               if access.write and access.address == CTRL)

        def enable(cycle):
            value = 1
            for edge, data in enable_writes:
                if edge <= cycle:
                    value = data
            return value

        self.schedule = schedule.Schedule(self.beats, self.ready, self.lanes, enable,
                                          stop_edge=self.reset_edge).run()
        self.reports = self.schedule.reports
        self._timeline()
        self._function()
        self._reads()
        return self

    def _timeline(self):
        # Events as (edge, order, kind, payload), replayed in order
        events = []
        for edge, name, report in self.schedule.events:
            events.append((edge, 0, name, report))
        for report in self.reports:
            if report.valid and report.starts and len(report.starts) == report.subbands:
                last = report.starts[-1]
                events.append((last + self.period + 48, 0, "tracked", report))
        for access in self.accesses:
            if access.write:
                events.append((access.effect_edge, 1, "write", access))
        events.sort(key=lambda event: (event[0], event[1]))
        self.events = events

        registers = RegisterFile()
        self.contexts = {}
        self.snapshots = []
        took = {}
        for edge, _, kind, payload in events:
            if kind == "write":
                registers.write(payload.address, payload.data)
            elif kind == "decode":
                report = payload
                resource = report.resource & 3
                took[report.index] = bool(registers.clear >> resource & 1) and report.resource < 4
                if report.resource < 4:
                    registers.clear &= ~(1 << resource)
                self.contexts[report.index] = {
                    "shift": registers.shift[resource],
                    "rank_mask": registers.rank_mask,
                    "clear": took[report.index],
                }
                registers.outstanding += 1
            elif kind == "invalid":
                if took.get(payload.index):
                    registers.clear |= 1 << (payload.resource & 3)
            elif kind == "frame open":
                registers.frame_open = 1
            elif kind == "frame closed":
                registers.frame_open = 0
            elif kind in COUNTERS:
                registers.counters[kind] = min(0xFFFF, registers.counters[kind] + 1)
            elif kind == "sent":
                registers.outstanding -= 1
                registers.reports = (registers.reports + 1) & 0xFFFFFFFF
            elif kind == "tracked":
                registers.tracking |= 1 << payload.resource
            self.snapshots.append((edge, kind, copy.deepcopy(registers)))
        self.final_registers = registers

    def registers_at(self, edge):
        state = RegisterFile()
        for snapshot_edge, _, registers in self.snapshots:
            if snapshot_edge > edge:
                break
            state = registers
        return state

    def _function(self):
        grids = {}
        beams = {}
        tracked = set()
        self.results = {}
        for report in self.reports:
            if not report.valid:
                word = selection.invalid_word(report.tag, report.resource, report.subbands)
                self.results[report.index] = {"words": [word]}
                continue
            if len(report.starts) < report.subbands:
                continue
            context = self.contexts[report.index]
            resource = report.resource
            first = context["clear"] or resource not in tracked
            beam_a, beam_b = tracking.FIRST_BEAMS if first else beams[resource]

            power = np.zeros(256, dtype=np.int64)
            subband_results = []
            entry_peak = 0
            for beat_ids in report.subband_beats:
                estimates = beat_estimates([self.beats[k] for k in beat_ids])
                result = projection.project_subband(estimates)
                power += np.asarray(result["power"], dtype=np.int64)
                full, half = capture.capture_subband(result, beam_a, beam_b)
                entries = covariance.subband_entries(full, half)
                entry_peak = max([entry_peak] + [abs(part) for value in entries for part in value])
                subband_results.append(self.search(entries, report.noise))

            grid = tracking.filter_grid(grids.get(resource), [int(p) for p in power],
                                        context["shift"], first)
            grids[resource] = grid
            beams[resource] = tracking.best_two(grid)
            tracked.add(resource)

            choice = selection.choose(subband_results, context["rank_mask"])
            words = selection.report_words(report.tag, resource, beam_a, beam_b,
                                           0 if first else 1, choice)
            self.results[report.index] = {
                "words": words, "choice": choice, "beams": (beam_a, beam_b), "first": first,
                "grid": grid, "chosen": beams[resource], "subband_results": subband_results,
                "entry_peak": entry_peak,
            }

    def _reads(self):
        for access in self.accesses:
            if not access.write and access.check:
                access.expected = self.registers_at(access.effect_edge).read(access.address)

    # ------------------------------------------------------------------
    # Expected results
    # ------------------------------------------------------------------

    def sent_reports(self):
        return [report for report in self.reports if report.done_edge is not None]

    def words(self):
        records = []
        for report in self.reports:
            if not report.word_edges:
                continue
            words = self.results[report.index]["words"]
            for index, edge in enumerate(report.word_edges):
                records.append((int(index == len(words) - 1), words[index], edge))
        return records

    def counts(self):
        return [report.cycles for report in self.sent_reports()]

    # ------------------------------------------------------------------
    # Determinism of register accesses
    # ------------------------------------------------------------------

    def access_conflicts(self):
        problems = []
        header_edges = set()
        for report in self.reports:
            header_edges.add(report.header_edge)
            header_edges.add(report.decode_edge)
            if report.error_edge is not None:
                header_edges.add(report.error_edge)
        for access in self.accesses:
            if access.effect is not None:
                continue
            low = access.start - ACCESS_GUARD
            high = access.start + ACCESS_SPAN + ACCESS_GUARD
            if access.write and any(low <= edge <= high for edge in header_edges):
                problems.append(("write near a header", access))
            if access.write and access.address in COUNTERS.values():
                if any(low <= edge <= high and kind in COUNTERS for edge, _, kind, _ in self.events):
                    problems.append(("counter clear near an event", access))
            if not access.write and access.check:
                values = {self.registers_at(low).read(access.address)}
                for edge, _, kind, payload in self.events:
                    if low <= edge <= high:
                        values.add(self.registers_at(edge).read(access.address))
                    if kind == "tracked" and access.address == STATUS:
                        begin = payload.starts[-1] + 64
                        if begin <= high and edge >= low:
                            values.add(-1)
                if len(values) > 1:
                    problems.append(("read value not determined", access))
        for other, access in zip(self.accesses, self.accesses[1:]):
            if access.start < other.start + ACCESS_SPAN + 80:
                problems.append(("accesses too close", access))
        return problems
