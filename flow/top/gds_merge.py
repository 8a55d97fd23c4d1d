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
# Each block's GDS replaces the cell that the DEF made for it. Its standard
# cells are the kit's, so they map onto the cells already read and bring no
# second copy; its own cells (vias and the block itself) come in as new
# cells, renamed where a name is taken.
for path in block_gds.split():
    source = db.Layout()
    source.read(path)
    if len(source.top_cells()) != 1:
        fail(f"{path} has {len(source.top_cells())} top cells, expected one")
    source_top = source.top_cells()[0]
    target = layout.cell(source_top.name)
    if target is None:
        fail(f"the DEF places no {source_top.name}")
    target.clear()

    mapping = db.CellMapping()
    mapping.for_single_cell(layout, target.cell_index(), source, source_top.cell_index())
    for index in source_top.called_cells():
        cell = source.cell(index)
        existing = layout.cell(cell.name)
        if cell.name.startswith(KIT_CELL_PREFIX) and existing is not None:
            cell.clear()
            mapping.map(index, existing.cell_index())
    mapping.create_missing_mapping(layout, source)
    target.copy_tree_shapes(source_top, mapping)
    print(f"gds_merge: {source_top.name} from {path}, {copy_pins(layout, target)} pin shapes copied to drawing")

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
