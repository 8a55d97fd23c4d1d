# ---------------------------------------------------------------------------
# gds_merge.py : routed top streamed to GDS with its macros
# ---------------------------------------------------------------------------
# Run by KLayout in batch mode with these variables (-rd NAME=VALUE):
# design_def, lefs, macro_gds and block_gds (each separated by spaces),
# cells_gds, tech (a .lyt file), top and gds.

import sys

import klayout.db as db

# Metal layers whose pin shapes (datatype 16) are copied to drawing (20),
# so that wires of the level above meet them as metal.
PIN_LAYERS = [67, 68, 69, 70, 71, 72]
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20

KIT_CELL_PREFIX = "sky130_fd_sc_hd__"


def fail(message):
    print(f"gds_merge: {message}")
    sys.exit(1)


def copy_pins(layout, cell):
    """Copy the cell's own pin shapes to drawing where drawing lacks them."""
    copied = 0
    for layer_number in PIN_LAYERS:
        pin_index = layout.find_layer(layer_number, PIN_DATATYPE)
        if pin_index is None:
            continue
        drawing_index = layout.layer(layer_number, DRAWING_DATATYPE)
        missing = db.Region(cell.shapes(pin_index)) - db.Region(cell.shapes(drawing_index))
        cell.shapes(drawing_index).insert(missing)
        copied += missing.count()
    return copied


# ---------------------------------------------------------------------------
# Reader options
# ---------------------------------------------------------------------------
# The technology gives the layer map. Its LEF paths count from the DEF's
# folder, so the LEFs are named here in full. Standard cells and SRAMs are
# taken from their GDS, not from their LEF outlines.
technology = db.Technology()
technology.load(tech)
options = technology.load_layout_options

macro_layouts = []
for path in [cells_gds] + macro_gds.split():
    macro_layout = db.Layout()
    macro_layout.read(path)
    macro_layouts.append(macro_layout)

lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False
lefdef.macro_layouts = macro_layouts
lefdef.macro_resolution_mode = 2
options.lefdef_config = lefdef

layout = db.Layout()
layout.read(design_def, options)

top_cell = layout.cell(top)
if top_cell is None:
    fail(f"no cell {top} in the DEF")

# ---------------------------------------------------------------------------
# Hardened blocks
# ---------------------------------------------------------------------------
# Each block's GDS replaces the cell that the DEF made for it. The GDS is
# read into the same layout, where cells that the top already holds under
# the same name (the kit's cells and the vias of the same technology) keep
# their one copy; the DEF's cell for the block is set aside first, so that
# the block comes in whole, and its instances are then moved over to it.
block_options = db.LoadLayoutOptions()
block_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for path in block_gds.split():
    source = db.Layout()
    source.read(path)
    if len(source.top_cells()) != 1:
        fail(f"{path} has {len(source.top_cells())} top cells, expected one")
    name = source.top_cells()[0].name
    placeholder = layout.cell(name)
    if placeholder is None:
        fail(f"the DEF places no {name}")
    placeholder.name = name + "_from_def"

    layout.read(path, block_options)
    block = layout.cell(name)
    if block is None or block.is_empty():
        fail(f"{name} came in empty from {path}")
    moved = 0
    for parent_index in list(placeholder.each_parent_cell()):
        parent = layout.cell(parent_index)
        for instance in [i for i in parent.each_inst() if i.cell_index == placeholder.cell_index()]:
            instance.cell_index = block.cell_index()
            moved += 1
    if moved == 0 or not placeholder.is_top():
        fail(f"{name} instances were not moved from the DEF's cell")
    layout.delete_cell(placeholder.cell_index())
    print(f"gds_merge: {name} from {path}, {moved} instances, {len(list(block.called_cells()))} cells below it, "
          f"{copy_pins(layout, block)} pin shapes copied to drawing")

# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------
# Every cell that the design uses must have come with shapes.
empty = []
for index in top_cell.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.startswith("VIA"):
        empty.append(cell.name)
if empty:
    fail(f"{len(empty)} cells have no layout: {' '.join(sorted(empty)[:10])}")

copied = copy_pins(layout, top_cell)

# ---------------------------------------------------------------------------
# Write the design's tree alone
# ---------------------------------------------------------------------------
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.select_cell(top_cell.cell_index())
layout.write(gds, save)

print(f"gds_merge: {top} with {len(top_cell.called_cells())} cells, {copied} pin shapes copied to drawing")
