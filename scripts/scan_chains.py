#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_chains.py -- scan chains traced through a gate netlist
# ----------------------------------------------------------------------
"""Trace every scan chain of a gate netlist and write its chain file.

Each chain is followed from its scan input through buffers, inverters
and scan flip-flops to its scan output, and held to the chains and
flip-flops that the stitch stage listed.
"""

import argparse
import collections
import glob
import gzip
import os
import re
import sys

DESIGN = "anemone_pmi"
SCAN_ENABLE = "scan_en"
SCAN_INPUT_PIN = "SI"
SCAN_ENABLE_PIN = "SE"
HEADER = "# chain position instance parity (1: QN is the scan input inverted)"

# Liberty groups that hold every standard cell the flow can use
LIBERTY_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
LIBERTY_VTS = ("L", "R", "SL")


# ----------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------
LIBERTY_KEY = re.compile(
    r'^\s*(?:(cell|pin|pg_pin|ff|latch|statetable)\s*\(([^)]*)\)'
    r'|(direction|function|next_state|clock_gate_test_pin)\s*:\s*"?([^";]*?)"?\s*;)', re.M)

BOOLEAN_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()])")


def evaluate(function, values):
    """Value of a Liberty function for pin values (0 or 1)."""
    tokens = BOOLEAN_TOKEN.findall(function)
    if "".join(tokens) != re.sub(r"\s", "", function):
        raise ValueError(f"cannot read function '{function}'")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        value = both()
        while peek() in ("+", "|", "^"):
            operator = take()
            right = both()
            value = value ^ right if operator == "^" else value | right
        return value

    # Juxtaposition is an AND as well
    def both():
        value = single()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value &= single()
        return value

    def single():
        token = take()
        if token == "!":
            value = 1 - single()
        elif token == "(":
            value = either()
            if take() != ")":
                raise ValueError(f"unbalanced function '{function}'")
        elif token in ("0", "1"):
            value = int(token)
        else:
            value = values[token]
        while peek() == "'":
            take()
            value = 1 - value
        return value

    value = either()
    if peek() is not None:
        raise ValueError(f"cannot read function '{function}'")
    return value


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.state = None
        self.next_state = None
        self.sequential = False
        self.test_pin = None
        self.kind = "logic"
        self.input = None
        self.output = None
        self.inverts = 0

    def classify(self):
        if self.test_pin:
            self.kind = "clock_gate"
        elif self.state and SCAN_INPUT_PIN in self.inputs and SCAN_ENABLE_PIN in self.inputs:
            self.classify_scan_flop()
        elif not self.sequential and len(self.inputs) == 1 and len(self.outputs) == 1:
            (self.input,) = self.inputs
            ((self.output, function),) = self.outputs.items()
            if function:
                values = [evaluate(function, {self.input: bit}) for bit in (0, 1)]
                if values == [0, 1]:
                    self.kind = "buffer"
                elif values == [1, 0]:
                    self.kind = "inverter"
                    self.inverts = 1

    # In shift mode the output must follow SI alone, whatever D holds
    def classify_scan_flop(self):
        if len(self.outputs) != 1:
            return
        ((self.output, function),) = self.outputs.items()
        stored, complement = self.state
        seen = set()
        for data in (0, 1):
            values = []
            for scan_input in (0, 1):
                pins = {pin: 0 for pin in self.inputs}
                pins.update({SCAN_ENABLE_PIN: 1, SCAN_INPUT_PIN: scan_input, "D": data})
                state = evaluate(self.next_state, pins)
                values.append(evaluate(function, {stored: state, complement: 1 - state}))
            seen.add(tuple(values))
        if seen == {(0, 1)} or seen == {(1, 0)}:
            self.kind = "scan_flop"
            self.input = SCAN_INPUT_PIN
            self.inverts = 1 if seen == {(1, 0)} else 0


def used_vts(masters):
    """Threshold flavours of the kit's cells among the masters."""
    suffixes = {master.rsplit("_", 1)[1] for master in masters if "_ASAP7_75t_" in master}
    return [vt for vt in LIBERTY_VTS if vt in suffixes]


def read_liberty(platform, vts=LIBERTY_VTS, corner="TT"):
    """Master name -> Cell, from the kit's Liberty at one corner."""
    files = []
    for vt in vts:
        for group in LIBERTY_GROUPS:
            files += sorted(glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_{group}_{vt}VT_{corner}_*.lib*"))
    if len(files) != len(vts) * len(LIBERTY_GROUPS):
        raise SystemExit(f"found {len(files)} Liberty files under {platform}/lib/NLDM")

    cells = {}
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as library:
            text = library.read()
        cell = None
        pin = None
        for match in LIBERTY_KEY.finditer(text):
            group, name, key, value = match.groups()
            name = name.strip().strip('"') if name else name
            if group == "cell":
                cell = cells[name] = Cell(name)
                pin = None
            elif cell is None:
                continue
            elif group == "pin":
                pin = name
            elif group == "pg_pin":
                pin = None
            elif group == "ff":
                cell.state = [part.strip() for part in name.split(",")]
                cell.sequential = True
                pin = None
            elif group in ("latch", "statetable"):
                cell.sequential = True
                pin = None
            elif key == "next_state":
                cell.next_state = value
            elif pin is None:
                continue
            elif key == "direction" and value == "input":
                cell.inputs.append(pin)
            elif key == "direction" and value == "output":
                cell.outputs.setdefault(pin, None)
            elif key == "function" and pin in cell.outputs:
                cell.outputs[pin] = value
            elif key == "clock_gate_test_pin" and value == "true":
                cell.test_pin = pin
    for cell in cells.values():
        cell.classify()
    return cells


# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------
# Escaped names lose their backslash, so a scalar port written as
# \scan_in[3] and bit 3 of a bus port scan_in read alike.
NETLIST_TOKEN = re.compile(
    r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(\S)")
CONSTANT = "constant"


class Netlist:
    def __init__(self, path=None, text=None):
        if text is None:
            with open(path) as netlist:
                text = netlist.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"(?m)^\s*//.*$", " ", text)
        self.tokens = []
        for escaped, name, number, symbol in NETLIST_TOKEN.findall(text):
            if escaped:
                self.tokens.append(("name", escaped))
            elif name:
                self.tokens.append(("name", name))
            elif number:
                self.tokens.append(("number", number))
            else:
                self.tokens.append(("symbol", symbol))
        self.position = 0
        self.name = None
        self.ports = collections.OrderedDict()
        self.declarations = []
        self.aliases = {}
        self.instances = {}
        self.parse()
        del self.tokens
        self.connect()

    def peek(self):
        return self.tokens[self.position][1] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise SystemExit("netlist ends early")
        kind, value = self.tokens[self.position]
        self.position += 1
        if expected is not None and value != expected:
            raise SystemExit(f"netlist: '{expected}' expected, '{value}' found")
        return value

    def skip_statement(self):
        while self.take() != ";":
            pass

    def parse(self):
        while self.peek() != "module":
            self.take()
        self.take("module")
        self.name = self.take()
        self.skip_statement()
        while self.peek() != "endmodule":
            word = self.peek()
            if word in ("input", "output", "inout"):
                self.declaration()
            elif word in ("wire", "supply0", "supply1", "tri"):
                self.skip_statement()
            elif word == "assign":
                self.take()
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                if len(left) == len(right):
                    for one, other in zip(left, right):
                        if one != CONSTANT and other != CONSTANT:
                            self.alias(one, other)
            else:
                self.instance()

    def bit_range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        step = 1 if high >= low else -1
        return list(range(high, low - step, -step))

    def declaration(self):
        direction = self.take()
        bits = self.bit_range() if self.peek() == "[" else None
        while True:
            name = self.take()
            self.declarations.append((direction, name, bits))
            for bit in ([f"{name}[{index}]" for index in bits] if bits is not None else [name]):
                self.ports[bit] = direction
            if self.take() == ";":
                break

    # Bits of an expression, most significant first
    def expression(self):
        if self.peek() == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression()
                if self.take() == "}":
                    return bits
        kind, value = self.tokens[self.position]
        self.position += 1
        if kind == "number":
            return [CONSTANT]
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            if self.peek() == ":":
                self.take()
                low = int(self.take())
                self.take("]")
                step = 1 if high >= low else -1
                return [f"{value}[{index}]" for index in range(high, low - step, -step)]
            self.take("]")
            return [f"{value}[{high}]"]
        return [value]

    def instance(self):
        master = self.take()
        if self.peek() == "#":
            self.take()
            depth = 0
            while True:
                token = self.take()
                depth += {"(": 1, ")": -1}.get(token, 0)
                if depth == 0:
                    break
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = self.expression() if self.peek() != ")" else []
            self.take(")")
            pins[pin] = bits[0] if len(bits) == 1 else (None if not bits else tuple(bits))
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        if name in self.instances:
            raise SystemExit(f"netlist: instance {name} twice")
        self.instances[name] = (master, pins)

    def alias(self, one, other):
        one = self.net(one)
        other = self.net(other)
        if one != other:
            self.aliases[max(one, other)] = min(one, other)

    def net(self, name):
        while name in self.aliases:
            name = self.aliases[name]
        return name

    # Loads of each net, by instance and pin
    def connect(self):
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if isinstance(net, str) and net != CONSTANT:
                    net = self.net(net)
                    pins[pin] = net
                    self.loads[net].append((name, pin))

    def pin_net(self, instance, pin):
        net = self.instances[instance][1].get(pin)
        return net if isinstance(net, str) and net != CONSTANT else None


# ----------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------
def read_chain_file(path):
    """Chain number -> list of (instance, parity) in position order."""
    chains = collections.defaultdict(list)
    with open(path) as rows:
        for line in rows:
            if not line.strip() or line.startswith("#"):
                continue
            chain, position, name, parity = line.split()
            if int(position) != len(chains[int(chain)]):
                raise SystemExit(f"{path}: chain {chain} position {position} out of order")
            chains[int(chain)].append((name, int(parity)))
    return dict(chains)


def read_flop_list(path):
    with open(path) as rows:
        return [line.split()[0] for line in rows if line.strip() and not line.startswith("#")]


def write_chain_file(path, chains):
    with open(path, "w") as output:
        output.write(HEADER + "\n")
        for chain in sorted(chains):
            for position, (name, parity) in enumerate(chains[chain]):
                output.write(f"{chain} {position} {name} {parity}\n")


def scan_loads(netlist, cells, net, parity, ports):
    """Scan inputs and scan outputs that a net reaches through buffers
    and inverters, each with its inversion from the net."""
    found = []
    stack = [(net, parity)]
    visited = {net}
    while stack:
        net, parity = stack.pop()
        if net in ports:
            found.append(("port", net, parity))
        for name, pin in netlist.loads.get(net, ()):
            cell = cells.get(netlist.instances[name][0])
            if cell is None or pin != cell.input:
                continue
            if cell.kind == "scan_flop":
                found.append(("flop", name, parity))
            elif cell.kind in ("buffer", "inverter"):
                output = netlist.pin_net(name, cell.output)
                if output is not None and output not in visited:
                    visited.add(output)
                    stack.append((output, parity ^ cell.inverts))
    return found


def trace_chain(netlist, cells, chain, scan_outputs):
    """Flops of one chain with their parities, or an error."""
    net = netlist.net(f"scan_in[{chain}]")
    if netlist.ports.get(f"scan_in[{chain}]") != "input":
        return None, f"no input port scan_in[{chain}]"
    flops = []
    parity = 0
    seen = set()
    while True:
        loads = scan_loads(netlist, cells, net, parity, scan_outputs)
        where = f"after {flops[-1][0]} (position {len(flops) - 1})" if flops else f"at scan_in[{chain}]"
        if len(loads) != 1:
            shown = ", ".join(name for _, name, _ in loads[:3])
            return flops, f"{where}: {len(loads)} scan loads on net {net}" + (f" ({shown})" if shown else "")
        kind, name, parity = loads[0]
        if kind == "port":
            if name != f"scan_out[{chain}]":
                return flops, f"{where}: reaches {name}"
            if flops and parity != flops[-1][1]:
                return flops, f"scan_out[{chain}] inverts the last flop's output, which the chain file cannot state"
            return flops, None
        if name in seen:
            return flops, f"{where}: meets {name} again"
        seen.add(name)
        cell = cells[netlist.instances[name][0]]
        parity ^= cell.inverts
        flops.append((name, parity))
        net = netlist.pin_net(name, cell.output)
        if net is None:
            return flops, f"{name} has no net on {cell.output}"


def enable_pins(netlist, cells):
    """Pins that scan_en reaches through buffers and inverters, with
    their inversion."""
    reached = {}
    start = netlist.net(SCAN_ENABLE)
    stack = [(start, 0)]
    visited = {start}
    while stack:
        net, parity = stack.pop()
        for name, pin in netlist.loads.get(net, ()):
            reached[(name, pin)] = parity
            cell = cells.get(netlist.instances[name][0])
            if cell is not None and cell.kind in ("buffer", "inverter") and pin == cell.input:
                output = netlist.pin_net(name, cell.output)
                if output is not None and output not in visited:
                    visited.add(output)
                    stack.append((output, parity ^ cell.inverts))
    return reached


def first_items(items, count=5):
    shown = ", ".join(str(item) for item in items[:count])
    return shown + (", ..." if len(items) > count else "")


class Report:
    def __init__(self, output=sys.stdout):
        self.failures = []
        self.output = output

    def result(self, rule, passed, detail):
        self.output.write(f"{'PASS' if passed else 'FAIL'} {rule:<12} {detail}\n")
        if not passed:
            self.failures.append(rule)

    def note(self, text):
        self.output.write(f"     {text}\n")


def check_chains(netlist, cells, intended, flop_list, report):
    """Trace every chain and hold it to the intended chains and flop
    list. Returns chain -> flops of the chains that were traced."""
    count = len(intended)
    if sorted(intended) != list(range(count)):
        raise SystemExit(f"intended chains {sorted(intended)}, expected 0 to {count - 1}")
    scan_outputs = {netlist.net(f"scan_out[{chain}]") for chain in range(count)}

    # Trace
    traced = {}
    errors = []
    for chain in range(count):
        flops, error = trace_chain(netlist, cells, chain, scan_outputs)
        if error is None:
            traced[chain] = flops
        else:
            errors.append(f"chain {chain}: {error}")
    flop_count = sum(len(flops) for flops in traced.values())
    report.result("trace", not errors,
                  f"{len(traced)} of {count} chains from scan_in to scan_out, {flop_count} flops")
    for error in errors:
        report.note(error)
    skipped = f" (untraced chains {' '.join(str(chain) for chain in range(count) if chain not in traced)} left out)" \
        if len(traced) < count else ""

    # Members and order
    differences = []
    for chain, flops in traced.items():
        names = [name for name, _ in flops]
        wanted = [name for name, _ in intended[chain]]
        if names == wanted:
            continue
        traced_names = set(names)
        wanted_names = set(wanted)
        missing = [name for name in wanted if name not in traced_names]
        extra = [name for name in names if name not in wanted_names]
        if missing or extra:
            differences.append(f"chain {chain}: {len(names)} flops against {len(wanted)}, "
                               f"missing {first_items(missing, 3) or 'none'}, not intended {first_items(extra, 3) or 'none'}")
        else:
            position = next(index for index, (one, other) in enumerate(zip(names, wanted)) if one != other)
            moved = sum(one != other for one, other in zip(names, wanted))
            differences.append(f"chain {chain}: {moved} positions out of order, first {position} "
                               f"({names[position]} where {wanted[position]} was intended)")
    report.result("order", not differences,
                  f"{len(traced) - len(differences)} of {len(traced)} traced chains hold the stitch stage's flops in its order")
    for difference in differences:
        report.note(difference)

    # Every listed flop in a traced chain, and no other scan flop
    untraced_flops = {name for chain in range(count) if chain not in traced for name, _ in intended[chain]}
    in_chains = collections.Counter(name for flops in traced.values() for name, _ in flops)
    listed = set(flop_list)
    scan_flops = {name for name, (master, _) in netlist.instances.items()
                  if cells.get(master) is not None and cells[master].kind == "scan_flop"}
    missing = sorted(name for name in listed - untraced_flops if in_chains[name] == 0)
    absent = sorted(name for name in listed if name not in netlist.instances)
    unlisted = sorted(scan_flops - listed)
    twice = sorted(name for name, number in in_chains.items() if number > 1)
    report.result("every_flop", not (missing or unlisted or twice or absent),
                  f"{len(listed)} listed flops, {len(scan_flops)} scan flops in the netlist, "
                  f"{len(in_chains)} in traced chains{skipped}")
    if absent:
        report.note(f"{len(absent)} listed flops not in the netlist: {first_items(absent)}")
    if missing:
        report.note(f"{len(missing)} listed flops in no chain: {first_items(missing)}")
    if unlisted:
        report.note(f"{len(unlisted)} scan flops not listed: {first_items(unlisted)}")
    if twice:
        report.note(f"{len(twice)} flops twice: {first_items(twice)}")

    # Parity as stitched: a logic change on the path would alter it
    wrong = []
    for chain, flops in traced.items():
        wanted = dict(intended[chain])
        for position, (name, parity) in enumerate(flops):
            if name in wanted and wanted[name] != parity:
                wrong.append(f"chain {chain} position {position} {name}")
    report.result("parity", not wrong,
                  f"{len(wrong)} flops of traced chains with another inversion than the stitch stage's")
    if wrong:
        report.note(first_items(wrong))

    # Test enable of every scan flop and clock gate
    reached = enable_pins(netlist, cells)
    lost = []
    flops_enabled = 0
    gates_enabled = 0
    gates = 0
    for name, (master, pins) in netlist.instances.items():
        cell = cells.get(master)
        if cell is None or cell.kind not in ("scan_flop", "clock_gate"):
            continue
        pin = SCAN_ENABLE_PIN if cell.kind == "scan_flop" else cell.test_pin
        gates += cell.kind == "clock_gate"
        if reached.get((name, pin)) == 0:
            flops_enabled += cell.kind == "scan_flop"
            gates_enabled += cell.kind == "clock_gate"
        else:
            net = pins.get(pin)
            if reached.get((name, pin)) == 1:
                lost.append(f"{name}/{pin} on {SCAN_ENABLE} inverted")
            elif net == CONSTANT:
                lost.append(f"{name}/{pin} tied to a constant")
            else:
                lost.append(f"{name}/{pin} on {net if isinstance(net, str) else 'no net'}")
    report.result("test_enable", not lost,
                  f"{SCAN_ENABLE} reaches {flops_enabled} of {len(scan_flops)} flop and {gates_enabled} of {gates} "
                  f"clock gate test pins uninverted")
    if lost:
        report.note(f"{len(lost)} test pins off {SCAN_ENABLE}: {first_items(lost)}")
    return traced


def main():
    build = os.environ.get("BUILD_DIR", "build")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default=f"{build}/final/{DESIGN}.v")
    parser.add_argument("--intended", default=f"{build}/stitch/scan_chains.txt")
    parser.add_argument("--flops", default=f"{build}/stitch/scan_flops.txt")
    parser.add_argument("--out", help="chain file to write when every rule passes")
    arguments = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
    netlist = Netlist(arguments.netlist)
    cells = read_liberty(platform, used_vts({master for master, _ in netlist.instances.values()}))
    report = Report()
    traced = check_chains(netlist, cells, read_chain_file(arguments.intended),
                          read_flop_list(arguments.flops), report)
    print(f"scan trace: {len(report.failures)} rules failed")
    if report.failures:
        sys.exit(1)
    if arguments.out:
        write_chain_file(arguments.out + ".new", traced)
        os.replace(arguments.out + ".new", arguments.out)


if __name__ == "__main__":
    main()
