# ------------------------------------------------------------------
# route_map.py -- picture of the routed wires over the die
# ------------------------------------------------------------------
# Wire length of the signal and clock nets in bins of one micron, read
# from the NETS section of a routed DEF: M1 to M3 in red, M4 and M5 in
# green, M6 and M7 in blue, each channel brighter as its wire fills the
# bin. The SRAMs are drawn as white outlines, sized from their LEF in
# the platform's folder.
#
#   python3 flow/route_map.py DEF PNG
import os
import re
import sys

from drc_map import BIN_UM, SCALE, die_area, write_png

CHANNEL = {"M1": 0, "M2": 0, "M3": 0, "M4": 1, "M5": 1, "M6": 2, "M7": 2}
# Wire length in a bin that gives the full colour, about three times
# each group's mean over the core of r19
FULL_UM = {0: 40.0, 1: 20.0, 2: 8.0}


def units_of(def_path):
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                return int(line.split()[3])
    raise SystemExit(f"no UNITS in {def_path}")


def macros(def_path, units):
    """Boxes of the SRAMs, from their placement and their LEF size."""
    placed = re.compile(r"^\s*- (\S+) (fakeram\S+) .*(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
    boxes = []
    with open(def_path) as handle:
        for line in handle:
            match = placed.match(line)
            if match:
                boxes.append((match.group(2), int(match.group(3)) / units, int(match.group(4)) / units,
                              match.group(5)))
            if line.startswith("END COMPONENTS"):
                break
    if not boxes:
        raise SystemExit(f"no SRAM placement read from {def_path}")
    return boxes


def macro_size(master):
    """SIZE of a macro in its LEF in the platform's lef folder."""
    path = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef", master + ".lef")
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
            if match:
                return float(match.group(1)), float(match.group(2))
    raise SystemExit(f"no SIZE in {path}")


def segments(def_path, units):
    """(channel, x0, y0, x1, y1) in microns for each routed wire."""
    point = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")
    in_nets = False
    with open(def_path) as handle:
        for line in handle:
            if not in_nets:
                in_nets = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                return
            words = line.split()
            if not words:
                continue
            if words[0] in ("+", "NEW") and len(words) > 2 and words[1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                layer = words[2]
            elif words[0] == "NEW" and len(words) > 1:
                layer = words[1]
            else:
                continue
            if layer not in CHANNEL or " RECT " in line or " VIRTUAL " in line:
                continue
            points = point.findall(line)
            x = y = None
            for px, py in points:
                nx = x if px == "*" else int(px) / units
                ny = y if py == "*" else int(py) / units
                if x is not None and (nx, ny) != (x, y):
                    yield CHANNEL[layer], x, y, nx, ny
                x, y = nx, ny
    raise SystemExit(f"no END NETS in {def_path}")


def main(def_path, png_path):
    units = units_of(def_path)
    x0, y0, x1, y1 = die_area(def_path)
    columns = int((x1 - x0) / BIN_UM) + 1
    lines = int((y1 - y0) / BIN_UM) + 1
    length = [[[0.0] * columns for _ in range(lines)] for _ in range(3)]
    total = [0.0, 0.0, 0.0]
    for channel, ax, ay, bx, by in segments(def_path, units):
        # Split the segment at the bin edges along its axis
        if ay == by:
            row = min(lines - 1, max(0, int((ay - y0) / BIN_UM)))
            low, high = sorted((ax, bx))
            position = low
            while position < high:
                column = min(columns - 1, max(0, int((position - x0) / BIN_UM)))
                edge = min(high, x0 + (column + 1) * BIN_UM)
                if edge <= position:
                    edge = high
                length[channel][row][column] += edge - position
                position = edge
            total[channel] += high - low
        else:
            column = min(columns - 1, max(0, int((ax - x0) / BIN_UM)))
            low, high = sorted((ay, by))
            position = low
            while position < high:
                row = min(lines - 1, max(0, int((position - y0) / BIN_UM)))
                edge = min(high, y0 + (row + 1) * BIN_UM)
                if edge <= position:
                    edge = high
                length[channel][row][column] += edge - position
                position = edge
            total[channel] += high - low
    if sum(total) == 0:
        raise SystemExit(f"no routed wire read from {def_path}")

    outline = [[False] * columns for _ in range(lines)]
    for master, mx, my, orient in macros(def_path, units):
        width, height = macro_size(master)
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        column0 = max(0, int((mx - x0) / BIN_UM))
        row0 = max(0, int((my - y0) / BIN_UM))
        column1 = min(columns - 1, int((mx + width - x0) / BIN_UM))
        row1 = min(lines - 1, int((my + height - y0) / BIN_UM))
        for column in range(column0, column1 + 1):
            outline[row0][column] = outline[row1][column] = True
        for row in range(row0, row1 + 1):
            outline[row][column0] = outline[row][column1] = True

    rows = []
    for row in reversed(range(lines)):
        pixels = []
        for column in range(columns):
            if outline[row][column]:
                pixel = (255, 255, 255)
            else:
                pixel = tuple(min(255, int(255 * (length[channel][row][column] / FULL_UM[channel]) ** 1.0))
                              for channel in range(3))
            pixels.extend(pixel * SCALE)
        for _ in range(SCALE):
            rows.append(pixels)
    write_png(png_path, columns * SCALE, lines * SCALE, rows)
    print("wire " + ", ".join(f"{name} {value / 1e6:.3f} m" for name, value in
                              zip(("M1-M3", "M4-M5", "M6-M7"), total)) + f" in {columns} x {lines} bins")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
