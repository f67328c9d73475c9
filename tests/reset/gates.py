#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gates.py -- clock gate latch checks for the reset testbench
# ----------------------------------------------------------------------
"""Write a Verilog include that counts clock gates with an unknown enable."""

import re
import sys

GATE = "ICGx1_ASAP7_75t_R"


def escape(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def main():
    netlist, output = sys.argv[1], sys.argv[2]

    # Instances of each module, as (type, name)
    modules = {}
    current = None
    module_line = re.compile(r"^module\s+\\?(\S+?)\s*\(")
    instance_line = re.compile(r"^\s+\\?(\S+)\s+\\?(\S+)\s+\($")
    with open(netlist) as stream:
        for line in stream:
            match = module_line.match(line)
            if match:
                current = match.group(1)
                modules[current] = []
                continue
            match = instance_line.match(line)
            if match and current is not None:
                modules[current].append((match.group(1), match.group(2)))

    # Walk from the top to every gate cell
    gates = []
    stack = [("anemone_pmi", ["dut"], [])]
    while stack:
        module, path, names = stack.pop()
        for kind, name in modules.get(module, []):
            if kind == GATE:
                gates.append((path + [escape(name)], ".".join(names)))
            elif kind in modules:
                stack.append((kind, path + [escape(name)], names + [name]))
    gates.sort(key=lambda gate: gate[1])

    with open(output, "w") as stream:
        for path, label in gates:
            reference = ".".join(path) + ".enable_latch"
            stream.write(f'if ($isunknown({reference})) begin\n')
            stream.write('  unknown_gates++;\n')
            stream.write(f'  $display("- clock gate {label} has an unknown enable");\n')
            stream.write('end\n')
    print(f"{len(gates)} clock gates")
    return 0 if gates else 1


if __name__ == "__main__":
    sys.exit(main())
