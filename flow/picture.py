# ---------------------------------------------------------------------------
# picture.py : layout picture of a GDS for the documents
# ---------------------------------------------------------------------------
# Run as: klayout -zz -r flow/picture.py -rd gds=IN.gds -rd png=OUT.png -rd width=W

import klayout.db as db
import klayout.lay as lay

view = lay.LayoutView()
view.set_config('background-color', '#ffffff')
view.set_config('grid-visible', 'false')
view.set_config('text-visible', 'false')
view.load_layout(gds, 0)
view.max_hier()

# Signal metals and cell outlines; the met4 and met5 straps would hide them
shown = {(68, 20), (69, 20), (70, 20), (235, 4)}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = (properties.source_layer, properties.source_datatype) in shown
    view.set_layer_properties(layer, properties)
    layer.next()

box = view.cellview(0).cell.dbbox()
size = int(width)
height = int(size * box.height() / box.width())
view.zoom_box(box)
view.save_image(png, size, height)
