"""Counts the cells of a netlist by threshold voltage.

The specification allows at most 32% SLVT cells; the share is printed, and the script fails above it.
"""
import collections
import re
import sys

SLVT_LIMIT = 0.32


def main():
    counts = collections.Counter()
    with open(sys.argv[1]) as handle:
        for line in handle:
            match = re.match(r"\s*\w+_ASAP7_75t_(L|R|SL)\s", line)
            if match:
                counts[match.group(1)] += 1
    total = sum(counts.values())
    if not total:
        sys.exit("cell_mix: no ASAP7 cells found")
    for tag, name in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT")):
        print(f"{name:5} {counts[tag]:7d} {100.0 * counts[tag] / total:5.1f}%")
    print(f"total {total:7d}")
    if counts["SL"] > SLVT_LIMIT * total:
        sys.exit(f"cell_mix: SLVT is {100.0 * counts['SL'] / total:.1f}% of the cells, over {100 * SLVT_LIMIT:.0f}%")


if __name__ == "__main__":
    main()
