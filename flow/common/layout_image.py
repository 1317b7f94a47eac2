# Layout picture from layout_shapes.py's list, or the clock-tree picture from clock_shapes.py's
# (klayout -zz, variables shapes, out, width, height). A kind that starts with "flight" is a line
# from the first point to the second; every other kind is a box.
import pya

colours = {"die": 0x404040, "cell": 0xc8c8d0, "tap": 0x808080, "strap": 0x505050, "pin": 0xe00000,
           "group0": 0x3060e0, "group1": 0x20a0a0, "group2": 0x30b030, "group3": 0xd09000,
           "group4": 0xe05030, "group5": 0x9050d0, "group6": 0xe070b0, "group7": 0x606060,
           "partition": 0xd8d8e0, "flight_gated": 0xe09000, "flight_tree": 0x30a030, "flight_trunk": 0xd02020,
           "buffer": 0x208020, "gate": 0xc07000, "trunk": 0xb00000}
line_widths = {"flight_gated": 0.3, "flight_tree": 0.4, "flight_trunk": 1.0}
order = ["cell", "tap", "partition", "group0", "group1", "group2", "group3", "group4", "group5", "group6", "group7",
         "strap", "flight_gated", "flight_tree", "flight_trunk", "buffer", "gate", "trunk", "pin", "die"]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(order, 1)}
with open(shapes) as stream:
    for text in stream:
        kind, *corners = text.split()
        x1, y1, x2, y2 = (float(value) for value in corners)
        if kind in line_widths:
            top.shapes(layers[kind]).insert(pya.DPath([pya.DPoint(x1, y1), pya.DPoint(x2, y2)], line_widths[kind]))
        else:
            top.shapes(layers[kind]).insert(pya.DBox(x1, y1, x2, y2))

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
