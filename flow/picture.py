# Draws the boxes that picture.tcl lists, one layer per kind
import os
import pya

styles = {
    "die": (0x000000, 1, 1),
    "M9": (0xb0b0b0, 0, 0),
    "M8": (0xd8d8d8, 0, 0),
    "M7": (0xe8c8f0, 0, 0),
    "M6": (0xf0e0b0, 0, 0),
    "M5": (0xd0f0d0, 0, 0),
    "macro": (0xe07070, 0, 1),
    "logic": (0x5080d0, 0, 0),
    "buffer": (0x40b0b0, 0, 0),
    "flop": (0x203080, 0, 0),
    "tap": (0xa0a0a0, 0, 0),
    "pin": (0x000000, 0, 0),
}
order = ["M9", "M8", "M7", "M6", "M5", "macro", "tap", "logic", "buffer", "flop", "pin", "die"]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("PLACED")
layers = {kind: layout.layer(index + 1, 0, kind) for index, kind in enumerate(order)}
with open(os.environ["BOXES"]) as boxes:
    for line in boxes:
        kind, x0, y0, x1, y1 = line.split()
        if kind in layers:
            top.shapes(layers[kind]).insert(pya.Box(int(x0), int(y0), int(x1), int(y1)))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
for kind in order:
    colour, hollow, width = styles[kind]
    properties = pya.LayerPropertiesNode()
    properties.source = f"{order.index(kind) + 1}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if hollow else 0
    properties.width = width
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PNG"], int(os.environ.get("WIDTH", "700")), int(os.environ.get("HEIGHT", "1000")))
