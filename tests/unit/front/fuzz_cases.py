#!/usr/bin/env python3
# ----------------------------------------------------------------------
# fuzz_cases.py -- random schedule cases from the reference model
# ----------------------------------------------------------------------

import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

from anemone_pmi_model.schedule import Beat, Schedule  # noqa: E402

PACKAGE = os.path.join(os.path.dirname(__file__), "..", "..", "..", "rtl", "anemone_pmi_pkg.sv")
with open(PACKAGE) as package:
    LANES = int(re.search(r"LANES\s*=\s*(\d+)", package.read()).group(1))


def header(rng, tag, resource, subbands, noise):
    return rng.getrandbits(192) << 64 | noise << 32 | subbands << 16 | resource << 8 | tag


def stream(rng):
    beats = []
    tag = 0

    def gap():
        return rng.choice([0, 0, 0, 1, 3, rng.randrange(0, 40), rng.randrange(0, 400)])

    for _ in range(rng.randrange(2, 9)):
        tag += 1
        kind = rng.choice(["good"] * 6 + ["bad", "early", "missing", "cut", "header_eop", "stray"])
        subbands = rng.choice([1, 1, 2, 3, rng.randrange(1, 19)])
        resource = rng.randrange(4)
        noise = rng.randrange(1, 1 << 32)
        if kind == "bad":
            resource, subbands, noise = rng.choice([(5, subbands, noise), (resource, 0, noise),
                                                    (resource, 19, noise), (resource, subbands, 0)])
        if kind == "stray":
            for _ in range(rng.randrange(1, 4)):
                beats.append(Beat(gap(), 0, 0, rng.getrandbits(256)))
            continue
        beats.append(Beat(gap(), 1, int(kind == "header_eop"), header(rng, tag, resource, subbands, noise)))
        if kind == "header_eop":
            continue
        count = 16 * max(subbands, 1)
        eop_at = count - 1
        cut = count
        if kind == "early":
            eop_at = rng.randrange(0, count - 1)
            cut = eop_at + 1
        elif kind == "missing":
            eop_at = -1
        elif kind == "cut":
            cut = rng.randrange(1, count)
            eop_at = -1
        elif kind == "bad":
            cut = rng.randrange(0, 20)
            eop_at = cut - 1
        slow = rng.random() < 0.3
        for j in range(cut):
            beats.append(Beat(gap() if slow else 0, 0, int(j == eop_at), rng.getrandbits(256)))
    beats[0].gap = 0
    return beats


def ready_runs(rng):
    runs = []
    if rng.random() < 0.5:
        return runs
    for _ in range(rng.randrange(1, 40)):
        runs.append((1, rng.randrange(1, 300)))
        runs.append((0, rng.choice([1, 2, 5, rng.randrange(1, 100), rng.randrange(1, 3000)])))
    return runs


def write(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--count", type=int, default=50)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", default="build/unit_front/fuzz")
    parser.add_argument("--lanes", type=int, default=LANES, choices=[4, 8])
    args = parser.parse_args()

    for index in range(args.count):
        rng = random.Random(args.seed * 100003 + index)
        beats = stream(rng)
        ready = ready_runs(rng)
        schedule = Schedule(beats, ready, lanes=args.lanes).run()
        counts = [report.cycles for report in schedule.reports if report.done_edge is not None]
        folder = os.path.join(args.out, f"fuzz{index}", "seg0")
        os.makedirs(folder, exist_ok=True)
        write(os.path.join(folder, "beats.hex"),
              [f"{b.gap << 260 | b.sop << 257 | b.eop << 256 | b.data:069x}" for b in beats])
        write(os.path.join(folder, "ready.hex"), [f"{value << 16 | cycles:05x}" for value, cycles in ready])
        write(os.path.join(folder, "counts.hex"), [f"{count:08x}" for count in counts])
        write(os.path.join(folder, "meta.hex"),
              [f"{value:08x}" for value in [len(beats), len(ready), 0, 0, len(counts), 0, 0, 0]])
        print(f"fuzz{index}: {len(beats)} beats, {len(counts)} reports, "
              f"{len(schedule.coincidences)} coincidences")


if __name__ == "__main__":
    main()
