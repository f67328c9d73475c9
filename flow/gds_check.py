# ------------------------------------------------------------------
# gds_check.py -- streamed GDS against the final DEF
# ------------------------------------------------------------------
import argparse
import collections
import fnmatch
import re
import sys

import klayout.db as db

# Layers that a routed block must draw, as the platform's map numbers them
ROUTED_LAYERS = {
    "M1": (19, 0), "M2": (20, 0), "M3": (30, 0), "M4": (40, 0), "M5": (50, 0), "M6": (60, 0), "M7": (70, 0),
    "V1": (21, 0), "V2": (25, 0), "V3": (35, 0), "V4": (45, 0), "V5": (55, 0), "V6": (65, 0),
}


def def_header(path):
    """Die area in um and component count by master, from the DEF."""
    units = None
    die = None
    masters = collections.Counter()
    with open(path) as file:
        in_components = False
        for line in file:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if die is None:
                match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    die = [int(value) / units for value in match.groups()]
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = re.match(r"\s*- \S+ (\S+)", line)
                if match:
                    masters[match.group(1)] += 1
    return die, masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--black-box", action="append", default=[])
    args = parser.parse_args()

    die, masters = def_header(args.def_file)
    layout = db.Layout()
    layout.read(args.gds)
    failures = []

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        failures.append(f"top cells {tops}, {args.top} expected")
    top = layout.cell(args.top)

    # Outline
    box = top.dbbox()
    outline = [box.left, box.bottom, box.right, box.top]
    if any(abs(a - b) > 0.001 for a, b in zip(outline, die)):
        failures.append(f"outline {outline} um, die area {die} um in the DEF")

    # Every placed component, fill included, with its layout
    placed = collections.Counter()
    for instance in top.each_inst():
        placed[layout.cell(instance.cell_index).name] += 1
    for master, count in sorted(masters.items()):
        if placed[master] != count:
            failures.append(f"{master}: {placed[master]} instances in the GDS, {count} in the DEF")
        cell = layout.cell(master)
        if cell is not None and cell.is_empty() and not any(fnmatch.fnmatch(master, p) for p in args.black_box):
            failures.append(f"{master} has no layout")
    vias = sum(count for name, count in placed.items() if name.startswith("VIA"))

    # Wires and vias on every routed layer
    for name, (number, datatype) in ROUTED_LAYERS.items():
        index = layout.find_layer(number, datatype)
        if index is None or top.begin_shapes_rec(index).at_end():
            failures.append(f"nothing on {name} ({number}/{datatype})")

    fill = sum(count for name, count in masters.items() if name.startswith("FILLER"))
    macros = sum(count for name, count in masters.items() if any(fnmatch.fnmatch(name, p) for p in args.black_box))
    print(f"outline {outline[2] - outline[0]:.3f} x {outline[3] - outline[1]:.3f} um")
    print(f"components {sum(masters.values())} ({fill} fill, {macros} macros without layout), via cells placed {vias}")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"gds check: {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
