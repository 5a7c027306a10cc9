#!/usr/bin/env python3
"""Writes revision C's design descriptions, which read the patched copies of the RTL and testbench."""
import argparse
import json
import os


def moved(path, root):
    if path.startswith(("rtl/", "tb/")):
        return os.path.join(root, path)
    return path


# The sign-off bench takes at most twelve runs and the base already has twelve, so each line of the
# list names a base run by its tests and the revision C tests that run after them in the same run.
def added_tests(plusargs, listing):
    plusargs = list(plusargs)
    with open(listing) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 2:
                raise SystemExit(f"rev_c_design: {listing}:{number}: expected a base run and the tests it adds")
            base, extra = fields
            entry = f"+test={base}"
            if entry not in plusargs:
                raise SystemExit(f"rev_c_design: {listing}:{number}: no base run {entry}")
            plusargs[plusargs.index(entry)] = f"{entry}+{extra}"
    return plusargs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="the base design description")
    parser.add_argument("--root", required=True, help="folder that holds the patched rtl/ and tb/")
    parser.add_argument("--tests", help="list of the tests that revision C adds to the base runs")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.source) as handle:
        design = json.load(handle)
    design["files"] = [moved(path, args.root) for path in design["files"]]
    design["bench"]["files"] = [moved(path, args.root) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"], args.root)
    for path in design["files"] + design["bench"]["files"] + [design["model"]]:
        if not os.path.isfile(path):
            raise SystemExit(f"rev_c_design: {path} is missing")
    if args.tests:
        design["bench"]["plusargs"] = added_tests(design["bench"]["plusargs"], args.tests)

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(json.dumps(design, indent=2) + "\n")
    print(f"rev_c_design: wrote {args.out} from {args.source}")


if __name__ == "__main__":
    main()
