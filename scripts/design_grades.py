#!/usr/bin/env python3
"""Writes the 1.2 GHz grade's design descriptions from the 1.125 GHz ones, with the core clock at 833 ps."""
import argparse
import json

GRADES = {
    "design.json": "designs/gongga_mcl_1200.json",
    "designs/mcl_slice.json": "designs/mcl_slice_1200.json",
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--period-ns", type=float, default=0.833)
    parser.add_argument("--check", action="store_true", help="fail when a written file differs")
    args = parser.parse_args()

    stale = []
    for source, target in GRADES.items():
        with open(source) as handle:
            design = json.load(handle)
        clocks = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
        if len(clocks) != 1:
            raise SystemExit(f"{source}: expected one core_clk entry, found {len(clocks)}")
        clocks[0]["period_ns"] = args.period_ns
        clocks[0]["target_ns"] = args.period_ns
        text = json.dumps(design, indent=2) + "\n"
        if args.check:
            try:
                with open(target) as handle:
                    if handle.read() != text:
                        stale.append(target)
            except FileNotFoundError:
                stale.append(target)
            continue
        with open(target, "w") as handle:
            handle.write(text)
        print(f"wrote {target}")
    for target in stale:
        print(f"FAIL {target} differs from its 1.125 GHz source; run make design-grades")
    if stale:
        raise SystemExit(1)


if __name__ == "__main__":
    main()
