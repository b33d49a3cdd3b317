# Bad inputs for the top metal check
import os
import sys

import klayout.db as db

gds = os.environ.get("REPORT_GDS", "build/flow/final.gds")
folder = os.environ["SPOIL_FOLDER"]
os.makedirs(folder, exist_ok=True)
if not os.path.isfile(gds):
    print(f"spoil_top_metal: cannot read {gds}")
    sys.exit(1)

print(f"Reading {gds}")
layout = db.Layout()
layout.read(gds)
top = layout.top_cell()

# Draw one 10 um square on TopMetal2 in the middle of the block
box = top.bbox()
center = box.center()
half = int(5.0 / layout.dbu)
square = db.Box(center.x - half, center.y - half, center.x + half, center.y + half)
top_metal2 = layout.layer(134, 0)
top.shapes(top_metal2).insert(square)
layout.write(f"{folder}/top_metal2.gds")
print(f"Wrote {folder}/top_metal2.gds with a TopMetal2 square at {center.x * layout.dbu:.1f}, {center.y * layout.dbu:.1f} um")
top.shapes(top_metal2).clear()

# Remove every TopMetal1 shape
for index in layout.layer_indexes():
    if layout.get_info(index).layer == 126:
        layout.clear_layer(index)
layout.write(f"{folder}/no_top_metal1.gds")
print(f"Wrote {folder}/no_top_metal1.gds without TopMetal1")
