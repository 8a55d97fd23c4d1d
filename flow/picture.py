# ---------------------------------------------------------------------------
# picture.py : layout picture of a GDS without fill
# ---------------------------------------------------------------------------
# Run as: klayout -zz -r flow/picture.py -rd gds=IN.gds -rd png=OUT.png
#         -rd width=W -rd layers=met1,met2,met3

import fnmatch

import klayout.db as db
import klayout.lay as lay

view = lay.LayoutView()
view.set_config('background-color', '#ffffff')
view.set_config('grid-visible', 'false')
view.set_config('text-visible', 'false')
view.load_layout(gds, 0)
layout = view.cellview(0).layout()

# Filler, decap and tap cells cover every free site and hide the placement,
# so they are taken out of the picture with all their instances.
hidden_cells = ['sky130_fd_sc_hd__fill_*', 'sky130_fd_sc_hd__decap_*', 'sky130_fd_sc_hd__tapvpwrvgnd_*']
for cell in list(layout.each_cell()):
    if any(fnmatch.fnmatch(cell.name, pattern) for pattern in hidden_cells):
        layout.delete_cell(cell.cell_index())

# One level of hierarchy: cells, macros and partitions are drawn as their
# outlines, and the wires of the level itself in full.
view.set_config('inst-color', '#9a9a9a')
view.set_config('min-inst-label-size', '100000')
view.min_hier_levels = 0
view.max_hier_levels = 1

# The signal metals asked for, in light stipples. The upper straps would
# hide the rest.
styles = {
    (68, 20): ('#6b8fb3', 0, 0),
    (69, 20): ('#1f5fa8', 0, 0),
    (70, 20): ('#c0282d', 0, 0),
    (71, 20): ('#2f855a', 0, 0),
}
metal_layers = {'met1': (68, 20), 'met2': (69, 20), 'met3': (70, 20), 'met4': (71, 20)}
shown = set()
for name in layers.split(','):
    shown.add(metal_layers[name])

layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    source = (properties.source_layer, properties.source_datatype)
    properties.visible = source in shown
    if source in styles:
        colour, pattern, frame = styles[source]
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(colour[1:], 16) if frame else 0xffffff
        properties.dither_pattern = pattern
        properties.transparent = not frame
        properties.width = frame
    view.set_layer_properties(layer, properties)
    layer.next()

box = view.cellview(0).cell.dbbox()
size = int(width)
height = int(size * box.height() / box.width())
view.zoom_box(box)
view.save_image(png, size, height)
