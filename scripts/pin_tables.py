#!/usr/bin/env python3
"""Generates the pin tables of the integration notes from the top's DEF and the slice's abstract."""

import argparse
import re
import sys
from collections import defaultdict

BEGIN = ".. BEGIN PIN TABLES"
END = ".. END PIN TABLES"
PIPES = 8
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}
OUTER = re.compile(r"^(lkp)([0-7])_(\w+)(\[\d+\])?$|^(scan_(?:in|out))_s([0-7])(\[\d+\])$")

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--doc", required=True)
parser.add_argument("--run", help="the run whose floorplan the DEF holds")
args = parser.parse_args()


def fail(message):
    sys.exit(f"pin_tables: {message}")


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def bus(name):
    found = re.match(r"^(.*?)(?:\[(\d+)\])?$", name)
    return found.group(1), None if found.group(2) is None else int(found.group(2))


def um(value):
    return f"{value:.3f}"


def span(values):
    return um(values[0]) if len(values) == 1 else f"{um(min(values))} to {um(max(values))}"


# SLICE ABSTRACT
lef = read(args.lef)
size = re.search(r"MACRO mcl_slice\b.*?SIZE (\S+) BY (\S+) ;", lef, re.S)
if not size:
    fail(f"no SIZE of mcl_slice in {args.lef}")
slice_width, slice_height = float(size.group(1)), float(size.group(2))
slice_pins = {}
for block in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", lef, re.S | re.M):
    name, body = block.groups()
    if re.search(r"USE (POWER|GROUND)", body):
        continue
    shape = re.search(r"LAYER (\w+) ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;", body)
    if not shape:
        fail(f"no pin shape for {name} in {args.lef}")
    x0, y0, x1, y1 = map(float, shape.groups()[1:])
    slice_pins[name] = (shape.group(1), (x0 + x1) / 2, (y0 + y1) / 2)
if not slice_pins:
    fail(f"no signal pin in {args.lef}")

# TOP DEF
text = read(args.def_file)
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.S | re.M)
if not units or not die or not section:
    fail(f"no UNITS, DIEAREA or PINS in {args.def_file}")
scale = float(units.group(1))
die_width = (int(die.group(3)) - int(die.group(1))) / scale
die_height = (int(die.group(4)) - int(die.group(2))) / scale

ports = {}
for entry in re.split(r"\n(?=    - )", section.group(2)):
    entry = entry.strip()
    if not entry:
        continue
    head = re.match(r"- (\S+) \+ NET \S+ (\+ SPECIAL )?\+ DIRECTION (\w+)", entry)
    if not head:
        fail(f"unparsed pin entry in {args.def_file}: {entry[:80]}")
    if head.group(2):
        continue
    shape = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
    place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
    if not shape or not place:
        fail(f"pin {head.group(1)} has no placed shape in {args.def_file}")
    ports[head.group(1)] = (head.group(3), shape.group(1), int(place.group(1)) / scale, int(place.group(2)) / scale)
if len(ports) + 2 != int(section.group(1)):
    fail(f"{len(ports)} signal pins read, {section.group(1)} listed with the two supplies")

slices = {}
for found in re.finditer(r"^\s+- u_slice([0-7]) mcl_slice \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+) ;", text, re.M):
    slices[int(found.group(1))] = (int(found.group(2)) / scale, int(found.group(3)) / scale, found.group(4))
if sorted(slices) != list(range(PIPES)):
    fail(f"slices {sorted(slices)} placed in {args.def_file}, 0 to 7 expected")

components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
if not components:
    fail(f"no COMPONENTS in {args.def_file}")
buffers = defaultdict(int)
for found in re.finditer(r"^\s+- port_\S+ (\S+) ", components.group(1), re.M):
    buffers[found.group(1)] += 1

# OUTER EDGES
# Every lookup and scan port of pipe p must stand on the die edge beside slice p, at the height of the slice
# pin that it serves and on that pin's layer.
outer = defaultdict(dict)
for name, (direction, layer, x, y) in ports.items():
    found = OUTER.match(name)
    if not found:
        continue
    if found.group(1):
        bit = found.group(4) or ""
        pipe, pin, generic = int(found.group(2)), f"lkp_{found.group(3)}{bit}", f"lkp{{p}}_{found.group(3)}{bit}"
    else:
        pipe, pin, generic = int(found.group(6)), f"{found.group(5)}{found.group(7)}", f"{found.group(5)}_s{{p}}{found.group(7)}"
    if pin not in slice_pins:
        fail(f"port {name} serves {pin}, which the slice does not have")
    slice_x, slice_y, orient = slices[pipe]
    pin_layer, pin_x, pin_y = slice_pins[pin]
    west = orient == "N"
    if orient not in ("N", "FN") or (pipe % 2 == 0) != west:
        fail(f"u_slice{pipe} stands {orient}, N expected for an even pipe and FN for an odd one")
    if pin_x > 0.5:
        fail(f"slice pin {pin} is not on the outer edge")
    if layer != pin_layer or abs(y - (slice_y + pin_y)) > 0.001:
        fail(f"port {name} is on {layer} at y = {y:.3f}, its slice pin on {pin_layer} at y = {slice_y + pin_y:.3f}")
    if (west and x > 0.5) or (not west and x < die_width - 0.5):
        fail(f"port {name} at x = {x:.3f} is not on the die edge beside u_slice{pipe}")
    outer[pipe][generic] = (direction, layer, pin_y)

expected = sorted(name for name in slice_pins if slice_pins[name][1] <= 0.5)
for pipe in range(PIPES):
    if len(outer[pipe]) != len(expected):
        fail(f"pipe {pipe} has {len(outer[pipe])} outer ports, the slice {len(expected)} outer pins")

# With every port at its own slice pin's height, each pipe repeats pipe 0 from its slice's south edge.
reference = outer[0]

# The least gap between neighbouring pins along one edge of a slice
edge_heights = sorted(entry[2] for entry in reference.values())
edge_pitch = min(b - a for a, b in zip(edge_heights, edge_heights[1:]))

groups = defaultdict(list)
for name, (direction, layer, y) in reference.items():
    stem, index = bus(name)
    groups[stem].append((index, direction, layer, y))


def order(members):
    if len(members) == 1:
        return "single"
    heights = [y for _, _, _, y in sorted(members)]
    if heights == sorted(heights):
        return "bit 0 lowest, in order"
    if heights == sorted(heights, reverse=True):
        return "bit 0 highest, in order"
    return "mixed"


outer_rows = []
for stem, members in sorted(groups.items(), key=lambda item: min(m[3] for m in item[1])):
    heights = [m[3] for m in members]
    directions = {m[1] for m in members}
    layers = {m[2] for m in members}
    outer_rows.append([f"``{stem}``", "/".join(DIRECTIONS[d] for d in sorted(directions)), str(len(members)),
                       "/".join(sorted(layers)), span(heights), order(members)])

# Scan chains along the edge, south to north, with each chain's two pins side by side
chains = []
for k in sorted(index for index, _, _, _ in groups["scan_in_s{p}"]):
    low, high = sorted((reference[f"scan_in_s{{p}}[{k}]"][2], reference[f"scan_out_s{{p}}[{k}]"][2]))
    if edge_heights.index(high) - edge_heights.index(low) != 1:
        fail(f"scan_in[{k}] and scan_out[{k}] are not neighbours on the edge")
    chains.append((low, k))
if not chains:
    fail("no scan ports on the outer edges")
chain_order = ", ".join(str(k) for _, k in sorted(chains))

pipe_rows = []
for pipe in range(PIPES):
    slice_x, slice_y, orient = slices[pipe]
    west = orient == "N"
    heights = [slice_y + entry[2] for entry in outer[pipe].values()]
    port_x = [ports[name.replace("{p}", str(pipe))][2] for name in outer[pipe]]
    pipe_rows.append([str(pipe), f"``u_slice{pipe}``", "west" if west else "east", "R0" if west else "MY",
                      um(slice_x), um(slice_y), um(sum(port_x) / len(port_x)),
                      span(heights)])

# SOUTH END
south = defaultdict(list)
for name, (direction, layer, x, y) in ports.items():
    if OUTER.match(name):
        continue
    if y > 1.0:
        fail(f"port {name} at ({x:.3f}, {y:.3f}) is neither on an outer edge nor at the south end")
    stem, index = bus(name)
    south[stem].append((index, direction, layer, x))
if len(ports) != PIPES * len(expected) + sum(len(members) for members in south.values()):
    fail("the ports of the DEF are not all counted")

south_rows = []
for stem, members in sorted(south.items(), key=lambda item: min(m[3] for m in item[1])):
    places = [m[3] for m in members]
    layers = defaultdict(int)
    for member in members:
        layers[member[2]] += 1
    layer_text = ", ".join(f"{layer} {count}" if len(layers) > 1 else layer for layer, count in sorted(layers.items()))
    south_rows.append([f"``{stem}``", "/".join(DIRECTIONS[d] for d in sorted({m[1] for m in members})),
                       str(len(members)), layer_text, span(places)])

south_pitch = {}
for layer in sorted({m[2] for members in south.values() for m in members}):
    places = sorted(m[3] for members in south.values() for m in members if m[2] == layer)
    south_pitch[layer] = min(b - a for a, b in zip(places, places[1:]))
south_places = [m[3] for members in south.values() for m in members]


# TABLES
def table(caption, header, rows, widths=None):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(w) for w in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


outer_layers = sorted({entry[1] for entry in reference.values()})
source = f"run {args.run}" if args.run else "a floorplan that no run record covers yet"
outer_count = PIPES * len(expected)
lines = [
    f"{BEGIN}, written by scripts/pin_tables.py (make pin-tables). Edit the script, not the tables.",
    "",
    f"The tables below are generated from the top's DEF (``{args.def_file}``) and the slice's abstract "
    f"(``{args.lef}``) of {source}.",
    f"The die is {die_width:.2f} x {die_height:.2f} um, and the slice {slice_width:.2f} x {slice_height:.2f} um.",
    "",
]
lines += table("Slices and their outer edges (um)",
               ["Pipe", "Slice", "Edge", "Orientation", "Slice x", "Slice y", "Port x (centre)", "Port y, lowest to highest"],
               pipe_rows)
lines += [
    f"All {outer_count:,} outer-edge ports are on {' and '.join(outer_layers)}, {len(expected)} for each pipe.",
    "Each pipe's ports stand at the same heights above its slice's south edge, given below for every pipe "
    "(``{p}`` is the pipe).",
    f"The least gap between neighbouring pins on one edge is {edge_pitch:.3f} um.",
    "The DEF holds " + (" and ".join(f"{count:,} port buffers ``{master}``" for master, count in sorted(buffers.items()))
                        if buffers else "no port buffers") + " in the strips between the slices and the die edges.",
    "",
]
lines += table("Outer-edge ports of each pipe, heights above the slice's south edge (um), south to north",
               ["Port", "Dir", "Bits", "Layer", "Height", "Bit order"], outer_rows, widths=[30, 8, 8, 8, 26, 20])
lines += [
    f"The scan chains' pin pairs stand from south to north in the order {chain_order}.",
    "",
]
lines += table("South-end ports, west to east (um)",
               ["Port", "Dir", "Bits", "Layer", "x"], south_rows, widths=[30, 10, 10, 20, 30])
lines += [
    f"The {sum(len(m) for m in south.values())} south-end ports lie between x = {um(min(south_places))} and "
    f"{um(max(south_places))} um, with least gaps of "
    + " and ".join(f"{pitch:.3f} um on {layer}" for layer, pitch in south_pitch.items()) + ".",
    "",
    END,
]

# DOCUMENT
doc = read(args.doc)
start = doc.find(BEGIN)
stop = doc.find(END)
if start < 0 or stop < start:
    fail(f"no {BEGIN} ... {END} region in {args.doc}")
with open(args.doc, "w") as out:
    out.write(doc[:start] + "\n".join(lines) + doc[stop + len(END):])
print(f"pin_tables: {outer_count} outer-edge and {sum(len(m) for m in south.values())} south-end ports "
      f"written to {args.doc}")
