# ------------------------------------------------------------------
# plant_faults.py -- wrong Liberty abstract from a built one
# ------------------------------------------------------------------
import argparse
import re
import sys


def group_end(text, start):
    """Index just past the brace group that opens at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


def shift_table(text, pin, timing_type, table, shift):
    pin_start = text.index(f'pin("{pin}")')
    pin_end = group_end(text, pin_start)
    body = text[pin_start:pin_end]
    for timing in re.finditer(r"timing\(\)", body):
        group = body[timing.start():group_end(body, timing.start())]
        if f"timing_type : {timing_type};" not in group:
            continue
        table_start = group.index(f"{table}(")
        values = re.search(r'values\("([^)]*)"\)', group[table_start:])
        shifted = ",".join(f"{float(value) + shift:.5f}" for value in values.group(1).replace('"', "").split(","))
        start = pin_start + timing.start() + table_start + values.start(1)
        end = pin_start + timing.start() + table_start + values.end(1)
        return text[:start] + shifted + text[end:]
    raise ValueError(f"{pin} has no {timing_type} arc")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--faults", required=True)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.lib).read()
    for line in open(args.faults):
        if line.startswith("#") or not line.strip():
            continue
        pin, timing_type, table, shift = line.split()
        text = shift_table(text, pin, timing_type, table, float(shift))
        print(f"planted {pin} {timing_type} {table} {shift} ps")
    open(args.out, "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
