#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_shift.py -- scan shift simulation of the stitched netlist
# ----------------------------------------------------------------------
"""Shift a pattern through every scan chain of the stitched netlist.

The cell models are made at run time from the kit's Liberty by Yosys.
The clock gate and SRAM models are the testbench's own.
"""

import argparse
import collections
import glob
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
DESIGN = "anemone_pmi"
CHAINS = 16

# Liberty groups that hold every standard cell the flow can use
LIBERTY_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
LIBERTY_VTS = ("L", "R", "SL")

OWN_MODELS = (
    "tb/models/ICGx1_ASAP7_75t_R.sv",
    "tb/models/fakeram7_128x64.sv",
    "tb/models/fakeram_256x64.sv",
    "tb/models/fakeram_256x128.sv",
)

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
PORT = re.compile(r"^\s*(input|output)\s+(\\(\S+)|[A-Za-z_][A-Za-z0-9_]*)\s*;", re.M)


def run(command, log):
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=ROOT)
    if result.returncode != 0:
        with open(log) as output:
            sys.stdout.write("".join(output.readlines()[-20:]))
        sys.exit(f"{command[0]} failed, see {log}")


def read_chains(path):
    """Chain number -> list of (instance, parity) in position order."""
    chains = collections.defaultdict(list)
    with open(path) as rows:
        for line in rows:
            if not line.strip() or line.startswith("#"):
                continue
            chain, position, name, parity = line.split()
            if int(position) != len(chains[int(chain)]):
                sys.exit(f"{path}: chain {chain} position {position} out of order")
            chains[int(chain)].append((name, int(parity)))
    if sorted(chains) != list(range(CHAINS)):
        sys.exit(f"{path}: chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    return chains


def cell_models(platform, work, masters):
    """Models of the used standard cells, from the kit's Liberty."""
    files = []
    for vt in LIBERTY_VTS:
        for group in LIBERTY_GROUPS:
            files += sorted(glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_{group}_{vt}VT_TT_*.lib*"))
    if len(files) != len(LIBERTY_VTS) * len(LIBERTY_GROUPS):
        sys.exit(f"found {len(files)} Liberty files under {platform}/lib/NLDM")

    # Yosys leaves the clock gate's state table out, so its own model
    # stands in, and cells without a function (taps) become empty shells.
    script = "".join(f"read_liberty -overwrite -ignore_miss_func {path}; " for path in files)
    script += f"delete ICG*; write_verilog -noattr {work}/cells.v"
    run(["yosys", "-q", "-p", script], f"{work}/cells.log")
    with open(f"{work}/cells.v") as models:
        defined = set(re.findall(r"^module\s+(\S+)\s*\(", models.read(), re.M))
    defined |= {os.path.basename(path)[:-3] for path in OWN_MODELS}

    shells = sorted(master for master in masters - defined if master.startswith("TAPCELL"))
    with open(f"{work}/shells.v", "w") as output:
        for master in shells:
            output.write(f"module {master};\nendmodule\n")
    missing = masters - defined - set(shells)
    if missing:
        sys.exit(f"no model for {', '.join(sorted(missing))}")
    return [f"{work}/cells.v", f"{work}/shells.v"] + [os.path.join(ROOT, path) for path in OWN_MODELS]


def port_wrapper(netlist_text, work):
    """A wrapper with the RTL's bus ports around the bit-blasted netlist."""
    buses = collections.OrderedDict()
    for match in PORT.finditer(netlist_text):
        direction, plain, escaped = match.groups()
        name = escaped if escaped else plain
        bus = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, index = (bus.group(1), int(bus.group(2))) if bus else (name, None)
        entry = buses.setdefault(base, [direction, -1, bus is not None])
        if index is not None:
            entry[1] = max(entry[1], index)
    lines = [f"module {DESIGN}_ports ("]
    lines.append(",\n".join(
        f"  {direction} logic {f'[{top}:0] ' if is_bus else ''}{name}"
        for name, (direction, top, is_bus) in buses.items()))
    lines.append(");")
    connections = []
    for name, (direction, top, is_bus) in buses.items():
        if is_bus:
            connections += [f"    .\\{name}[{i}] ({name}[{i}])" for i in range(top + 1)]
        else:
            connections.append(f"    .{name}({name})")
    lines.append(f"  {DESIGN} netlist (\n" + ",\n".join(connections) + "\n  );")
    lines.append("endmodule")
    with open(f"{work}/{DESIGN}_ports.sv", "w") as output:
        output.write("\n".join(lines) + "\n")
    return f"{work}/{DESIGN}_ports.sv"


def pin_net(netlist_text, instance, pin):
    if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", instance):
        instance = "\\" + instance
    start = re.search(r"\s" + re.escape(instance) + r"\s+\(", netlist_text).start()
    end = netlist_text.index(");", start)
    block = netlist_text[start:end]
    match = re.search(r"\." + pin + r"\((.*?)\)\s*(,|$)", block, re.S)
    return start, end, match


def break_chain(netlist_text, chains, break_file):
    """Bypass the flop named in the break file: its successor's SI takes
    the flop's own SI net, so the chain is one flop short."""
    with open(break_file) as rows:
        fields = [line.split() for line in rows if line.strip() and not line.startswith("#")]
    chain, position = (int(value) for value in fields[0])
    skipped = chains[chain][position][0]
    successor = chains[chain][position + 1][0]
    _, _, source = pin_net(netlist_text, skipped, "SI")
    start, _, target = pin_net(netlist_text, successor, "SI")
    net = source.group(1)
    edited = (netlist_text[: start + target.start(1)] + net + netlist_text[start + target.end(1) :])
    print(f"break: chain {chain} skips position {position} ({skipped}), {successor} SI <- {net.strip()}")
    return edited


def main():
    build = os.environ.get("BUILD_DIR", "build")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default=f"{build}/stitch/{DESIGN}.v")
    parser.add_argument("--chains", default=f"{build}/stitch/scan_chains.txt")
    parser.add_argument("--work", default=f"{build}/scan_shift")
    parser.add_argument("--break-file", help="bypass one flop of the netlist, as the file names it")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    started = time.time()

    chains = read_chains(arguments.chains)
    with open(arguments.netlist) as netlist:
        netlist_text = netlist.read()
    if arguments.break_file:
        netlist_text = break_chain(netlist_text, chains, arguments.break_file)
    with open(f"{work}/{DESIGN}.v", "w") as output:
        output.write(netlist_text)

    # Chain table: length and output parity, read by the testbench
    with open(f"{work}/chains.hex", "w") as output:
        for chain in range(CHAINS):
            output.write(f"{len(chains[chain]):08x}\n{chains[chain][-1][1]:08x}\n")

    masters = {master for master, _ in INSTANCE.findall(netlist_text)} - {"module", DESIGN}
    sources = cell_models(platform, work, masters)
    sources.append(port_wrapper(netlist_text, work))
    sources += [f"{work}/{DESIGN}.v", os.path.join(ROOT, "tests/scan/anemone_pmi_scan_tb.sv")]

    # The data-flow pass and an optimized C++ build took 16 minutes on
    # this netlist, and without them the build takes 5 for a 2 s run.
    run(["verilator", "--binary", "--timing", "-fno-dfg", "--output-split", "5000",
         "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTITOP",
         "-j", str(arguments.threads), "--top-module", "anemone_pmi_scan_tb", "--Mdir", f"{work}/obj"] + sources,
        f"{work}/build.log")
    built = time.time()

    log = f"{work}/run.log"
    run([f"{work}/obj/Vanemone_pmi_scan_tb", f"+chains={work}/chains.hex"], log)
    finished = time.time()

    with open(log) as output:
        text = output.read()
    sys.stdout.write("".join(line + "\n" for line in text.splitlines()
                             if line.startswith(("chain", "ERROR", "scan shift"))))
    print(f"build {built - started:.0f} s, simulation {finished - built:.0f} s")
    verdict = re.search(r"^scan shift: (\d+) passed, (\d+) failed$", text, re.M)
    if not verdict or int(verdict.group(1)) != CHAINS:
        sys.exit(1)


if __name__ == "__main__":
    main()
