# Top metal check of the block's GDS
import os
import sys

import klayout.db as db

# Layer numbers from the kit's layer map
TOP_METAL1 = 126
TOP_METAL2 = 134

gds = os.environ.get("REPORT_GDS", "build/flow/final.gds")
if not os.path.isfile(gds):
    print(f"check_top_metal: cannot read {gds}")
    sys.exit(1)

print(f"Reading {gds}")
layout = db.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    print(f"check_top_metal: cannot read {gds}: {error}")
    sys.exit(1)

tops = list(layout.each_top_cell())
if len(tops) != 1:
    names = [layout.cell(index).name for index in tops]
    print(f"check_top_metal: expected one top cell, found {names}")
    sys.exit(1)
top = layout.cell(tops[0])
print(f"Top cell {top.name}, {layout.cells()} cells")


# Count the shapes on one GDS layer, every datatype, through the hierarchy
def count_shapes(layer_number):
    total = 0
    holders = set()
    for index in layout.layer_indexes():
        if layout.get_info(index).layer != layer_number:
            continue
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            total += 1
            holders.add(layout.cell(shapes.cell_index()).name)
            shapes.next()
    return total, sorted(holders)


failures = 0

# TopMetal2 belongs to the top level
count, holders = count_shapes(TOP_METAL2)
if count:
    print(f"  FAIL  {count} shapes on TopMetal2 ({TOP_METAL2}), in {holders[:5]}")
    failures += 1
else:
    print(f"  pass  no shapes on TopMetal2 ({TOP_METAL2})")

# The grid's TopMetal1 straps must be there
count, holders = count_shapes(TOP_METAL1)
if count:
    print(f"  pass  {count} shapes on TopMetal1 ({TOP_METAL1}), in {holders[:5]}")
else:
    print(f"  FAIL  no shapes on TopMetal1 ({TOP_METAL1})")
    failures += 1

# Signal routing above Metal5 is judged by sign-off's routing check on
# the database, since the GDS no longer tells signal from supply.
if failures:
    print(f"check_top_metal: {failures} failed")
    sys.exit(1)
print("check_top_metal: all passed")
