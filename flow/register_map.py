# ------------------------------------------------------------------
# register_map.py -- register map from the interface, checked on RTL
# ------------------------------------------------------------------
import argparse
import re
import sys


def document_registers(path):
    """Rows of the register table in the section titled Registers."""
    lines = open(path).read().splitlines()
    start = next(i for i, line in enumerate(lines) if re.match(r"^\d+ Registers$", line))
    rules = [i for i in range(start, len(lines)) if re.match(r"^\s*=+(\s+=+)+\s*$", lines[i])]
    header, body, end = rules[0], rules[1], rules[2]
    columns = [match.span() for match in re.finditer(r"=+", lines[header])]

    rows = []
    for line in lines[body + 1:end]:
        cells = [line[a:b if index < len(columns) - 1 else None].strip()
                 for index, (a, b) in enumerate(columns)]
        if cells[0]:
            rows.append(cells)
        else:
            rows[-1][4] += " " + cells[4]

    registers = []
    for address, name, access, reset, fields in rows:
        match = re.match(r"0x([0-9A-Fa-f]+)(\+r)?$", address)
        if match.group(2):
            base = re.match(r"(\w+?)(\d+) to (\d+)", name)
            for index in range(int(base.group(2)), int(base.group(3)) + 1):
                registers.append(dict(address=int(match.group(1), 16) + index, name=f"{base.group(1)}{index}",
                                      access=access, reset=int(reset, 16), fields=fields))
        else:
            registers.append(dict(address=int(match.group(1), 16), name=name, access=access,
                                  reset=int(reset, 16), fields=fields))
    return registers


def document_bits(fields, width=32):
    """Bits that the field text names, every bit when it names none."""
    bits = set()
    for high, low in re.findall(r"bits (\d+):(\d+)", fields):
        bits |= set(range(int(low), int(high) + 1))
    for bit in re.findall(r"bit (\d+)\b", fields):
        bits.add(int(bit))
    return bits or set(range(width))


def literal(text):
    match = re.fullmatch(r"(\d+)'([dhb])([0-9A-Fa-f_]+)", text)
    if not match:
        return None
    base = {"d": 10, "h": 16, "b": 2}[match.group(2)]
    return int(match.group(1)), int(match.group(3).replace("_", ""), base)


class RegisterFile:
    """What the register file's RTL reads, writes and resets."""

    def __init__(self, path):
        self.text = open(path).read()
        self.widths = {}
        for match in re.finditer(r"logic\s*((?:\[\d+:\d+\])*)\s+(\w+)", self.text):
            width = 1
            for high, low in re.findall(r"\[(\d+):(\d+)\]", match.group(1)):
                width *= int(high) - int(low) + 1
            self.widths[match.group(2)] = width
        self.constants = {}
        for match in re.finditer(r"localparam\s+logic\s*\[31:0\]\s*(\w+)\s*=\s*([^;]+);", self.text):
            self.constants[match.group(1)] = literal(match.group(2).strip())[1]
        self.resets = {}
        for block in re.findall(r"if \(rst\) begin(.*?)end else", self.text, re.S):
            for name, value in re.findall(r"(\w+)\s*<=\s*([^;]+);", block):
                self.resets[name] = value.strip()

    def reads(self):
        case = re.search(r"case \(hold_address\)(.*?)endcase", self.text, re.S).group(1)
        return {int(address, 16): expression.strip()
                for address, expression in re.findall(r"8'h([0-9A-Fa-f]+):\s*read_hold <= ([^;]+);", case)}

    def writes(self):
        addresses = {int(a, 16) for a in re.findall(r"write_access & \(hold_address == 8'h([0-9A-Fa-f]+)\)", self.text)}
        for count, offset in re.findall(r"for \(int r = 0; r < (\d+); r\+\+\) begin\s*"
                                        r"if \(write_access & \(hold_address == 8'\((\d+) \+ r\)\)\)", self.text):
            addresses |= {int(offset) + r for r in range(int(count))}
        return addresses

    def signal_reset(self, term):
        """Reset value and width of one term of a read expression."""
        match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", term)
        name, index = match.group(1), match.group(2)
        if name in self.constants:
            return 32, self.constants[name]
        width = self.widths[name]
        reset = self.resets.get(name, "0")
        repeat = re.fullmatch(r"\{(\d+)\{(.+)\}\}", reset)
        if repeat:
            element_width, element = literal(repeat.group(2))
            value = 0
            for _ in range(int(repeat.group(1))):
                value = (value << element_width) | element
            reset = f"{width}'d{value}"
        value = literal(reset)[1] if literal(reset) else 0
        if index is not None:
            parts = int(re.search(rf"\[(\d+):0\]\[\d+:\d+\]\s+{name}\b", self.text).group(1)) + 1
            element_width = width // parts
            value = (value >> (int(index) * element_width)) & ((1 << element_width) - 1)
            width = element_width
        return width, value

    def read_value(self, expression):
        """Width, reset value and the bits that carry state."""
        terms = [t.strip() for t in expression.strip("{}").split(",")]
        width = 0
        value = 0
        state = set()
        for term in reversed(terms):
            constant = literal(term)
            if constant:
                part_width, part_value = constant
            else:
                part_width, part_value = self.signal_reset(term)
                state |= set(range(width, width + part_width))
            value |= part_value << width
            width += part_width
        if len(terms) == 1 and not literal(terms[0]) and terms[0] in self.constants:
            state = set(range(32))
        return width, value, state


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--interface", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    registers = document_registers(args.interface)
    rtl = RegisterFile(args.rtl)
    reads = rtl.reads()
    writes = rtl.writes()
    failures = 0

    def fail(message):
        nonlocal failures
        failures += 1
        print(f"FAIL {message}")

    documented = {register["address"] for register in registers}
    for address in sorted(set(reads) - documented):
        fail(f"0x{address:02X} is read by the RTL but not in the register table")
    for register in registers:
        address, name = register["address"], register["name"]
        if address not in reads:
            fail(f"0x{address:02X} {name} is not read by the RTL")
            continue
        width, reset, state = rtl.read_value(reads[address])
        if width != 32:
            fail(f"0x{address:02X} {name} reads {width} bits in the RTL")
        if reset != register["reset"]:
            fail(f"0x{address:02X} {name} resets to 0x{register['reset']:08X} in the table, 0x{reset:08X} in the RTL")
        bits = document_bits(register["fields"])
        if bits != state:
            fail(f"0x{address:02X} {name} has bits {sorted(bits)} in the table, {sorted(state)} in the RTL")
        writable = register["access"] != "R"
        if writable != (address in writes):
            fail(f"0x{address:02X} {name} is {register['access']} in the table, "
                 f"{'written' if address in writes else 'never written'} in the RTL")
    for address in sorted(writes - documented):
        fail(f"0x{address:02X} is written by the RTL but not in the register table")

    with open(args.out, "w") as out:
        out.write(f"# {'address':<8} {'name':<14} {'access':<7} {'reset':<11} fields\n")
        for register in registers:
            out.write(f"0x{register['address']:02X}       {register['name']:<14} {register['access']:<7} "
                      f"0x{register['reset']:08X}  {register['fields']}\n")

    print(f"register map: {len(registers)} registers, {failures} differences from the RTL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
