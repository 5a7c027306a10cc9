import argparse
import collections
import re
import sys

from layout import is_fill, require

LIMIT = 0.32
CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(L|R|SL))\s+\S+\s*\(")


def count(path):
    counts = collections.Counter()
    with open(require(path)) as handle:
        for line in handle:
            match = CELL.match(line)
            if match and not is_fill(match.group(1)) and not match.group(1).startswith("TAPCELL"):
                counts[match.group(2)] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="+", metavar="LEVEL=NETLIST")
    args = parser.parse_args()

    missed = False
    print(f"{'level':12} {'LVT':>7} {'RVT':>7} {'SLVT':>7} {'SLVT share':>10}  netlist")
    for entry in args.levels:
        level, _, path = entry.partition("=")
        counts = count(path)
        total = sum(counts.values())
        if total == 0:
            sys.exit(f"{path}: no standard cells")
        share = counts["SL"] / total
        print(f"{level:12} {counts['L']:7d} {counts['R']:7d} {counts['SL']:7d} {100 * share:9.1f}%  {path}")
        if share > LIMIT:
            print(f"FAIL {level}: SLVT is {100 * share:.1f}% of the cells, over {100 * LIMIT:.0f}%")
            missed = True
    if missed:
        sys.exit(1)
    print(f"SLVT within {100 * LIMIT:.0f}% of the cells at every level (taps and fill not counted)")


if __name__ == "__main__":
    main()
