import argparse
import os
import sys

import klayout.db as db

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
SRAMS = ("fakeram_256x64", "fakeram_256x128", "fakeram7_256x32")
LEFS = ["lef/asap7_tech_1x_201209.lef"] + [f"lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")] + [
    f"lef/{sram}.lef" for sram in SRAMS
]
CELL_GDS = [f"gds/asap7sc7p5t_28_{vt}_220121a.gds" for vt in ("L", "R", "SL")]
PIN, DRAWN = 251, 0

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--slice-lef", required=True)
parser.add_argument("--slice-gds", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()


def same_shapes(first, second):
    for index in first.layout().layer_indexes():
        info = first.layout().get_info(index)
        other = second.layout().find_layer(info)
        mine = db.Region(first.begin_shapes_rec(index))
        theirs = db.Region(second.begin_shapes_rec(other)) if other is not None else db.Region()
        if not (mine ^ theirs).is_empty():
            return False
    return True


# DEF
# The layer map is the platform's own. Its LEF paths are relative, so they are given here in full, with the
# slice's abstract.
technology = db.Technology()
technology.load(os.path.join(KIT, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.join(KIT, lef) for lef in LEFS] + [os.path.abspath(args.slice_lef)]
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

# SLICE
# The slice's layout is copied into its cleared cell. Its cells of the kit are the ones just read, its SRAMs
# stay empty, and a via of its own that differs from the top's of the same name is renamed.
slice_layout = db.Layout()
slice_layout.read(args.slice_gds)
slice_top = slice_layout.top_cell()
target = layout.cell("mcl_slice")
if target is None or slice_top.name != "mcl_slice":
    sys.exit(f"stream_gds: the DEF has no mcl_slice, or the slice's GDS holds {slice_top.name}")
mapping = {slice_top.cell_index(): target.cell_index()}
renamed = 0
for cell in slice_layout.each_cell():
    if cell.cell_index() == slice_top.cell_index():
        continue
    existing = layout.cell(cell.name)
    if existing is not None and (not cell.name.startswith("VIA") or same_shapes(cell, existing)):
        mapping[cell.cell_index()] = existing.cell_index()
        continue
    name = cell.name if existing is None else f"mcl_slice_{cell.name}"
    renamed += existing is not None
    copy = layout.create_cell(name)
    copy.copy_shapes(cell)
    mapping[cell.cell_index()] = copy.cell_index()
target.copy_shapes(slice_top)
for instance in slice_top.each_inst():
    array = instance.dcell_inst.dup()
    array.cell_index = mapping[instance.cell_index]
    target.insert(array)

empty = sorted(
    cell.name
    for cell in layout.each_cell()
    if cell.is_empty() and cell.cell_index() != top.cell_index() and cell.name not in SRAMS
)
if empty:
    sys.exit(f"stream_gds: no layout for {', '.join(empty)}")

# The cell libraries bring every cell they hold: those that the design does not place are dropped.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

# PINS
# Pin shapes are drawn on the metal too, as in the slice's GDS.
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != PIN:
        continue
    drawn = layout.layer(info.layer, DRAWN)
    for shape in top.shapes(index).each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            top.shapes(drawn).insert(shape)
            copied += 1

layout.write(args.out)
placed = sum(1 for instance in top.each_inst() if instance.cell.name == "mcl_slice")
print(f"stream_gds: {args.out} with {layout.cells()} cells, {placed} slices, {renamed} slice vias renamed, "
      f"{copied} pin shapes drawn on their metal")
