import argparse
import gzip
import hashlib
import os
import re
import sys
import time

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LAYER_MAP = os.path.join(KIT, "KLayout", "asap7.lyp")

# Names in the platform's layer map of the layers below M1. V0 is taken as base: it joins the local
# interconnect to M1 inside the cells, the router never draws it, and a metal-only change never needs it.
BASE_LAYERS = ("well", "P_SUB", "fin", "Active", "Gate", "Dummy", "GCut", "Nselect", "Pselect",
               "SLVT", "LVT", "SRAMVT", "SDT", "LIG", "LISD", "V0")
METAL_LAYERS = tuple(f"M{level}" for level in range(1, 10)) + tuple(f"V{level}" for level in range(1, 10))

# The kit's technology LEF has a Pad layer above V9, but its layer map gives it no GDS number. It is taken
# as metal once the map names it, and until then a shape on it lands among the layers listed as other.
OPTIONAL_METAL = ("Pad",)
TAP_PREFIXES = ("TAPCELL",)
FILL_PREFIXES = ("FILLER", "DECAP")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
SHOWN = 20


def fail(message):
    print(f"base_digest: {message}", file=sys.stderr)
    sys.exit(1)


def require(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing input {path}")
    return path


# DEF
# Only the header and the COMPONENTS section are read, and every statement there must parse.
def component(tokens, line_number, path):
    where = f"{path}:{line_number}"
    if len(tokens) < 3 or tokens[0] != "-":
        fail(f"{where}: cannot parse component {' '.join(tokens)}")
    name, master = tokens[1], tokens[2]
    place = None
    position = 3
    while position < len(tokens):
        if tokens[position] != "+" or position + 1 >= len(tokens):
            fail(f"{where}: cannot parse {' '.join(tokens[position:])} of {name}")
        keyword = tokens[position + 1]
        rest = tokens[position + 2:]
        if keyword in ("PLACED", "FIXED", "COVER"):
            if len(rest) < 5 or rest[0] != "(" or rest[3] != ")" or rest[4] not in ORIENTATIONS:
                fail(f"{where}: cannot parse the place of {name}")
            try:
                place = (int(rest[1]), int(rest[2]), rest[4])
            except ValueError:
                fail(f"{where}: cannot parse the place of {name}")
            position += 7
        elif keyword == "UNPLACED":
            fail(f"{where}: {name} is not placed")
        elif keyword in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER"):
            position += 3
        elif keyword == "HALO":
            position += 7 if rest[:1] == ["SOFT"] else 6
        elif keyword == "ROUTEHALO":
            position += 5
        else:
            fail(f"{where}: unknown option + {keyword} of {name}")
    if position != len(tokens):
        fail(f"{where}: cannot parse component {name}")
    if place is None:
        fail(f"{where}: {name} has no place")
    return name, master, place


def read_def(path):
    header = {}
    cells = {}
    declared = None
    statement = []
    start = 0
    inside = False
    with open(require(path)) as handle:
        for line_number, line in enumerate(handle, 1):
            text = line.strip()
            if not inside:
                if text.startswith("DESIGN "):
                    header["design"] = text.split()[1]
                elif text.startswith("UNITS DISTANCE MICRONS"):
                    header["units"] = text.split()[3]
                elif text.startswith("DIEAREA"):
                    header["die"] = " ".join(re.findall(r"-?\d+", text))
                elif text.startswith("COMPONENTS "):
                    if declared is not None:
                        fail(f"{path}:{line_number}: a second COMPONENTS section")
                    declared = int(text.split()[1])
                    inside = True
                continue
            if text == "END COMPONENTS":
                if statement:
                    fail(f"{path}:{start}: component statement without its ';'")
                inside = False
                continue
            if not text:
                continue
            if not statement:
                start = line_number
                if not text.startswith("- "):
                    fail(f"{path}:{line_number}: cannot parse {text}")
            statement += text.split()
            if statement[-1] != ";":
                continue
            name, master, place = component(statement[:-1], start, path)
            if name in cells:
                fail(f"{path}:{start}: component {name} given twice")
            cells[name] = (master, *place)
            statement = []
    if inside:
        fail(f"{path}: no END COMPONENTS")
    if declared is None:
        fail(f"{path}: no COMPONENTS section")
    for key, keyword in (("design", "DESIGN"), ("units", "UNITS"), ("die", "DIEAREA")):
        if key not in header:
            fail(f"{path}: no {keyword} line")
    if len(cells) != declared:
        fail(f"{path}: COMPONENTS {declared} declared, {len(cells)} read")
    return header, cells


# LAYER MAP
def layer_kinds():
    names = {}
    with open(require(LAYER_MAP)) as handle:
        for layer, name in re.findall(r"<name>\s*(\d+)\s*/\s*\d+\s+(\S+)[^<]*</name>", handle.read()):
            names.setdefault(int(layer), name)
    kinds = {}
    for kind, wanted, optional in (("layer", BASE_LAYERS, ()), ("metal", METAL_LAYERS, OPTIONAL_METAL)):
        found = {layer: name for layer, name in names.items() if name in wanted + optional}
        missing = sorted(set(wanted) - set(found.values()))
        if missing:
            fail(f"{LAYER_MAP}: no layer named {', '.join(missing)}")
        kinds.update({layer: (kind, name) for layer, name in found.items()})
    return names, kinds


# GDS
# Each cell's checksum on a layer covers its own shapes there and its instances of cells that have shapes
# there, each as the child's checksum and the transform, both in sorted order. Instances without shapes on
# the layer are left out, so that vias and metal cells added by a metal-only change leave it unchanged.
def contour(points):
    points = [(point.x, point.y) for point in points]
    area = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))
    if area < 0:
        points.reverse()
    first = points.index(min(points))
    points = points[first:] + points[:first]
    return ";".join(f"{x},{y}" for x, y in points)


def shape_text(shape):
    if shape.is_text():
        text = shape.text
        trans = text.trans
        return f"T {trans.rot} {int(trans.is_mirror())} {trans.disp.x},{trans.disp.y} {text.size} {text.string!r}"
    if shape.is_box() or shape.is_polygon() or shape.is_simple_polygon() or shape.is_path():
        polygon = shape.polygon
        holes = sorted(contour(polygon.each_point_hole(hole)) for hole in range(polygon.holes()))
        return " ".join(["P", contour(polygon.each_point_hull())] + [f"H {hole}" for hole in holes])
    fail(f"shape of unknown kind {shape}")


def instance_text(instance):
    if instance.is_complex():
        trans = instance.cplx_trans
        text = f"{trans.angle:.9g} {int(trans.is_mirror())} {trans.mag:.9g} {trans.disp.x},{trans.disp.y}"
    else:
        trans = instance.trans
        text = f"{trans.rot} {int(trans.is_mirror())} {trans.disp.x},{trans.disp.y}"
    if instance.is_regular_array():
        text += f" {instance.a.x},{instance.a.y} {instance.b.x},{instance.b.y} {instance.na} {instance.nb}"
    return text


def read_gds(path, design, masters):
    import klayout.db as db

    names, kinds = layer_kinds()
    layout = db.Layout()
    layout.read(require(path))
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != design:
        fail(f"{path}: top cells {', '.join(cell.name for cell in tops)}, not {design} alone")
    top = tops[0]

    layers = {}
    others = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in kinds:
            kind, name = kinds[info.layer]
            layers[index] = f"{kind} {info.layer}/{info.datatype} {name}"
        else:
            others.append((index, f"{info.layer}/{info.datatype} {names.get(info.layer, '(not in the layer map)')}"))

    # CHECKSUMS, BOTTOM UP
    # Other layers are only counted, for the log.
    sums = {}
    tallies = {}
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        own = {index: sorted(shape_text(shape) for shape in cell.shapes(index).each()) for index in layers}
        children = {index: [] for index in layers}
        counts = {index: len(own[index]) for index in layers}
        tally = {index: cell.shapes(index).size() for index, _ in others}
        for instance in cell.each_inst():
            copies = instance.na * instance.nb if instance.is_regular_array() else 1
            for index, count in tallies[instance.cell_index].items():
                tally[index] += count * copies
            child = sums.get(instance.cell_index)
            if not child:
                continue
            text = instance_text(instance)
            for index, (digest, count) in child.items():
                children[index].append(f"{digest} {text}")
                counts[index] += count * copies
        result = {}
        for index in layers:
            if not own[index] and not children[index]:
                continue
            hasher = hashlib.sha256()
            hasher.update("\n".join(own[index]).encode())
            hasher.update(b"\n#\n")
            hasher.update("\n".join(sorted(children[index])).encode())
            result[index] = (hasher.hexdigest(), counts[index])
        sums[cell_index] = result
        tallies[cell_index] = tally

    cells = {cell.cell_index() for cell in layout.each_cell() if cell.name in masters}
    placed = sum(1 for instance in top.each_inst() if instance.cell_index in cells)
    lines = [f"dbu {layout.dbu:.9g}"]
    for index, (digest, count) in sums[top.cell_index()].items():
        lines.append(f"{layers[index]} {count} {digest}")
    listed = sorted(f"{name}, {tallies[top.cell_index()][index]} shapes" for index, name in others)
    return lines, placed, listed


# WRITE
def write(args):
    started = time.time()
    header, cells = read_def(args.def_file)
    taps = sum(1 for master, *_ in cells.values() if master.startswith(TAP_PREFIXES))
    fill = sum(1 for master, *_ in cells.values() if master.startswith(FILL_PREFIXES))
    if not taps or not fill:
        fail(f"{args.def_file}: {taps} tap cells and {fill} fill cells, so the DEF does not hold the whole base")
    parsed = time.time()

    masters = {master for master, *_ in cells.values()}
    layer_lines, placed, others = read_gds(args.gds, header["design"], masters)
    if placed != len(cells):
        fail(f"{args.gds}: {placed} cell instances in the top cell against {len(cells)} components in the DEF")
    summed = time.time()

    lines = [f"design {header['design']}", f"units {header['units']}", f"die {header['die']}"] + layer_lines
    lines += [f"cell {name} {master} {orientation} {x} {y}" for name, (master, x, y, orientation) in cells.items()]
    text = "\n".join(sorted(lines)) + "\n"
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    if args.out.endswith(".gz"):
        # No name and no time in the gzip header, as gzip -n writes it
        with open(args.out, "wb") as raw, gzip.GzipFile(filename="", mode="wb", fileobj=raw, mtime=0) as handle:
            handle.write(text.encode())
    else:
        with open(args.out, "w") as handle:
            handle.write(text)

    base = sum(1 for line in layer_lines if line.startswith("layer "))
    metal = sum(1 for line in layer_lines if line.startswith("metal "))
    print(f"base_digest: {header['design']} {len(cells)} cells ({taps} taps, {fill} fill), {base} base layers, "
          f"{metal} metal and via layers, {len(text)} bytes of text, {os.path.getsize(args.out)} in {args.out}")
    print(f"base_digest: DEF read in {parsed - started:.1f} s, GDS summed in {summed - parsed:.1f} s")
    for other in others:
        print(f"base_digest: other layer {other}, not in the digest")


# COMPARE
def read_digest(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(require(path), "rt") as handle:
        lines = handle.read().splitlines()
    header, layers, cells = {}, {"layer": {}, "metal": {}}, {}
    for line_number, line in enumerate(lines, 1):
        fields = line.split()
        if fields[:1] == ["cell"] and len(fields) == 6:
            cells[fields[1]] = (fields[2], fields[3], (int(fields[4]), int(fields[5])))
        elif fields[:1] in (["layer"], ["metal"]) and len(fields) == 5:
            layers[fields[0]][f"{fields[1]} {fields[2]}"] = (fields[3], fields[4])
        elif (fields[:1] in (["design"], ["units"], ["dbu"]) and len(fields) == 2) or fields[:1] == ["die"]:
            header[fields[0]] = " ".join(fields[1:])
        else:
            fail(f"{path}:{line_number}: cannot parse {line}")
    for key in ("design", "units", "die", "dbu"):
        if key not in header:
            fail(f"{path}: no {key} line")
    if not cells or not layers["layer"] or not layers["metal"]:
        fail(f"{path}: no cells, no base layers or no metal layers")
    return header, layers, cells


def layer_order(name):
    layer, datatype = name.split()[0].split("/")
    return int(layer), int(datatype)


def compare(args):
    header, layers, cells = read_digest(args.reference)
    new_header, new_layers, new_cells = read_digest(args.digest)
    design = header["design"]
    found = {kind: [] for kind in ("header", "moved", "master", "orientation", "added", "removed", "layer", "metal")}

    for key in sorted(set(header) | set(new_header)):
        if header.get(key) != new_header.get(key):
            found["header"].append(f"{key} {header.get(key)} is now {new_header.get(key)}")
    for name in sorted(set(cells) | set(new_cells)):
        if name not in new_cells:
            found["removed"].append(f"{name} ({cells[name][0]})")
            continue
        if name not in cells:
            found["added"].append(f"{name} ({new_cells[name][0]})")
            continue
        (master, orientation, place), (new_master, new_orientation, new_place) = cells[name], new_cells[name]
        if master != new_master:
            found["master"].append(f"{name} {master} is now {new_master}")
        if orientation != new_orientation:
            found["orientation"].append(f"{name} {orientation} is now {new_orientation}")
        if place != new_place:
            found["moved"].append(f"{name} ({place[0]} {place[1]}) is now ({new_place[0]} {new_place[1]})")
    for kind in ("layer", "metal"):
        old, new = layers[kind], new_layers[kind]
        for name in sorted(set(old) | set(new), key=layer_order):
            if name not in new:
                found[kind].append(f"{name} is gone")
            elif name not in old:
                found[kind].append(f"{name} is new, {new[name][0]} shapes")
            elif old[name] != new[name]:
                count, new_count = old[name][0], new[name][0]
                shapes = f"{count} shapes" if count == new_count else f"{count} shapes, now {new_count}"
                found[kind].append(f"{name} checksum differs ({shapes})")

    total = sum(len(items) for items in found.values())
    if not total:
        print(f"base {design}: {len(cells)} cells, {len(layers['layer'])} base layers and "
              f"{len(layers['metal'])} metal and via layers match {args.reference}")
        return
    for kind, items in found.items():
        for item in items[:SHOWN]:
            print(f"base {design}: {kind} {item}")
        if len(items) > SHOWN:
            print(f"base {design}: {kind} and {len(items) - SHOWN} more")
    counts = ", ".join(f"{len(items)} {kind}" for kind, items in found.items() if items)
    print(f"FAIL base {design} differs from {args.reference}: {counts}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write")
    writer.add_argument("--def", dest="def_file", required=True)
    writer.add_argument("--gds", required=True)
    writer.add_argument("--out", required=True)
    checker = commands.add_parser("compare")
    checker.add_argument("reference")
    checker.add_argument("digest")
    args = parser.parse_args()
    if args.command == "write":
        write(args)
    else:
        compare(args)


if __name__ == "__main__":
    main()
