# ------------------------------------------------------------------
# abstract_views.py -- max and min Liberty views of the block model
# ------------------------------------------------------------------
# write_timing_model gives each output a single arc, from its latest
# path, which read up to 43 ps later than the earliest path at SS on
# r19. The max view is the model as written. The min view moves each
# output table by the flat earliest minus the flat latest figure of
# that output and edge, so that hold at the top sees the earliest
# clock-to-output.
import argparse
import re
import sys


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


def earliest_outputs(text, figures):
    moved = 0
    for (port, kind, edge), latest in sorted(figures.items()):
        if kind != "output_max" or (port, "output_min", edge) not in figures:
            continue
        shift = figures[(port, "output_min", edge)] - latest
        start = text.index(f'pin("{port}")')
        end = group_end(text, start)
        body = text[start:end]
        table = body.index(f"cell_{edge}(")
        values = re.search(r'values\("([^"]*)"\)', body[table:])
        shifted = ",".join(f"{float(value) + shift:.5f}" for value in values.group(1).split(","))
        body = body[:table + values.start(1)] + shifted + body[table + values.end(1):]
        text = text[:start] + body + text[end:]
        moved += 1
    return text, moved


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True, help="write_timing_model output")
    parser.add_argument("--flat", required=True, help="flat figures of the same corner")
    parser.add_argument("--max", dest="max_view", required=True)
    parser.add_argument("--min", dest="min_view", required=True)
    args = parser.parse_args()

    figures = {}
    for line in open(args.flat):
        if line.startswith("#") or not line.strip():
            continue
        port, kind, edge, clock, figure, estimate = line.split()
        figures[(port, kind, edge)] = float(figure)

    model = open(args.model).read()
    library = re.search(r"library \((\w+)\)", model).group(1)
    open(args.max_view, "w").write(model.replace(f"library ({library})", f"library ({library}_max)", 1))
    text, moved = earliest_outputs(model, figures)
    open(args.min_view, "w").write(text.replace(f"library ({library})", f"library ({library}_min)", 1))
    print(f"{args.min_view}: {moved} output arcs moved to their earliest paths")
    return 0


if __name__ == "__main__":
    sys.exit(main())
