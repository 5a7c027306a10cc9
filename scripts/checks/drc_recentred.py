#!/usr/bin/env python3
"""Runs the kit's DRC deck again on a flat cut of the layout centred on each given marker, and fails on any
marker that is found again near its place or on any cut that cannot be checked."""

import argparse
import concurrent.futures
import glob
import json
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

HALF = 4.0          # um, half the side of each cut
NEAR = 0.1          # um, how close a marker of the cut must come to count as the same one
GROUP = 1.0         # um, markers this close share a cut

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--deck", required=True)
parser.add_argument("--markers", required=True,
                    help="a sign-off DRC folder (its report.json names the failing rules) or a TSV of rule, x0, y0, x1, y1")
parser.add_argument("--out", required=True)
parser.add_argument("--jobs", type=int, default=3)
args = parser.parse_args()
os.makedirs(args.out, exist_ok=True)


def marker_box(text):
    numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", text.split(":", 1)[1])]
    xs, ys = numbers[0::2], numbers[1::2]
    return min(xs), min(ys), max(xs), max(ys)


def read_lyrdb(path):
    items = []
    for item in ElementTree.parse(path).getroot().iter("item"):
        rule = item.find("category").text.strip("'").strip()
        value = next(item.find("values").iter("value")).text
        items.append((rule, *marker_box(value)))
    return items


# MARKERS
markers = []
if os.path.isdir(args.markers):
    report = os.path.join(args.markers, "..", "report.json")
    if not os.path.exists(report):
        sys.exit(f"drc_recentred: no report.json beside {args.markers}")
    drc = json.load(open(report))["checks"].get("drc")
    if drc is None:
        sys.exit("drc_recentred: the sign-off report has no drc check")
    rules = {item["name"].split("/", 1)[1] for item in drc["items"]
             if item["name"].startswith("rule/") and item["status"] != "pass"}
    for path in glob.glob(os.path.join(args.markers, "window*.lyrdb")):
        markers += [marker for marker in read_lyrdb(path) if marker[0] in rules]
else:
    for line in open(args.markers):
        if line.strip() and not line.startswith("#"):
            rule, *box = line.split()
            markers.append((rule, *map(float, box)))
if not markers:
    if os.path.isdir(args.markers) and not rules:
        print("drc_recentred: the sign-off's DRC failed no rule, so no marker needs checking")
        sys.exit(0)
    sys.exit("drc_recentred: no marker to check")

# CUTS
cuts = []
for marker in sorted(markers, key=lambda m: (m[1], m[2])):
    x, y = (marker[1] + marker[3]) / 2, (marker[2] + marker[4]) / 2
    for cut in cuts:
        if abs(cut["x"] - x) <= GROUP and abs(cut["y"] - y) <= GROUP:
            cut["markers"].append(marker)
            break
    else:
        cuts.append({"x": x, "y": y, "markers": [marker]})

layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
for index, cut in enumerate(cuts):
    box = db.DBox(cut["x"] - HALF, cut["y"] - HALF, cut["x"] + HALF, cut["y"] + HALF)
    clipped = layout.clip(top.cell_index(), box.to_itype(layout.dbu))
    layout.cell(clipped).name = f"cut{index}"
    layout.cell(clipped).flatten(-1, True)
    options = db.SaveLayoutOptions()
    options.add_cell(clipped)
    cut["gds"] = os.path.abspath(os.path.join(args.out, f"cut{index}.gds"))
    cut["report"] = os.path.abspath(os.path.join(args.out, f"cut{index}.lyrdb"))
    layout.write(cut["gds"], options)


def run(cut):
    log = cut["report"].replace(".lyrdb", ".log")
    with open(log, "w") as out:
        done = subprocess.run(["klayout", "-b", "-r", os.path.abspath(args.deck), "-rd", f"in_gds={cut['gds']}",
                               "-rd", f"report_file={cut['report']}"], stdout=out, stderr=subprocess.STDOUT)
    return done.returncode


with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
    codes = list(pool.map(run, cuts))

# RESULTS
failed = 0
found = 0
for cut, code in zip(cuts, codes):
    if code != 0 or not os.path.exists(cut["report"]):
        print(f"FAIL cut at ({cut['x']:.3f}, {cut['y']:.3f}): the deck did not finish (exit {code})")
        failed += 1
        continue
    again = read_lyrdb(cut["report"])
    for rule, x0, y0, x1, y1 in cut["markers"]:
        hits = [m for m in again if m[0] == rule and m[1] <= x1 + NEAR and m[3] >= x0 - NEAR
                and m[2] <= y1 + NEAR and m[4] >= y0 - NEAR]
        state = "found again" if hits else "not found"
        print(f"{rule:14s} ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f}): {state} in a cut centred on it")
        found += bool(hits)

print(f"drc_recentred: {len(markers)} markers in {len(cuts)} cuts, {found} found again, {failed} cuts not checked")
if found or failed:
    print("FAIL markers stand where the layout is not cut")
    sys.exit(1)
print("no marker stands away from a cut edge")
