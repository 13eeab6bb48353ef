import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, png_file = sys.argv[1], sys.argv[2]

# Each kind of box is drawn on a layer of its own colour.
colours = {
    "die": 0x000000,
    "macro": 0x3060c0,
    "flop": 0xd04020,
    "buffer": 0x30a030,
    "logic": 0xb0b0b0,
    "pin": 0xe0a000,
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("image")
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(colours, start=1)}
with open(boxes_file) as boxes:
    for line in boxes:
        kind, *corners = line.split()
        x0, y0, x1, y1 = (float(value) for value in corners)
        shape = db.DBox(x0, y0, x1, y1)
        if kind == "die":
            top.shapes(layers[kind]).insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y0), db.DPoint(x1, y1),
                                                     db.DPoint(x0, y1), db.DPoint(x0, y0)], 0.2))
        else:
            top.shapes(layers[kind]).insert(shape)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "image"
for kind, colour in colours.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{list(colours).index(kind) + 1}/0@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 500, 800)
