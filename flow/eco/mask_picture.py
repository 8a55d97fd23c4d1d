# ---------------------------------------------------------------------------
# mask_picture.py : picture of the metal that an ECO changed
# ---------------------------------------------------------------------------
# Run as: klayout -zz -r flow/eco/mask_picture.py -rd old=OLD.gds -rd new=NEW.gds
#         -rd top=CELL -rd png=OUT.png -rd width=W

import klayout.db as db
import klayout.lay as lay

old_layout = db.Layout()
old_layout.read(old)
new_layout = db.Layout()
new_layout.read(new)
old_top = old_layout.cell(top)
new_top = new_layout.cell(top)

# Changed shapes of each metal and via layer, drawn on the die's outline
picture = db.Layout()
picture.dbu = new_layout.dbu
canvas = picture.create_cell(top)
colours = {}
styles = [((67, 44), 0x000000), ((68, 20), 0x6b8fb3), ((68, 44), 0x000000), ((69, 20), 0x1f5fa8),
          ((69, 44), 0x000000), ((70, 20), 0xc0282d), ((70, 44), 0x000000), ((71, 20), 0x2f855a)]
for (number, datatype), colour in styles:
    old_index = old_layout.find_layer(number, datatype)
    new_index = new_layout.find_layer(number, datatype)
    old_shapes = db.Region(old_top.begin_shapes_rec(old_index)) if old_index is not None else db.Region()
    new_shapes = db.Region(new_top.begin_shapes_rec(new_index)) if new_index is not None else db.Region()
    target = picture.layer(number, datatype)
    canvas.shapes(target).insert(old_shapes ^ new_shapes)
    colours[(number, datatype)] = colour

outline = picture.layer(235, 4)
canvas.shapes(outline).insert(new_top.bbox())

view = lay.LayoutView()
view.set_config('background-color', '#ffffff')
view.set_config('grid-visible', 'false')
view.show_layout(picture, False)
view.add_missing_layers()
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    source = (properties.source_layer, properties.source_datatype)
    colour = colours.get(source, 0x404040)
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.width = 3 if source == (235, 4) else 1
    if source == (235, 4):
        properties.dither_pattern = 1
    view.set_layer_properties(layer, properties)
    layer.next()

view.max_hier_levels = 1
view.zoom_fit()
box = new_top.dbbox()
height = int(int(width) * box.height() / box.width())
view.save_image(png, int(width), height)
print(f"mask_picture: {png}, {int(width)} x {height} pixels")
