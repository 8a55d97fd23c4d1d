# ---------------------------------------------------------------------------
# gds.py : a level's GDS with its top cell and every cell below drawn
# ---------------------------------------------------------------------------
# Run as: klayout -zz -r tests/handoff/gds.py -rd gds=IN.gds -rd top=NAME

import sys

import klayout.db as db

layout = db.Layout()
layout.read(gds)

top_names = [cell.name for cell in layout.top_cells()]
print(f"handoff: {len(top_names)} top cells: {' '.join(top_names[:5])}")
top_cell = layout.cell(top)
if top_cell is None:
    print(f"handoff: FAIL no cell {top} in {gds}")
    sys.exit(1)

# A cell that is referenced but not defined reads as a ghost cell.
missing = []
empty = []
below = [layout.cell(index) for index in top_cell.called_cells()]
for cell in [top_cell] + below:
    if cell.is_ghost_cell():
        missing.append(cell.name)
    elif cell.is_empty():
        empty.append(cell.name)

failed = False
if missing:
    print(f"handoff: FAIL {len(missing)} cells referenced but not defined: {' '.join(missing[:10])}")
    failed = True
if empty:
    print(f"handoff: FAIL {len(empty)} empty cells: {' '.join(empty[:10])}")
    failed = True
if failed:
    sys.exit(1)

box = top_cell.dbbox()
print(f"handoff: RESULT {top} with {len(below)} cells below it, {box.width():.2f} x {box.height():.2f} um")
