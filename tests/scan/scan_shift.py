#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_shift.py -- scan shift simulation of a gate netlist
# ----------------------------------------------------------------------
"""Trace the scan chains of a gate netlist, hold its chain file to them
and shift a pattern through every chain.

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
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import scan_chains  # noqa: E402

DESIGN = "anemone_pmi"
CHAINS = 16
CLOCK_GATE_MODEL = "ICGx1_ASAP7_75t_R"

OWN_MODELS = (
    "tb/models/ICGx1_ASAP7_75t_R.sv",
    "tb/models/fakeram7_128x64.sv",
    "tb/models/fakeram_256x64.sv",
    "tb/models/fakeram_256x128.sv",
)


def run(command, log):
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=ROOT)
    if result.returncode != 0:
        with open(log) as output:
            sys.stdout.write("".join(output.readlines()[-20:]))
        sys.exit(f"{command[0]} failed, see {log}")


def read_chains(path):
    """Chain number -> list of (instance, parity) in position order."""
    chains = scan_chains.read_chain_file(path)
    if sorted(chains) != list(range(CHAINS)):
        sys.exit(f"{path}: chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    return chains


def cell_models(platform, work, masters, cells):
    """Models of the used standard cells, from the kit's Liberty."""
    files = []
    for vt in scan_chains.LIBERTY_VTS:
        for group in scan_chains.LIBERTY_GROUPS:
            files += sorted(glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_{group}_{vt}VT_TT_*.lib*"))
    if len(files) != len(scan_chains.LIBERTY_VTS) * len(scan_chains.LIBERTY_GROUPS):
        sys.exit(f"found {len(files)} Liberty files under {platform}/lib/NLDM")

    # Yosys leaves the clock gate's state table out, so its own model
    # stands in, and cells without a function (taps) become empty shells.
    script = "".join(f"read_liberty -overwrite -ignore_miss_func {path}; " for path in files)
    script += f"delete ICG*; write_verilog -noattr {work}/cells.v"
    run(["yosys", "-q", "-p", script], f"{work}/cells.log")
    with open(f"{work}/cells.v") as models:
        defined = set(re.findall(r"^module\s+(\S+)\s*\(", models.read(), re.M))
    defined |= {os.path.basename(path)[:-3] for path in OWN_MODELS}

    # Every clock gate master, the leaf copies' among them, takes the
    # own model
    gates = sorted(master for master in masters - defined
                   if master in cells and cells[master].kind == "clock_gate")
    with open(f"{work}/clock_gates.v", "w") as output:
        for master in gates:
            if sorted(cells[master].inputs) != ["CLK", "ENA", "SE"] or list(cells[master].outputs) != ["GCLK"]:
                sys.exit(f"{master} has pins {cells[master].inputs} {list(cells[master].outputs)}")
            output.write(f"module {master} (input CLK, input ENA, input SE, output GCLK);\n"
                         f"  {CLOCK_GATE_MODEL} gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\n"
                         "endmodule\n")

    shells = sorted(master for master in masters - defined if master.startswith("TAPCELL"))
    with open(f"{work}/shells.v", "w") as output:
        for master in shells:
            output.write(f"module {master};\nendmodule\n")
    missing = masters - defined - set(gates) - set(shells)
    if missing:
        sys.exit(f"no model for {', '.join(sorted(missing))}")
    return [f"{work}/cells.v", f"{work}/clock_gates.v", f"{work}/shells.v"] + \
        [os.path.join(ROOT, path) for path in OWN_MODELS]


def port_wrapper(netlist, work):
    """A wrapper with the RTL's bus ports around the netlist, whose
    ports are buses or, from the stages before names, escaped bits."""
    buses = collections.OrderedDict()
    for direction, name, bits in netlist.declarations:
        bit = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if bits is not None:
            buses[name] = [direction, max(bits), "bus"]
        elif bit:
            entry = buses.setdefault(bit.group(1), [direction, -1, "bits"])
            entry[1] = max(entry[1], int(bit.group(2)))
        else:
            buses[name] = [direction, -1, "scalar"]
    lines = [f"module {DESIGN}_ports ("]
    lines.append(",\n".join(
        f"  {direction} logic {f'[{top}:0] ' if kind != 'scalar' else ''}{name}"
        for name, (direction, top, kind) in buses.items()))
    lines.append(");")
    connections = []
    for name, (direction, top, kind) in buses.items():
        if kind == "bits":
            connections += [f"    .\\{name}[{i}] ({name}[{i}])" for i in range(top + 1)]
        else:
            connections.append(f"    .{name}({name})")
    lines.append(f"  {netlist.name} netlist (\n" + ",\n".join(connections) + "\n  );")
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


def check_chain_file(chains, traced, report):
    """The chain file must give each traced chain as the netlist holds it."""
    differences = []
    for chain, flops in traced.items():
        listed = chains[chain]
        if flops != listed:
            position = next((index for index, (one, other) in enumerate(zip(flops, listed)) if one != other),
                            min(len(flops), len(listed)))
            differences.append(f"chain {chain}: {len(listed)} rows against {len(flops)} traced flops, "
                               f"first difference at position {position}")
    report.result("chain_file", not differences,
                  f"{len(traced) - len(differences)} of {len(traced)} traced chains as the chain file lists them")
    for difference in differences:
        report.note(difference)


def main():
    build = os.environ.get("BUILD_DIR", "build")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default=f"{build}/final/{DESIGN}.v")
    parser.add_argument("--chains", default=f"{build}/final/scan_chains.txt")
    parser.add_argument("--intended", default=f"{build}/stitch/scan_chains.txt")
    parser.add_argument("--flops", default=f"{build}/stitch/scan_flops.txt")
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

    # Chains as the netlist holds them, against the stitch stage's
    # chains and the chain file
    netlist = scan_chains.Netlist(text=netlist_text)
    del netlist_text
    masters = {master for master, _ in netlist.instances.values()}
    cells = scan_chains.read_liberty(platform)
    report = scan_chains.Report()
    traced = scan_chains.check_chains(netlist, cells, scan_chains.read_chain_file(arguments.intended),
                                      scan_chains.read_flop_list(arguments.flops), report)
    check_chain_file(chains, traced, report)
    print(f"scan trace: {len(report.failures)} rules failed")
    traced_time = time.time()

    # Chain table: length and output parity, read by the testbench
    with open(f"{work}/chains.hex", "w") as output:
        for chain in range(CHAINS):
            output.write(f"{len(chains[chain]):08x}\n{chains[chain][-1][1]:08x}\n")

    sources = cell_models(platform, work, masters, cells)
    sources.append(port_wrapper(netlist, work))
    sources += [f"{work}/{DESIGN}.v", os.path.join(ROOT, "tests/scan/anemone_pmi_scan_tb.sv")]
    del netlist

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
    print(f"trace {traced_time - started:.0f} s, build {built - traced_time:.0f} s, "
          f"simulation {finished - built:.0f} s")
    verdict = re.search(r"^scan shift: (\d+) passed, (\d+) failed$", text, re.M)
    if report.failures or not verdict or int(verdict.group(1)) != CHAINS:
        sys.exit(1)


if __name__ == "__main__":
    main()
