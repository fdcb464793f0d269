# ==============================================================================
# layout_picture.py : PNG of the boxes that layout_picture.tcl writes
# ==============================================================================

# klayout -zz -r scripts/layout_picture.py -rd boxes=X.txt -rd png=X.png

import pya

colours = {"die": 0x808080, "macro": 0x3060c0, "cell": 0x40a040, "flop": 0xe0a020, "pin": 0xe03030,
           "new": 0xc020c0}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}
for index, kind in enumerate(colours):
    layers[kind] = layout.layer(index + 1, 0)

with open(boxes) as handle:
    for line in handle:
        kind, *values = line.split()
        x0, y0, x1, y1 = (float(value) for value in values)
        # Pins and new cells are drawn larger, so that they show at this scale
        if kind in ("pin", "new"):
            x0, y0, x1, y1 = x0 - 0.3, y0 - 0.3, x1 + 0.3, y1 + 0.3
        top.shapes(layers[kind]).insert(pya.DBox(x0, y0, x1, y1))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
for kind, colour in colours.items():
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % (list(colours).index(kind) + 1)
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if kind != "die" else 1
    if kind == "die":
        properties.fill_color = 0xffffff
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
bbox = layout.top_cell().dbbox()
width = 640
height = int(width * bbox.height() / bbox.width())
view.save_image(png, width, height)
