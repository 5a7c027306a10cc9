import argparse
import os
import sys

import klayout.db as db

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LEFS = ["lef/asap7_tech_1x_201209.lef"] + [f"lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")] + [
    f"lef/{sram}.lef" for sram in ("fakeram_256x64", "fakeram_256x128", "fakeram7_256x32")
]
CELL_GDS = [f"gds/asap7sc7p5t_28_{vt}_220121a.gds" for vt in ("L", "R", "SL")]
BLACK_BOXES = ("fakeram",)  # the kit has no layout for its SRAMs
PIN, DRAWN = 251, 0

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# DEF
# The layer map is the platform's own. Its LEF paths are relative, so they are given here in full.
technology = db.Technology()
technology.load(os.path.join(KIT, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.join(KIT, lef) for lef in LEFS]
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# CELLS
# The abstracts that the DEF reader made are cleared, and the cells' layouts are read over them by name.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for gds in CELL_GDS:
    layout.read(os.path.join(KIT, gds))

empty = sorted(
    cell.name
    for cell in layout.each_cell()
    if cell.is_empty() and cell.cell_index() != top.cell_index() and not cell.name.startswith(BLACK_BOXES)
)
if empty:
    sys.exit(f"stream_gds: no layout for {', '.join(empty)}")

# The cell libraries bring every cell they hold: those that the design does not place are dropped.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

# PINS
# Pin shapes are drawn on the metal too, so that the wires of the level above join them in the GDS.
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != PIN:
        continue
    drawn = layout.layer(info.layer, DRAWN)
    shapes = top.shapes(index)
    for shape in shapes.each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            top.shapes(drawn).insert(shape)
            copied += 1

layout.write(args.out)
print(f"stream_gds: {args.out} with {layout.cells()} cells, {copied} pin shapes drawn on their metal")
