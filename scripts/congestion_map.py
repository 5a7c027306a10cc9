import argparse
import csv
import os
import sys

import klayout.db as db
import klayout.lay as lay

MAP_COLUMNS = ["x0", "y0", "x1", "y1", "vertical_demand", "vertical_capacity", "horizontal_demand",
               "horizontal_capacity", "block_edge"]
OUTLINE_COLUMNS = ["kind", "name", "x0", "y0", "x1", "y1"]

# Usage steps, each up to and including its bound
STEPS = [
    (0.5, "up to 50%", 0xEEF1F5),
    (0.8, "50 to 80%", 0x9CC3E0),
    (1.0, "80 to 100%", 0xF4D03F),
    (1.2, "100 to 120%", 0xE67E22),
    (float("inf"), "over 120%", 0xB03A2E),
]
EDGE = 0x8C959D
DARK = 0x1B2631
ROUTER = 0x000000
ESTIMATE = 0x7D3C98

WIDTH = 500
HEIGHT = 880
MARGIN = 10
DIE_WIDTH = 290
TOP = HEIGHT - 44
SPINE_BOTTOM = 50


class MapError(Exception):
    pass


def read_table(path, columns):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle))
    except OSError as error:
        raise MapError(f"cannot read {path}: {error}")
    if not rows or rows[0] != columns:
        raise MapError(f"{path}: the header is not {','.join(columns)}")
    if len(rows) < 2:
        raise MapError(f"{path}: no rows")
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(columns):
            raise MapError(f"{path}:{number}: unparsed line: {','.join(row)}")
        yield number, row


def usage(vertical_demand, vertical_capacity, horizontal_demand, horizontal_capacity):
    worst = 0.0
    for demand, capacity in ((vertical_demand, vertical_capacity), (horizontal_demand, horizontal_capacity)):
        if capacity > 0:
            worst = max(worst, demand / capacity)
        elif demand > 0:
            return float("inf")
    return worst


def read_map(path):
    cells = []
    for number, row in read_table(path, MAP_COLUMNS):
        try:
            x0, y0, x1, y1, *loads = map(float, row[:8])
            edge = int(row[8])
        except ValueError:
            raise MapError(f"{path}:{number}: unparsed line: {','.join(row)}")
        cells.append((db.DBox(x0, y0, x1, y1), None if edge else usage(*loads)))
    return cells


def read_outlines(path):
    found = {"die": [], "block": [], "router": [], "estimate": []}
    for number, row in read_table(path, OUTLINE_COLUMNS):
        kind, name = row[:2]
        if kind not in found:
            raise MapError(f"{path}:{number}: unknown kind {kind}")
        try:
            box = db.DBox(*map(float, row[2:]))
        except ValueError:
            raise MapError(f"{path}:{number}: unparsed line: {','.join(row)}")
        found[kind].append((name, box))
    for kind in ("die", "router", "estimate"):
        if len(found[kind]) != 1:
            raise MapError(f"{path}: expected one {kind} row, found {len(found[kind])}")
    if not found["block"]:
        raise MapError(f"{path}: no block outlines")
    return found


def step_of(value):
    for index, (bound, _, _) in enumerate(STEPS):
        if value <= bound:
            return index
    return len(STEPS) - 1


def frame_path(box, width):
    corners = [box.p1, db.DPoint(box.left, box.top), box.p2, db.DPoint(box.right, box.bottom), box.p1]
    return db.DPath(corners, width)


def marker(box, pixels, least):
    # Keep a mark visible where the area is under a few pixels.
    grow = max(0.0, (least - box.width() * pixels) / 2 / pixels)
    return box.enlarged(grow, max(0.0, (least - box.height() * pixels) / 2 / pixels))


def label(string, x, y, align=db.HAlign.HAlignLeft):
    text = db.DText(string, db.DTrans(db.DVector(x, y)))
    text.halign = align
    text.valign = db.VAlign.VAlignCenter
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--map", required=True)
    parser.add_argument("--outlines", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--run")
    parser.add_argument("--spine", nargs=2, type=float, default=[165.0, 215.0], metavar=("X0", "X1"))
    args = parser.parse_args()

    cells = read_map(args.map)
    outlines = read_outlines(args.outlines)
    design, die = outlines["die"][0]
    router_text, router_box = outlines["router"][0]
    estimate_text, estimate_box = outlines["estimate"][0]

    # PANELS
    # The die on the left, and on the right the spine magnified over a window centred on the router's
    # tightest area.
    die_scale = DIE_WIDTH / die.width()
    die_panel = db.DCplxTrans(die_scale, 0, False, MARGIN - die.left * die_scale,
                              TOP - die.height() * die_scale - die.bottom * die_scale)
    spine_left = MARGIN + DIE_WIDTH + 12
    spine_width = WIDTH - MARGIN - spine_left
    spine_scale = spine_width / (args.spine[1] - args.spine[0])
    spine_height = (TOP - SPINE_BOTTOM) / spine_scale
    middle = router_box.center().y
    bottom = min(max(die.bottom, middle - spine_height / 2), die.top - spine_height)
    window = db.DBox(args.spine[0], bottom, args.spine[1], bottom + spine_height)
    spine_panel = db.DCplxTrans(spine_scale, 0, False, spine_left - window.left * spine_scale,
                                SPINE_BOTTOM - window.bottom * spine_scale)

    # GCELLS
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("congestion")
    keys = ["edge"] + list(range(len(STEPS))) + ["block", "window", "router", "estimate", "label"]
    layers = {key: layout.layer(number + 1, 0) for number, key in enumerate(keys)}
    regions = {key: db.Region() for key in ["edge"] + list(range(len(STEPS)))}
    counts = [0] * len(STEPS)
    runs = []
    for box, value in cells:
        key = "edge" if value is None else step_of(value)
        if value is not None:
            counts[key] += 1
        if runs and runs[-1][0] == key and runs[-1][1].right == box.left and runs[-1][1].bottom == box.bottom:
            runs[-1][1].right = box.right
        else:
            runs.append((key, box))
    for key, box in runs:
        regions[key].insert((die_panel * box).to_itype(layout.dbu))
        part = box & window
        if not part.empty() and part.area() > 0:
            regions[key].insert((spine_panel * part).to_itype(layout.dbu))
    for key, region in regions.items():
        top.shapes(layers[key]).insert(region.merged())

    # OUTLINES AND MARKS
    texts = []
    for name, box in outlines["block"]:
        top.shapes(layers["block"]).insert(die_panel * box)
        centre = die_panel * box.center()
        texts.append(label(name, centre.x, centre.y, db.HAlign.HAlignCenter))
        part = box & window
        if not part.empty() and part.area() > 0:
            top.shapes(layers["block"]).insert(spine_panel * part)
    top.shapes(layers["window"]).insert(frame_path(die_panel * window, 1))
    top.shapes(layers["window"]).insert(frame_path(spine_panel * window, 1))
    for key, box in (("router", router_box), ("estimate", estimate_box)):
        top.shapes(layers[key]).insert(frame_path(marker(die_panel * box, 1, 7), 1.5))
        if window.contains(box.center()):
            top.shapes(layers[key]).insert(frame_path(marker(spine_panel * box, 1, 9), 1.5))

    # TEXT
    texts.append(label(f"{design}, global route usage", MARGIN, HEIGHT - 14))
    texts.append(label(args.stage + (f", run {args.run}" if args.run else ""), MARGIN, HEIGHT - 29))
    texts.append(label(f"spine, {spine_scale / die_scale:.1f}x", spine_left, SPINE_BOTTOM - 12))
    texts.append(label(f"x {window.left:.0f} to {window.right:.0f} um", spine_left, SPINE_BOTTOM - 26))
    texts.append(label(f"y {window.bottom:.0f} to {window.top:.0f} um", spine_left, SPINE_BOTTOM - 40))
    row = 17
    swatch = 10
    legend_top = TOP - die.height() * die_scale - 20
    entries = [(("step", index), text) for index, (_, text, _) in enumerate(STEPS)]
    entries.append((("step", "edge"), "block edge, not rated"))
    entries.append((("mark", "router"), f"router's tightest area, {router_text}"))
    entries.append((("mark", "estimate"), f"map's tightest gcell, {estimate_text}"))
    for number, ((kind, key), text) in enumerate(entries):
        y = legend_top - number * row
        box = db.DBox(MARGIN, y - swatch / 2, MARGIN + swatch, y + swatch / 2)
        if kind == "step":
            top.shapes(layers[key]).insert(box.to_itype(layout.dbu))
            top.shapes(layers["window"]).insert(frame_path(box, 0.5))
        else:
            top.shapes(layers[key]).insert(frame_path(box, 1.5))
        texts.append(label(text, MARGIN + swatch + 6, y))
    notes = legend_top - len(entries) * row - 8
    lines = ["Usage: nets whose guides cover a",
             "gcell over its free tracks, the",
             "larger of M3+M5+M7 and M2+M4+M6.",
             "",
             f"Router: {router_text} at ({router_box.center().x:.1f}, {router_box.center().y:.1f}) um",
             f"Map: {estimate_text} at ({estimate_box.center().x:.1f}, {estimate_box.center().y:.1f}) um"]
    for number, line in enumerate(lines):
        if line:
            texts.append(label(line, MARGIN, notes - number * 14))
    for text in texts:
        top.shapes(layers["label"]).insert(text)

    # RENDERING
    # KLayout marks each text's origin with a dot in its layer's frame colour, so the label layer is white and
    # the texts take their colour from text-color. Layers are painted in list order, so the hotter steps go
    # over the cooler ones and a single hot gcell still shows where the die panel puts several in one pixel.
    styles = [("edge", EDGE, EDGE, 0, 1)]
    styles += [(index, colour, colour, 0, 1) for index, (_, _, colour) in enumerate(STEPS)]
    styles += [("block", DARK, DARK, 1, 1), ("window", DARK, DARK, 0, 1), ("router", ROUTER, ROUTER, 0, 1),
               ("estimate", ESTIMATE, ESTIMATE, 0, 1), ("label", 0xFFFFFF, 0xFFFFFF, 0, 1)]
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", f"#{DARK:06x}")
    view.set_config("default-font-size", "1")
    index = view.show_layout(layout, False)
    view.active_cellview().cell = top
    view.max_hier()
    for key, fill, edge, pattern, width in styles:
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layers[key])}@{index + 1}"
        node.fill_color = fill
        node.frame_color = edge
        node.dither_pattern = pattern
        node.width = width
        view.insert_layer(view.end_layers(), node)
    if os.path.exists(args.out):
        os.remove(args.out)
    try:
        view.save_image_with_options(args.out, WIDTH, HEIGHT, 0, 1, 0, db.DBox(0, 0, WIDTH, HEIGHT), False)
    except RuntimeError as error:
        raise MapError(str(error))
    if not os.path.isfile(args.out) or os.path.getsize(args.out) == 0:
        raise MapError(f"no picture written to {args.out}")
    rated = sum(counts)
    print(f"congestion_map: {len(cells)} gcells, {len(cells) - rated} on block edges; "
          + ", ".join(f"{text} {count}" for (_, text, _), count in zip(STEPS, counts))
          + f"; {WIDTH} x {HEIGHT} px to {args.out}")


if __name__ == "__main__":
    try:
        main()
    except MapError as error:
        print(f"congestion_map: {error}", file=sys.stderr)
        sys.exit(1)
