import argparse
import sys

from layout import is_fill, kit_lefs, read_def, read_lef_sizes, read_setup, require

TARGET = 0.53
TOLERANCE = 0.005


def utilization(path, settings, sizes):
    layout = read_def(path)
    margin = float(settings["core_margin"])
    x0, y0, x1, y1 = layout.die
    core = (x1 - x0 - 2 * margin) * (y1 - y0 - 2 * margin)
    if core <= 0:
        sys.exit(f"{path}: empty core")
    area = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    for name, (master, _) in layout.components.items():
        if is_fill(master):
            continue
        if master not in sizes:
            sys.exit(f"{path}: no LEF size for {master} ({name})")
        width, height = sizes[master]
        if master.startswith("fakeram"):
            area["macros"] += width * height
        elif master == settings["tap_master"]:
            area["taps"] += width * height
        else:
            area["cells"] += width * height
    return core, area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--setup", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--final")
    args = parser.parse_args()

    settings = read_setup(require(args.setup))
    for key in ("core_margin", "tap_master"):
        if key not in settings:
            sys.exit(f"{args.setup}: no setting {key}")
    sizes = read_lef_sizes([require(path) for path in kit_lefs()])

    missed = False
    for label, path in (("floorplan", args.floorplan), ("final", args.final)):
        if path is None:
            continue
        core, area = utilization(path, settings, sizes)
        share = sum(area.values()) / core
        print(f"{label:9} core {core:9.1f} um2  cells {area['cells']:8.1f}  taps {area['taps']:6.1f}  "
              f"macros {area['macros']:8.1f}  utilization {100 * share:5.2f}%")
        if label == "floorplan" and abs(share - TARGET) > TOLERANCE:
            print(f"FAIL utilization at the floorplan is {100 * share:.2f}%, not {100 * TARGET:.0f}%")
            missed = True
    if missed:
        sys.exit(1)
    print(f"utilization at the floorplan within {100 * TOLERANCE:.1f} points of {100 * TARGET:.0f}%")


if __name__ == "__main__":
    main()
