import argparse
import csv
import fnmatch
import os
import re
import sys

from layout import Def, read_def, require

SLICE = "mcl_slice"
PLANNED_LAYERS = "M3, M5, M7"
BUSES = {
    "install_trunk": "Install words climb from the control-plane ingress through the south station to the install engine.",
    "install_pair": "The engine broadcasts each install word to the tap of pair {pair}, which drives both slices of the pair.",
    "miss_pair": "Misses of pair {pair} enter its station's buffers and leave, one per cycle, for the merge table's compare.",
    "reply_pair": "Merge replies and releases for pair {pair} leave the table through its station to both slices.",
    "drained_pair": "Drained reports of pair {pair} return through its station to the merge table's entries.",
    "request_queue": "Request words leave the merge table's queue for the ingress output register and the cp_req port.",
    "register_port": "The register port crosses between reg_clk and core_clk in both directions, bounded by one core period.",
}


def read_slice_pins(path):
    """Centre of each slice pin's first shape, in the slice's own frame, and the slice's size."""
    pins, size, name = {}, None, None
    with open(require(path)) as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ["MACRO", SLICE]:
                name = SLICE
            elif words and words[0] == "SIZE" and name == SLICE and size is None:
                size = (float(words[1]), float(words[3]))
            elif words and words[0] == "PIN":
                name = words[1]
            elif words and words[0] == "RECT" and name not in pins and name != SLICE:
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                pins[name] = ((x0 + x1) / 2, (y0 + y1) / 2)
    if not pins or size is None:
        sys.exit(f"{path}: no pins or size for {SLICE}")
    return pins, size


def place_pin(point, location, size):
    x, y = point
    origin_x, origin_y, orientation = location
    width, height = size
    if orientation in ("FN", "S"):
        x = width - x
    if orientation in ("FS", "S"):
        y = height - y
    return origin_x + x, origin_y + y


class Floor:
    def __init__(self, layout, slice_pins, slice_size):
        self.layout = layout
        self.names = {name.replace("\\", ""): name for name in layout.components}
        self.slice_pins = slice_pins
        self.slice_size = slice_size

    def points(self, spec):
        kind, _, patterns = spec.partition(":")
        found = []
        for pattern in patterns.split():
            if kind == "cells":
                for name in fnmatch.filter(self.names, pattern):
                    location = self.layout.components[self.names[name]][1]
                    if location:
                        found.append(location[:2])
            elif kind == "pins":
                instance, _, pin = pattern.partition("/")
                location = self.layout.components[instance][1]
                for name in fnmatch.filter(self.slice_pins, pin):
                    found.append(place_pin(self.slice_pins[name], location, self.slice_size))
            elif kind == "ports":
                for name in fnmatch.filter(self.layout.pins, pattern):
                    found.extend(self.layout.pins[name]["places"])
        if not found:
            sys.exit(f"bus_plan: {spec} has no placed object")
        return found


def centre(points):
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


SEGMENT = re.compile(r"(?:ROUTED|NEW)\s+(M\d+)\s+\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)"
                     r"\s*\(\s*(\S+)\s+(\S+)(?:\s+-?\d+)?\s*\)")


class Routes:
    """Wire length by layer of every routed net, and the nets at each instance pin."""

    def __init__(self, path):
        with open(require(path)) as handle:
            text = handle.read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        self.wire = {}
        self.pins = {}
        for entry in Def.section(text, "NETS"):
            name = entry.split()[0]
            lengths = {}
            for layer, x0, y0, x1, y1 in SEGMENT.findall(entry):
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                length = abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))
                lengths[layer] = lengths.get(layer, 0) + length
            self.wire[name] = lengths
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0]):
                self.pins.setdefault(instance.replace("\\", ""), []).append((pin, name))
        if not self.wire:
            sys.exit(f"{path}: no routed nets")

    def layers(self, spec):
        """Layers that carry at least a tenth of the wire of the nets into the receiving end of a stage."""
        kind, _, patterns = spec.partition(":")
        nets = set()
        for pattern in patterns.split():
            if kind == "cells":
                for instance in fnmatch.filter(self.pins, pattern):
                    nets.update(net for pin, net in self.pins[instance] if pin not in ("CLK", "SE", "SI"))
            elif kind == "pins":
                instance, _, pin_pattern = pattern.partition("/")
                nets.update(net for pin, net in self.pins.get(instance, []) if fnmatch.fnmatch(pin, pin_pattern))
            elif kind == "ports":
                nets.update(net for pin, net in self.pins.get("PIN", []) if fnmatch.fnmatch(pin, pattern))
        totals = {}
        for net in nets:
            for layer, length in self.wire.get(net, {}).items():
                totals[layer] = totals.get(layer, 0) + length
        wire = sum(totals.values())
        if wire == 0:
            return "not routed"
        shares = sorted(((length / wire, layer) for layer, length in totals.items()), reverse=True)
        return ", ".join(f"{layer} {100 * share:.0f}%" for share, layer in shares if share >= 0.1)


def expand(stages):
    for row in stages:
        pairs = range(4) if "{p}" in row["bus"] else [0]
        for pair in pairs:
            values = {"{p}": str(pair), "{a}": str(2 * pair), "{b}": str(2 * pair + 1)}
            entry = dict(row)
            for key in ("bus", "station", "from", "to"):
                for mark, value in values.items():
                    entry[key] = entry[key].replace(mark, value)
            yield entry


def read_slack(label, path):
    """Setup and hold slack of each stage in one grade's table, and the layout that the table was timed on."""
    if not label.isdigit():
        sys.exit(f"bus_plan: --slack {label}={path} does not start with a period in ps")
    slack = {}
    source = period = None
    with open(require(path)) as handle:
        for row in csv.reader(handle, delimiter="\t"):
            if row[0] == "#source":
                source = row[1]
            elif row[0] == "#period":
                period = row[1]
            elif row[0] != "bus":
                slack[(row[0], row[1])] = (row[2], row[3])
    if source is None:
        sys.exit(f"{path}: no source line")
    # The table records the period that core_clk had when it was timed, which must be the grade's own.
    if period != label:
        sys.exit(f"{path}: timed at a core period of {period} ps, not at the grade's {label} ps")
    return slack, source


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stages", required=True)
    parser.add_argument("--slack", action="append", required=True, metavar="PERIOD=TABLE")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(require(args.stages)) as handle:
        stages = list(expand(csv.DictReader(handle, delimiter="\t")))
    grades = {}
    sources = set()
    for value in args.slack:
        label, _, path = value.partition("=")
        if label in grades:
            sys.exit(f"bus_plan: two slack tables for {label} ps")
        grades[label], source = read_slack(label, path)
        sources.add(source)
    if len(sources) > 1:
        sys.exit(f"bus_plan: the slack tables were timed on different layouts: {', '.join(sorted(sources))}")
    source = sources.pop()

    layout = read_def(args.layout)
    pins, size = read_slice_pins(args.lef)
    floor = Floor(layout, pins, size)
    routed = os.path.basename(args.layout).startswith("6_final")
    routes = Routes(args.layout) if routed else None

    # STAGES
    buses = {}
    misses = {period: [] for period in grades}
    for stage in stages:
        key = (stage["bus"], stage["station"])
        figures = {}
        for period, slack in grades.items():
            if key not in slack:
                sys.exit(f"bus_plan: no slack for {key[0]} at {key[1]} at {period} ps")
            figures[period] = slack[key]
            for check, figure in zip(("setup", "hold"), slack[key]):
                if figure != "-" and float(figure) < 0:
                    misses[period].append(f"{key[0]} at {key[1]}: {check} {figure} ps")
        start = centre(floor.points(stage["from"]))
        end = centre(floor.points(stage["to"]))
        length = abs(end[0] - start[0]) + abs(end[1] - start[1])
        layers = routes.layers(stage["to"]) if routed else f"{PLANNED_LAYERS} (planned)"
        buses.setdefault(stage["bus"], []).append((stage["station"], length, layers, figures))

    # DOCUMENT
    periods = " and ".join(f"{period} ps ({1000 / int(period):.4g} GHz)" for period in grades)
    lines = [
        ".. This file is generated by scripts/checks/bus_plan.py (make check-bus-plan). Do not edit it.",
        "",
        "Gongga-MCL spine bus plan",
        "=========================",
        "",
        "The spine carries every transfer between the slices and the shared units as a chain of register stations.",
        "Each table below is one bus, and each row the stage that ends at one station.",
        "The length is the Manhattan distance between the centres of the sending and receiving registers",
        "(the slice pins, where a stage ends in a slice).",
        "The layers are those that carry at least a tenth of the wire of the nets into the receiving registers.",
        "The slack is the worst into that station in the flat timing of both levels in the functional mode,",
        "setup at the slow corner and hold at the fast corner.",
        f"It is given at the core period of each speed grade: {periods}.",
        "",
        f"Layout ``{args.layout}``, flat timing on the {source}.",
    ]
    if not routed:
        lines += ["", "The top is not routed yet, so the layers are those of the plan and the lengths come from placement."]
    for bus, rows in buses.items():
        lines += ["", BUSES[re.sub(r"\d+$", "", bus)].format(pair=bus[-1]), "",
                  f".. list-table:: ``{bus}``", "   :header-rows: 1", "",
                  "   * - Station", "     - Length (um)", "     - Layers (share of wire)"]
        for period in grades:
            lines += [f"     - Setup slack at {period} ps (ps)", f"     - Hold slack at {period} ps (ps)"]
        for station, length, layers, figures in rows:
            lines += [f"   * - {station}", f"     - {length:.0f}", f"     - {layers}"]
            for setup, hold in figures.values():
                lines += [f"     - {setup}", f"     - {hold if hold != '-' else 'none (asynchronous clocks)'}"]
        lines.append("   * - total length")
        lines += [f"     - {sum(row[1] for row in rows):.0f}"] + ["     -"] * (1 + 2 * len(grades))
    counts = ", ".join(f"{len(misses[period])} at {period} ps" for period in grades)
    lines += ["", f"Stations below zero slack: {counts}.", ""]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))

    for period in grades:
        for bus, rows in buses.items():
            for station, length, layers, figures in rows:
                setup, hold = figures[period]
                print(f"{period} ps  {bus:16} {station:30} {length:6.0f} um  setup {setup:>7} ps  hold {hold:>7} ps")
    print(f"bus_plan: wrote {args.out}")
    for period, found in misses.items():
        for miss in found:
            print(f"FAIL {period} ps {miss}")
    if any(misses.values()):
        sys.exit(1)


if __name__ == "__main__":
    main()
