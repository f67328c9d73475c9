# ------------------------------------------------------------------
# drc_map.py -- picture of the router's violations over the die
# ------------------------------------------------------------------
import re
import struct
import sys
import zlib

BIN_UM = 1.0
SCALE = 3


def die_area(def_path):
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = re.match(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
            if match:
                x0, y0, x1, y1 = (int(value) / units for value in match.groups())
                return x0, y0, x1, y1
    raise SystemExit(f"no DIEAREA in {def_path}")


def markers(report_path):
    box = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")
    with open(report_path) as handle:
        for line in handle:
            match = box.search(line)
            if match:
                x0, y0, x1, y1 = map(float, match.groups())
                yield (x0 + x1) / 2, (y0 + y1) / 2


def write_png(path, width, height, rows):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


# Black for no marker, then red to yellow to white as markers per bin rise
def colour(count, peak):
    if count == 0:
        return (24, 24, 24)
    level = min(1.0, (count / peak) ** 0.5)
    return (255, int(255 * min(1.0, 2 * level)), int(255 * max(0.0, 2 * level - 1)))


def main(def_path, report_path, png_path):
    x0, y0, x1, y1 = die_area(def_path)
    columns = int((x1 - x0) / BIN_UM) + 1
    lines = int((y1 - y0) / BIN_UM) + 1
    counts = [[0] * columns for _ in range(lines)]
    total = 0
    for x, y in markers(report_path):
        column = min(columns - 1, max(0, int((x - x0) / BIN_UM)))
        line = min(lines - 1, max(0, int((y - y0) / BIN_UM)))
        counts[line][column] += 1
        total += 1
    if total == 0:
        raise SystemExit(f"no markers read from {report_path}")
    peak = max(max(row) for row in counts)

    rows = []
    for line in reversed(range(lines)):
        pixels = []
        for column in range(columns):
            pixels.extend(colour(counts[line][column], peak) * SCALE)
        for _ in range(SCALE):
            rows.append(pixels)
    write_png(png_path, columns * SCALE, lines * SCALE, rows)
    print(f"{total} markers in {columns} x {lines} bins of {BIN_UM} um, at most {peak} in one bin")


if __name__ == "__main__":
    main(*sys.argv[1:4])
