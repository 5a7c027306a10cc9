#!/usr/bin/env python3
import argparse
import collections
import glob
import os
import re
import sys

SKIP_MASTERS = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SKIP_NAMES = re.compile(r"^(port_|strip_tap_|spare_)")
SPARE = re.compile(r"^spare_(\d+)_[a-z0-9]+_\d+$")


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def read_components(def_path, sizes):
    units = 1000.0
    cells = []
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(def_path) as def_file:
        text = def_file.read()
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if match:
        units = float(match.group(1))
    match = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not match:
        sys.exit("FAIL no components in " + def_path)
    for statement in match.group(1).split(";"):
        match = pattern.match(" ".join(statement.split()))
        if not match:
            continue
        name, master, _, x, y, orient = match.groups()
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        cells.append((name.replace("\\", ""), master, int(x) / units + width / 2, int(y) / units + height / 2,
                      width, height))
    return cells


def unit_of(name):
    return re.split(r"[./]", name, maxsplit=1)[0] if re.match(r"^[a-z]", name) and re.search(r"[./]", name) else None


def main():
    parser = argparse.ArgumentParser(description="nearest spare group of each unit of a placed level")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="*", default=None, help="cell LEFs; the kit's by default")
    parser.add_argument("--x-range", nargs=2, type=float, help="only cells between these x (um), the spine")
    parser.add_argument("--reach", type=float, default=25.0, help="distance (um) that every gate should be within")
    parser.add_argument("--title", default="Nearest spare group")
    parser.add_argument("--groups", type=int, default=1, help="spare groups that the level must have")
    args = parser.parse_args()

    lefs = args.lef
    if not lefs:
        kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
        lefs = sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_28_*_1x_220121a.lef")))
        lefs += sorted(glob.glob(os.path.join(kit, "fakeram*.lef")))
    sizes = read_sizes(lefs)
    if not sizes:
        sys.exit("FAIL no cell sizes read")
    cells = read_components(args.def_path, sizes)

    groups = collections.defaultdict(list)
    logic = []
    srams = []
    for name, master, x, y, width, height in cells:
        if master.startswith("fakeram"):
            srams.append((name.split(".")[0], x - width / 2, y - height / 2, x + width / 2, y + height / 2))
            continue
        match = SPARE.match(name)
        if match:
            groups[match.group(1)].append((x, y))
        elif not SKIP_MASTERS.match(master) and not SKIP_NAMES.match(name):
            if args.x_range and not args.x_range[0] <= x <= args.x_range[1]:
                continue
            logic.append((name, x, y))
    if len(groups) < args.groups:
        sys.exit(f"FAIL {len(groups)} spare groups in {args.def_path}, against {args.groups}")
    if not logic:
        sys.exit("FAIL no logic cells in " + args.def_path)
    centres = {g: (sum(p[0] for p in pts) / len(pts), sum(p[1] for p in pts) / len(pts)) for g, pts in groups.items()}

    def nearest(x, y):
        return min(((abs(x - cx) + abs(y - cy), g) for g, (cx, cy) in centres.items()))

    by_unit = collections.defaultdict(list)
    reaches = []
    straight = []
    for name, x, y in logic:
        distance, _ = nearest(x, y)
        reaches.append(distance)
        straight.append(min(((x - cx) ** 2 + (y - cy) ** 2) ** 0.5 for cx, cy in centres.values()))
        unit = unit_of(name)
        if unit:
            by_unit[unit].append((x, y, distance))

    rows = []
    for unit in sorted(by_unit, key=lambda u: sum(p[1] for p in by_unit[u]) / len(by_unit[u])):
        points = by_unit[unit]
        cx = sum(p[0] for p in points) / len(points)
        cy = sum(p[1] for p in points) / len(points)
        distance, group = nearest(cx, cy)
        farthest = max(p[2] for p in points)
        rows.append((unit, len(points), cx, cy, "spare_" + group, distance, farthest))

    # Pin channels: the gap between two SRAMs of one row that face each other across at most 15 um.
    for left in srams:
        for right in srams:
            gap = right[1] - left[3]
            low, high = max(left[2], right[2]), min(left[4], right[4])
            if not 0 < gap <= 15 or high - low < 0.5 * min(left[4] - left[2], right[4] - right[2]):
                continue
            if any(o[1] < right[1] and o[3] > left[3] and o[2] < high and o[4] > low for o in srams):
                continue
            grid = [(left[3] + gap * i / 4, low + (high - low) * j / 20) for i in range(5) for j in range(21)]
            cx, cy = (left[3] + right[1]) / 2, (low + high) / 2
            distance, group = nearest(cx, cy)
            farthest = max(nearest(x, y)[0] for x, y in grid)
            rows.append((f"channel {left[0]} to {right[0]}", "", cx, cy, "spare_" + group, distance, farthest))

    reaches.sort()
    straight.sort()
    within = sum(1 for d in reaches if d <= args.reach)
    within_straight = sum(1 for d in straight if d <= args.reach)
    print(f".. list-table:: {args.title}")
    print("   :header-rows: 1")
    print()
    for header in ("Unit", "Named cells", "Centre x, y (um)", "Nearest group", "Distance from the centre (um)",
                   "Farthest named cell, or point of a channel, from its nearest group (um)"):
        print(("   * - " if header == "Unit" else "     - ") + header)
    for unit, count, cx, cy, group, distance, farthest in rows:
        print(f"   * - ``{unit}``" if not unit.startswith("channel") else f"   * - {unit}")
        print(f"     - {count:,}" if count != "" else "     - channel")
        print(f"     - {cx:.1f}, {cy:.1f}")
        print(f"     - ``{group}``")
        print(f"     - {distance:.1f}")
        print(f"     - {farthest:.1f}")
    print()
    print(f"{len(centres)} groups; {len(reaches):,} logic cells, {100.0 * within / len(reaches):.1f}% within "
          f"{args.reach:g} um of a group (Manhattan, cell centre to group centre), the farthest "
          f"{reaches[-1]:.1f} um, the 99th percentile {reaches[int(0.99 * (len(reaches) - 1))]:.1f} um; in a straight "
          f"line {100.0 * within_straight / len(straight):.1f}% within {args.reach:g} um, the farthest {straight[-1]:.1f} um")


if __name__ == "__main__":
    main()
