# ----------------------------------------------------------------------
# schedule.py -- cycle-accurate control schedule of the engine
# ----------------------------------------------------------------------

from dataclasses import dataclass, field

FIRST_READY_CYCLE = 2
BEATS_PER_SUBBAND = 16


def period(lanes):
    return 64 + 2048 // lanes


def tail(lanes):
    return 3 * period(lanes) + 96


@dataclass
class Beat:
    gap: int
    sop: int
    eop: int
    data: int


@dataclass
class Report:
    index: int
    header_beat: int
    header_edge: int
    decode_edge: int = None
    tag: int = 0
    resource: int = 0
    subbands: int = 0
    noise: int = 0
    valid: bool = True
    error: str = None
    error_edge: int = None
    subband_beats: list = field(default_factory=list)
    starts: list = field(default_factory=list)
    end_edge: int = None
    word_count: int = 1
    word_edges: list = field(default_factory=list)

    @property
    def done_edge(self):
        if len(self.word_edges) == self.word_count:
            return self.word_edges[-1]
        return None

    @property
    def cycles(self):
        return self.done_edge - self.header_edge


def header_fields(data):
    return {
        "tag": data & 0xFF,
        "resource": (data >> 8) & 7,
        "subbands": (data >> 16) & 0x1F,
        "noise": (data >> 32) & 0xFFFFFFFF,
    }


def header_error(fields):
    return (fields["resource"] > 3 or fields["subbands"] == 0
            or fields["subbands"] > 18 or fields["noise"] == 0)


class _Slot:
    def __init__(self):
        self.empty()

    def empty(self):
        self.count = 0
        self.report = None
        self.subband = None
        self.beats = []
        self.last_write = None
        self.start = None
        self.state = "empty"


class Schedule:
    def __init__(self, beats, ready, lanes=8, enable=None, stop_edge=None, max_edges=2_000_000):
        self.beats = beats
        self.ready_runs = ready
        self.lanes = lanes
        self.period = period(lanes)
        self.tail = tail(lanes)
        self.enable = enable or (lambda cycle: True)
        self.stop_edge = stop_edge
        self.max_edges = max_edges

        self.reports = []
        self.events = []
        self.coincidences = []
        self.beat_edges = [None] * len(beats)
        self.first_writes = {}
        self.leave_edges = {}

        self._ready_value = self._expand_ready()

    def _expand_ready(self):
        values = []
        for value, cycles in self.ready_runs:
            values.extend([value] * cycles)
        return values

    def rpt_ready(self, cycle):
        if cycle < len(self._ready_value):
            return self._ready_value[cycle]
        return 1

    def _event(self, edge, name, report=None):
        self.events.append((edge, name, report))

    # ------------------------------------------------------------------
    # Main loop
    # ------------------------------------------------------------------

    def run(self):
        beats = self.beats
        slots = [_Slot(), _Slot()]
        fill = 0
        queue = []
        last_start = None

        held = None
        frame = "idle"
        frame_report = None
        frame_count = 0

        next_beat = 0
        previous_transfer = 0
        est_ready = False

        output_index = 0
        word_presented = None

        edge = 0
        while True:
            edge += 1
            cycle = edge - 1
            if self.stop_edge is not None and edge >= self.stop_edge:
                break
            if edge > self.max_edges:
                raise RuntimeError("schedule did not finish")

            # Slots loaded by now are free again
            for slot in slots:
                if slot.state == "loading" and edge >= slot.start + 64:
                    slot.empty()

            # Projection start
            part_way = (held is not None and held.get("first_write") is not None
                        and held["first_write"] < edge <= held["first_write"] + 3)
            if queue and not part_way:
                slot = queue[0]
                if slot.last_write < edge and (last_start is None or edge >= last_start + self.period):
                    queue.pop(0)
                    slot.state = "loading"
                    slot.start = edge
                    last_start = edge
                    report = slot.report
                    report.starts.append(edge)
                    self._event(edge, "load", report)
                    if report.valid and slot.subband == report.subbands - 1:
                        report.end_edge = edge + self.tail
            loading = last_start is not None and last_start <= edge <= last_start + 63

            # Input register
            if held is not None:
                leave = False
                beat = beats[held["beat"]]
                transfer = held["edge"]

                if beat.sop:
                    if edge == transfer + 1 and frame == "open":
                        self._end_frame(frame_report, edge, "header in frame", slots, queue)
                        frame = "idle"
                        frame_report = None
                        held["ended_frame"] = True
                    earliest = transfer + (2 if held.get("ended_frame") else 1)
                    outstanding = sum(1 for r in self.reports
                                      if r.decode_edge is not None and (r.done_edge is None or r.done_edge >= edge))
                    if edge >= earliest and outstanding < 2 and self.enable(cycle):
                        leave = True
                        fields = header_fields(beat.data)
                        report = Report(index=len(self.reports), header_beat=held["beat"],
                                        header_edge=transfer, decode_edge=edge, **fields)
                        self.reports.append(report)
                        self._event(edge, "decode", report)
                        if header_error(fields):
                            report.valid = False
                            report.error = "header"
                            report.error_edge = edge
                            report.end_edge = edge + 2
                            self._event(edge, "HDR_ERRORS", report)
                            self._event(edge, "invalid", report)
                            frame = "idle" if beat.eop else "drop"
                        elif beat.eop:
                            report.valid = False
                            report.error = "header eop"
                            report.error_edge = edge
                            report.end_edge = edge + 2
                            self._event(edge, "FRAME_ERRORS", report)
                            self._event(edge, "invalid", report)
                            frame = "idle"
                        else:
                            report.word_count = 1 + (report.subbands + 15) // 16
                            report.subband_beats = [[] for _ in range(report.subbands)]
                            frame = "open"
                            frame_report = report
                            frame_count = 0
                            self._event(edge, "frame open", report)

                else:
                    if edge == transfer + 1:
                        if frame == "idle":
                            held["discard"] = True
                            self._event(edge, "STRAY_BEATS")
                        elif frame == "drop":
                            held["discard"] = True
                            if beat.eop:
                                frame = "idle"
                        else:
                            last = frame_count == BEATS_PER_SUBBAND * frame_report.subbands - 1
                            if beat.eop != last:
                                held["discard"] = True
                                self._end_frame(frame_report, edge, "eop", slots, queue)
                                frame = "idle"
                                frame_report = None
                            else:
                                held["report"] = frame_report
                                held["index"] = frame_count
                                frame_count += 1
                                if last:
                                    frame = "idle"
                                    frame_report = None
                                    self._event(edge, "frame closed")
                    if held.get("discard"):
                        leave = True
                    else:
                        first_write = held.get("first_write")
                        if first_write is None:
                            slot = slots[fill]
                            if slot.state in ("empty", "filling") and not loading:
                                held["first_write"] = edge
                                held["slot"] = fill
                                self.first_writes[held["beat"]] = edge
                                if slot.state == "empty":
                                    report = held["report"]
                                    slot.state = "filling"
                                    slot.report = report
                                    slot.subband = held["index"] // BEATS_PER_SUBBAND
                        elif edge == first_write + 3:
                            leave = True
                            slot = slots[held["slot"]]
                            report = held["report"]
                            slot.count += 1
                            slot.beats.append(held["beat"])
                            report.subband_beats[held["index"] // BEATS_PER_SUBBAND].append(held["beat"])
                            if slot.count == BEATS_PER_SUBBAND:
                                slot.state = "full"
                                slot.last_write = edge
                                queue.append(slot)
                                fill = 1 - fill

                if leave:
                    self.leave_edges[held["beat"]] = edge
                    held = None

            # Estimate transfer
            if est_ready and next_beat < len(beats):
                if cycle >= previous_transfer + beats[next_beat].gap:
                    held = {"beat": next_beat, "edge": edge}
                    self.beat_edges[next_beat] = edge
                    previous_transfer = edge
                    next_beat += 1

            # Report words
            if word_presented is not None and self.rpt_ready(cycle):
                report = self.reports[output_index]
                report.word_edges.append(edge)
                if report.done_edge is not None:
                    self._event(edge, "sent", report)
                    output_index += 1
                word_presented = None
            if word_presented is None and output_index < len(self.reports):
                report = self.reports[output_index]
                if report.end_edge is not None and edge >= report.end_edge:
                    word_presented = edge

            # Ready for the next cycle
            est_ready = edge >= FIRST_READY_CYCLE and (
                held is None
                or (not beats[held["beat"]].sop and held.get("first_write") is not None
                    and held["first_write"] + 2 == edge))

            # Finished, apart from a frame that the stimulus leaves open
            waiting = output_index < len(self.reports) and self.reports[output_index].end_edge is not None
            if next_beat == len(beats) and held is None and not queue and not waiting:
                break

        # A load that starts at the edge of its frame's error runs on, a reading
        # that the specification leaves open, so the cases avoid it.
        self.last_edge = edge
        for report in self.reports:
            if report.error_edge is not None and report.error_edge in report.starts:
                self.coincidences.append(("start at invalid edge", report.index, report.error_edge))
        return self

    def _end_frame(self, report, edge, reason, slots, queue):
        report.valid = False
        report.error = reason
        report.error_edge = edge
        report.end_edge = edge + 2
        report.word_count = 1
        self._event(edge, "FRAME_ERRORS", report)
        self._event(edge, "invalid", report)
        self._event(edge, "frame closed", report)
        for slot in slots:
            if slot.report is report and slot.state in ("filling", "full"):
                if slot in queue:
                    queue.remove(slot)
                slot.empty()
