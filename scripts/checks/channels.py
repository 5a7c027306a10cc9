import argparse
import sys

from layout import read_def, read_lef_sizes, require

LIMIT = 10.0
SLICE = "mcl_slice"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", required=True)
    args = parser.parse_args()

    width, height = read_lef_sizes([require(args.lef)]).get(SLICE, (0.0, 0.0))
    if width == 0.0:
        sys.exit(f"{args.lef}: no size for {SLICE}")
    layout = read_def(args.layout)
    boxes = {}
    for name, (master, location) in layout.components.items():
        if master != SLICE:
            continue
        if location is None:
            sys.exit(f"{args.layout}: {name} is not placed")
        x, y, orientation = location
        if orientation in ("E", "W", "FE", "FW"):
            sys.exit(f"{args.layout}: {name} is turned ({orientation})")
        boxes[name] = (x, y, x + width, y + height)
    if len(boxes) != 8:
        sys.exit(f"{args.layout}: {len(boxes)} slices placed, not 8")

    # Columns by their west edge, then the gaps between neighbours up each column
    columns = {}
    for name, box in boxes.items():
        columns.setdefault(round(box[0], 3), []).append((box[1], box[3], name))
    missed = False
    print(f"{'channel':22} {'width (um)':>10}")
    for column in sorted(columns):
        stack = sorted(columns[column])
        for (_, top, lower), (bottom, _, upper) in zip(stack, stack[1:]):
            gap = bottom - top
            note = ""
            if gap < 0:
                note = "  overlap"
                missed = True
            elif gap > LIMIT:
                note = "  over the limit"
                missed = True
            print(f"{lower + ' to ' + upper:22} {gap:10.3f}{note}")

    # The spine holds logic, so it is reported but is no plain channel
    edges = sorted(columns)
    if len(edges) != 2:
        sys.exit(f"{args.layout}: slices stand in {len(edges)} columns, not 2")
    west = max(box[2] for box in boxes.values() if round(box[0], 3) == edges[0])
    print(f"{'spine':22} {edges[1] - west:10.3f}")
    if missed:
        print(f"FAIL a channel between slices is outside 0 to {LIMIT:.0f} um")
        sys.exit(1)
    print(f"every channel between slices is at most {LIMIT:.0f} um")


if __name__ == "__main__":
    main()
