# ------------------------------------------------------------------
# stream_gds.py -- final DEF to GDS with the cell layouts
# ------------------------------------------------------------------
import argparse
import fnmatch
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology of the platform")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--black-box", action="append", default=[],
                        help="pattern of a macro that has no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The platform's layer map and reader options, with the LEF files
    # given in full, since the technology names them from its own folder
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no cell {args.top} in {args.def_file}")

    # Cells are emptied and refilled from the libraries; the vias the
    # DEF reader made stay
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)

    errors = 0
    for cell in result.each_cell():
        if cell.name == args.top:
            continue
        if cell.is_empty():
            if any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.black_box):
                print(f"black box without layout: {cell.name}")
            else:
                print(f"error: no layout for {cell.name}")
                errors += 1
        elif cell.parent_cells() == 0:
            print(f"error: orphan cell {cell.name}")
            errors += 1
    result.write(args.out)
    print(f"wrote {args.out} with {result.cells()} cells")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
