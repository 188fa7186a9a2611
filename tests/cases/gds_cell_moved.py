"""A copy of a GDS with one standard cell of its top cell moved 3 um east."""

import sys

import klayout.db as db

source, copy = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()

# The lowest, then leftmost, logic cell, so that every run spoils the same one
candidates = []
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("sg13g2_") and not name.startswith(("sg13g2_fill", "sg13g2_antenna")):
        box = instance.bbox()
        candidates.append((box.bottom, box.left, name, instance))
if not candidates:
    sys.exit(f"gds_cell_moved: no standard cell in {source}")
bottom, left, name, instance = min(candidates, key=lambda candidate: candidate[:3])

step = int(round(3.0 / layout.dbu))
instance.transform(db.Trans(step, 0))
layout.write(copy)
print(f"gds_cell_moved: {name} at ({left * layout.dbu:.2f}, {bottom * layout.dbu:.2f}) um moved 3 um east in {copy}")
