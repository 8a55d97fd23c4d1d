# ---------------------------------------------------------------------------
# gds_merge.py : routed DEF streamed to GDS with the kit's cells
# ---------------------------------------------------------------------------
# Run by KLayout in batch mode with these variables (-rd NAME=VALUE):
# design_def, lefs (separated by spaces), cells_gds, tech (a .lyt file),
# top and gds.

import sys

import klayout.db as db

# Metal layers whose pin shapes (datatype 16) are copied to drawing (20),
# so that wires of the level above meet them as metal.
PIN_LAYERS = [67, 68, 69, 70, 71, 72]
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20


def fail(message):
    print(f"gds_merge: {message}")
    sys.exit(1)


# ---------------------------------------------------------------------------
# Reader options
# ---------------------------------------------------------------------------
# The technology gives the layer map. Its LEF paths count from the DEF's
# folder, so the LEFs are named here in full, and the cells are taken from
# the kit's GDS rather than from their LEF outlines.
technology = db.Technology()
technology.load(tech)
options = technology.load_layout_options

cells = db.Layout()
cells.read(cells_gds)

lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False
lefdef.macro_layouts = [cells]
lefdef.macro_resolution_mode = 2
options.lefdef_config = lefdef

# ---------------------------------------------------------------------------
# Read and check
# ---------------------------------------------------------------------------
layout = db.Layout()
layout.read(design_def, options)

top_cell = layout.cell(top)
if top_cell is None:
    fail(f"no cell {top} in the DEF")

# Every cell that the design uses must have come with shapes from the GDS.
empty = []
for index in top_cell.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.startswith("VIA"):
        empty.append(cell.name)
if empty:
    fail(f"{len(empty)} cells have no layout: {' '.join(sorted(empty)[:10])}")

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
copied = 0
for layer_number in PIN_LAYERS:
    pin_index = layout.find_layer(layer_number, PIN_DATATYPE)
    if pin_index is None:
        continue
    drawing_index = layout.layer(layer_number, DRAWING_DATATYPE)
    shapes = top_cell.shapes(pin_index)
    for shape in shapes.each(db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths):
        top_cell.shapes(drawing_index).insert(shape)
        copied += 1

# ---------------------------------------------------------------------------
# Write the design's tree alone
# ---------------------------------------------------------------------------
# The kit's GDS brings every cell of the library; only those under the top
# cell are written, without time stamps so that a rerun gives the same file.
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
save.select_cell(top_cell.cell_index())
layout.write(gds, save)

print(f"gds_merge: {top} with {len(top_cell.called_cells())} cells, {copied} pin shapes copied to drawing")
