# Layout picture from layout_shapes.py's list (klayout -zz, variables shapes, out, width, height)
import pya

colours = {"die": 0x404040, "cell": 0xc8c8d0, "tap": 0x808080, "strap": 0x505050, "pin": 0xe00000,
           "group0": 0x3060e0, "group1": 0x20a0a0, "group2": 0x30b030, "group3": 0xd09000,
           "group4": 0xe05030, "group5": 0x9050d0, "group6": 0xe070b0, "group7": 0x606060}
order = ["cell", "tap", "group0", "group1", "group2", "group3", "group4", "group5", "group6", "group7",
         "strap", "pin", "die"]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(order, 1)}
with open(shapes) as stream:
    for text in stream:
        kind, *corners = text.split()
        box = pya.DBox(*(float(value) for value in corners))
        top.shapes(layers[kind]).insert(box)

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for kind, index in layers.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{order.index(kind) + 1}/0"
    properties.fill_color = colours[kind]
    properties.frame_color = colours[kind]
    properties.dither_pattern = 0
    properties.visible = kind != "die"
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(out, int(width), int(height))
