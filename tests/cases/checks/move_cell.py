import os
import re
import sys

import klayout.db as db

source_def, source_gds, out = sys.argv[1], sys.argv[2], sys.argv[3]
SITE = 54
SKIPPED = ("FILLER", "DECAP", "TAPCELL", "fakeram")

# DEF
# The first logic cell of the COMPONENTS section goes one site east.
with open(source_def) as handle:
    lines = handle.readlines()
units = None
moved = None
inside = False
for number, line in enumerate(lines):
    if line.startswith("UNITS DISTANCE MICRONS"):
        units = int(line.split()[3])
    if line.startswith("COMPONENTS "):
        inside = True
        continue
    if not inside or moved:
        continue
    found = re.match(r"(\s*- (\S+) (\S+) .*\+ PLACED \( )(-?\d+) (-?\d+)( \) \S+ ;\s*)$", line)
    if found and "\\" not in found.group(2) and not found.group(3).startswith(SKIPPED):
        moved = found.group(2)
        x = int(found.group(4))
        lines[number] = f"{found.group(1)}{x + SITE} {found.group(5)}{found.group(6)}"
if not moved or units is None:
    sys.exit(f"move_cell: no logic cell to move in {source_def}")

os.makedirs(out, exist_ok=True)
with open(os.path.join(out, "6_final.def"), "w") as handle:
    handle.writelines(lines)

# GDS
# The same instance, found by its DEF name, moves by the same distance.
layout = db.Layout()
layout.read(source_gds)
top = layout.top_cell()
scale = round(1 / (units * layout.dbu))
instances = [instance for instance in top.each_inst() if instance.property(1) == moved]
if len(instances) != 1:
    sys.exit(f"move_cell: {len(instances)} instances named {moved} in {source_gds}")
instances[0].transform(db.Trans(SITE * scale, 0))
layout.write(os.path.join(out, "6_final.gds"))
print(moved)
