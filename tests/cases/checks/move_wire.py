import os
import sys

import klayout.db as db

source_gds, layer_text, out_gds = sys.argv[1], sys.argv[2], sys.argv[3]
cell_name = sys.argv[4] if len(sys.argv) > 4 else None
STEP_UM = 0.08
POWER_NETS = ("VDD", "VSS")

# WIRE
# The first signal wire drawn in the top cell itself on the layer, or in the named cell, moves one step across
# its own direction.
layer, datatype = (int(field) for field in layer_text.split("/"))
layout = db.Layout()
layout.read(source_gds)
cell = layout.cell(cell_name) if cell_name else layout.top_cell()
if cell is None:
    sys.exit(f"move_wire: no cell {cell_name} in {source_gds}")
index = layout.find_layer(layer, datatype)
if index is None:
    sys.exit(f"move_wire: no layer {layer_text} in {source_gds}")

wire = None
for shape in cell.shapes(index).each():
    net = shape.property(1)
    if shape.is_path() and net is not None and net not in POWER_NETS:
        wire = shape
        break
if wire is None:
    sys.exit(f"move_wire: no signal wire on {layer_text} in cell {cell.name} of {source_gds}")

box = wire.bbox()
step = round(STEP_UM / layout.dbu)
shift = db.Trans(step, 0) if box.height() > box.width() else db.Trans(0, step)
print(f"{wire.property(1)} {box}")
wire.transform(shift)

os.makedirs(os.path.dirname(os.path.abspath(out_gds)), exist_ok=True)
layout.write(out_gds)
