import argparse
import functools
import os
import re
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

# DEF orientations as KLayout transformations
ORIENTS = {
    "N": db.Trans.R0, "S": db.Trans.R180, "W": db.Trans.R90, "E": db.Trans.R270,
    "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M45, "FE": db.Trans.M135,
}

# Spine units by instance-name prefix, first match wins
UNITS = [
    ("merge table", ("u_merge",), 0x1F77B4),
    ("install engine", ("u_install",), 0xFF7F0E),
    ("TTL scanner", ("u_ttl",), 0x2CA02C),
    ("register port", ("u_reg_port", "u_reg_file"), 0x9467BD),
    ("pair stations", ("u_station",), 0xD62728),
    ("ingress", ("u_ingress",), 0x8C564B),
    ("clock tree", ("clkbuf_", "clock_"), 0xE377C2),
    ("spare groups", ("spare_",), 0xF1C40F),
    ("port buffers", ("port_",), 0x00B4D8),
    ("other", ("",), 0xA8A8A8),
]
TITLES = [title for title, prefixes, colour in UNITS]
VOTERS = TITLES.index("clock tree")  # units ahead of it vote
PORT = TITLES.index("port buffers")
SPARE = TITLES.index("spare groups")
OTHER = TITLES.index("other")
PHYSICAL = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")

DARK = 0x1B2631


class PictureError(Exception):
    pass


@functools.cache
def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise PictureError(f"cannot read {path}: {error}")


def read_lef(path, macros):
    name = None
    for line in read_text(path).splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
            macros[name] = {"class": "", "size": None}
        elif name and words[0] == "END" and words[1:2] == [name]:
            if macros[name]["size"] is None:
                raise PictureError(f"{path}: macro {name} has no SIZE")
            name = None
        elif name and words[0] == "CLASS" and not macros[name]["class"]:
            macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
        elif name and words[0] == "SIZE" and macros[name]["size"] is None:
            try:
                macros[name]["size"] = (float(words[1]), float(words[3]))
            except (IndexError, ValueError):
                raise PictureError(f"{path}: unparsed line: {line.strip()}")
    if name:
        raise PictureError(f"{path}: macro {name} has no END")


def def_statements(path, section):
    text = read_text(path)
    start = re.compile(rf"^\s*{section}\s+(\d+)\s*;", re.M).search(text)
    end = re.compile(rf"^\s*END\s+{section}\b", re.M).search(text, start.end()) if start else None
    if not end:
        raise PictureError(f"{path}: no {section} section")
    statements = [" ".join(part.split()) for part in text[start.end():end.start()].split(";")]
    statements = [part for part in statements if part]
    if len(statements) != int(start.group(1)):
        raise PictureError(f"{path}: {section} declares {start.group(1)} entries, found {len(statements)}")
    return text, statements


def read_def(path):
    text, statements = def_statements(path, "COMPONENTS")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not units or not die:
        raise PictureError(f"{path}: no UNITS or rectangular DIEAREA")
    micron = 1.0 / int(units.group(1))
    pattern = re.compile(r"^- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (F?[NSEW])\b")
    components = []
    for statement in statements:
        match = pattern.match(statement)
        if not match:
            raise PictureError(f"{path}: unplaced or unparsed component: {statement[:100]}")
        name, master, x, y, orient = match.groups()
        components.append((name, master, int(x) * micron, int(y) * micron, orient))
    return db.DBox(*(int(value) * micron for value in die.groups())), components


def read_nets(path):
    # Scan pins are left out, because the chains run from unit to unit.
    text, statements = def_statements(path, "NETS")
    nets = []
    for statement in statements:
        pins = re.findall(r"\( (\S+) (\S+) \)", statement.split(" + ")[0])
        nets.append([cell for cell, pin in pins if cell != "PIN" and pin not in ("SI", "SE")])
    return nets


def attribute(units, nets, largest):
    # Synthesis flattens the spine, so only the flops keep the name of their unit. Every other cell takes
    # the unit that most of its neighbours on nets of up to `largest` pins have, round after round until
    # no cell changes. Clock and port cells never vote.
    neighbours = {name: [] for name in units}
    for cells in nets:
        if len(cells) > largest:
            continue
        for cell in cells:
            if cell in neighbours:
                neighbours[cell].extend(other for other in cells if other != cell)
    waiting = [name for name, unit in units.items() if unit == OTHER]
    while True:
        found = {}
        for name in waiting:
            votes = [units[other] for other in neighbours[name] if units.get(other, OTHER) < VOTERS]
            if votes:
                found[name] = max(sorted(set(votes)), key=votes.count)
        if not found:
            return
        units.update(found)
        waiting = [name for name in waiting if name not in found]


def placement(x, y, orient, width, height):
    # DEF gives the lower left corner of the outline after orientation.
    turn = db.DCplxTrans(db.DTrans(ORIENTS[orient]))
    corner = turn * db.DBox(0, 0, width, height)
    return db.DCplxTrans(x - corner.left, y - corner.bottom) * turn


def unit_of(name):
    for index, (title, prefixes, colour) in enumerate(UNITS):
        if name.startswith(prefixes):
            return index
    return OTHER


def label(string, position, align=db.HAlign.HAlignCenter):
    text = db.DText(string, db.DTrans(position - db.DPoint(0, 0)))
    text.halign = align
    text.valign = db.VAlign.VAlignCenter
    return text


def label_spot(outline, srams, room):
    # The point nearest the slice centre whose label box clears every SRAM.
    best = None
    for i in range(int(outline.width() / 2) + 1):
        for j in range(int(outline.height() / 2) + 1):
            point = db.DPoint(outline.left + 2 * i, outline.bottom + 2 * j)
            space = db.DBox(point - room * 0.5, point + room * 0.5)
            if not outline.contains(space.p1) or not outline.contains(space.p2):
                continue
            if any(space.overlaps(box) for box in srams):
                continue
            distance = point.distance(outline.center())
            if best is None or distance < best[0]:
                best = (distance, point)
    return best[1] if best else outline.center()


def frame_path(box, width):
    corners = [box.p1, db.DPoint(box.left, box.top), box.p2, db.DPoint(box.right, box.bottom), box.p1]
    return db.DPath(corners, width)


def strip_window(cells, units, slices, width):
    # A window across the outer strip of the south-west slice, centred on its port buffers.
    name, box = min(slices.items(), key=lambda item: (item[1].bottom, item[1].left))
    strip = [cells[cell].center().y for cell, unit in units.items()
             if unit == PORT and cells[cell].right <= box.left + 1e-3 and box.bottom <= cells[cell].center().y <= box.top]
    if not strip:
        return None, None
    middle = sorted(strip)[len(strip) // 2]
    return name, db.DBox(box.left - 2.5, middle, box.left - 2.5 + width, middle)


def note_source(path, text):
    # Adds a PNG comment after the header chunk.
    try:
        with open(path, "rb") as handle:
            data = handle.read()
    except OSError as error:
        raise PictureError(f"no picture written to {path}: {error}")
    if data[:8] != b"\x89PNG\r\n\x1a\n" or data[12:16] != b"IHDR":
        raise PictureError(f"{path} is not a PNG")
    header_end = 8 + 12 + int.from_bytes(data[8:12], "big")
    body = b"Comment\0" + text.encode("latin-1")
    chunk = len(body).to_bytes(4, "big") + b"tEXt" + body + zlib.crc32(b"tEXt" + body).to_bytes(4, "big")
    with open(path, "wb") as handle:
        handle.write(data[:header_end] + chunk + data[header_end:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="top_def", required=True)
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=500)
    parser.add_argument("--largest-net", type=int, default=16)
    args = parser.parse_args()

    # LIBRARY
    macros = {}
    for path in args.lef:
        read_lef(path, macros)
    slice_macros = {}
    read_lef(args.slice_lef, slice_macros)
    if len(slice_macros) != 1:
        raise PictureError(f"{args.slice_lef}: expected one macro, found {len(slice_macros)}")
    slice_master, slice_view = next(iter(slice_macros.items()))
    macros.update(slice_macros)
    slice_width, slice_height = slice_view["size"]

    # SRAMS OF THE SLICE
    slice_die, slice_components = read_def(args.slice_def)
    if abs(slice_die.width() - slice_width) > 1e-3 or abs(slice_die.height() - slice_height) > 1e-3:
        raise PictureError(f"{args.slice_def}: die {slice_die.width()} x {slice_die.height()} um differs from "
                           f"{slice_master} in {args.slice_lef} ({slice_width} x {slice_height} um)")
    srams = []
    for name, master, x, y, orient in slice_components:
        if not master.startswith("fakeram"):
            continue
        if master not in macros:
            raise PictureError(f"no LEF for SRAM {master}")
        width, height = macros[master]["size"]
        place = placement(x - slice_die.left, y - slice_die.bottom, orient, width, height)
        pin_edge = db.DBox(0, 0, min(1.5, width / 6), height)  # the kit's SRAMs have every pin on the west edge
        srams.append((place * db.DBox(0, 0, width, height), place * pin_edge))
    if not srams:
        raise PictureError(f"{args.slice_def}: no SRAMs")

    # TOP
    die, components = read_def(args.top_def)
    pixel = die.width() / args.width
    drawing = [("die", die)]
    labels = []
    slices = {}
    cells = {}
    for name, master, x, y, orient in components:
        if master not in macros:
            raise PictureError(f"{args.top_def}: no LEF for {master} ({name})")
        width, height = macros[master]["size"]
        place = placement(x, y, orient, width, height)
        if master == slice_master:
            slices[name] = place * db.DBox(0, 0, width, height)
            drawing.append(("slice", slices[name]))
            for outline, pin_edge in srams:
                drawing.append(("sram", place * outline))
                drawing.append(("sram pins", place * pin_edge))
            room = db.DVector((7 * len(name) + 8) * pixel, 20 * pixel)
            labels.append(label(name, label_spot(slices[name], [place * box for box, edge in srams], room)))
        elif not macros[master]["class"].startswith(PHYSICAL):
            cells[name] = place * db.DBox(0, 0, width, height)
    if not slices:
        raise PictureError(f"{args.top_def}: no instance of {slice_master}")

    # SPINE UNITS
    units = {name: unit_of(name) for name in cells}
    named = [list(units.values()).count(unit) for unit in range(len(UNITS))]
    attribute(units, read_nets(args.top_def), args.largest_net)
    counts = [list(units.values()).count(unit) for unit in range(len(UNITS))]
    drawing += [(units[name], box) for name, box in cells.items()]

    # SPARE GROUPS
    # A group is a few um across, so each is ringed at 4 pixels out.
    groups = {}
    for name, box in cells.items():
        match = re.match(r"spare_(\d+)_", name)
        if match:
            groups[match.group(1)] = groups.get(match.group(1), db.DBox()) + box

    # LEGEND
    row = 15 * pixel
    swatch = 9 * pixel
    panel_top = die.bottom - 10 * pixel
    for unit, (title, prefixes, colour) in enumerate(UNITS):
        x = die.left + 4 * pixel
        y = panel_top - unit * row - swatch
        drawing.append((("detail", unit), db.DBox(x, y, x + swatch, y + swatch)))
        labels.append(label(f"{title} ({counts[unit]})", db.DPoint(x + swatch + 5 * pixel, y + swatch / 2),
                            db.HAlign.HAlignLeft))
    panel_bottom = panel_top - len(UNITS) * row

    # STRIP DETAIL
    # A port strip is under two pixels wide in the picture, so a window across one is drawn again, magnified,
    # beside the legend, and marked on the die.
    detail = db.DBox(die.center().x, panel_bottom, die.right - 4 * pixel, panel_top - 18 * pixel)
    slice_name, window = strip_window(cells, units, slices, 6.0)
    if window:
        magnification = detail.width() / window.width()
        window = window.enlarged(0, detail.height() / magnification / 2)
        into = db.DCplxTrans(magnification, 0, False, detail.left - window.left * magnification,
                             detail.bottom - window.bottom * magnification)
        for key, box in list(drawing):
            part = box & window
            if not part.empty() and part.area() > 0:
                drawing.append((("detail", key), into * part))
        drawing.append(("outside", detail))
        drawing.append(("frame", frame_path(window, pixel)))
        drawing.append(("frame", frame_path(detail, pixel)))
        labels.append(label(f"{slice_name} port strip, {magnification:.0f}x",
                            db.DPoint(detail.left, panel_top - 9 * pixel), db.HAlign.HAlignLeft))
    for box in groups.values():
        drawing.append(("spare ring", frame_path(box.enlarged(4 * pixel, 4 * pixel), 2 * pixel)))
    extent = db.DBox(die.left - 4 * pixel, panel_bottom - 4 * pixel, die.right + 4 * pixel, die.top + 4 * pixel)

    # STYLES
    # KLayout paints the layers in list order, so the back comes first. Cells have no edge colour of their own
    # in the die, where most are under a pixel, and the port buffers get a 3 pixel edge so that the strips
    # show. The detail draws every cell with a dark edge.
    shells = [("die", 0xFFFFFF, 0x7F8C8D), ("slice", 0xEEF2F6, DARK), ("sram", 0xBFC9D4, 0x34495E),
              ("sram pins", 0x34495E, 0x34495E)]
    styles = shells + [(unit, colour, colour, 3 if unit == PORT else 1) for unit, (_, _, colour) in enumerate(UNITS)]
    styles += [("outside", 0xD5D8DC, 0xD5D8DC)] + [(("detail", key), fill, edge) for key, fill, edge in shells]
    styles += [(("detail", unit), colour, DARK) for unit, (_, _, colour) in enumerate(UNITS)]
    styles += [("spare ring", 0xF1C40F, 0xB7950B, 2), ("frame", DARK, DARK), ("label", DARK, DARK)]

    # LAYOUT
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {style[0]: layout.layer(number + 1, 0) for number, style in enumerate(styles)}
    for key, shape in drawing:
        top.shapes(layers[key]).insert(shape)
    for text in labels:
        top.shapes(layers["label"]).insert(text)

    # RENDERING
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", f"#{DARK:06x}")
    view.set_config("default-font-size", "1")
    index = view.show_layout(layout, False)
    view.active_cellview().cell = top
    view.max_hier()
    for key, fill, edge, *width in styles:
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layers[key])}@{index + 1}"
        node.fill_color = fill
        node.frame_color = edge
        node.dither_pattern = 0
        node.width = width[0] if width else 1
        view.insert_layer(view.end_layers(), node)

    height = round(args.width * extent.height() / extent.width())
    if os.path.exists(args.out):
        os.remove(args.out)
    try:
        view.save_image_with_options(args.out, args.width, height, 0, 2, 0, extent, False)
    except RuntimeError as error:
        raise PictureError(str(error))
    note_source(args.out, f"Drawn by scripts/layout_picture.py from {args.top_def} and {args.slice_def}")
    print(f"layout_picture: {len(slices)} slices, {len(srams)} SRAMs each, "
          + f"{sum(counts)} spine cells (unit: by name/with neighbours): "
          + ", ".join(f"{title} {first}/{last}" for (title, _, _), first, last in zip(UNITS, named, counts))
          + f"; {len(groups)} spare groups; {args.width} x {height} px to {args.out}")


if __name__ == "__main__":
    try:
        main()
    except PictureError as error:
        print(f"layout_picture: {error}", file=sys.stderr)
        sys.exit(1)
