# Placement picture from a list of boxes (klayout -b -r flow/image.py -rd boxes=FILE -rd out=PNG)
import pya

colors = {
    "die": 0xf4f4f4,
    "logic": 0xa8a8a8,
    "tap": 0xd8d8d8,
    "buffer": 0x30a050,
    "flop": 0x2060c0,
    "gate": 0xe08000,
    "macro": 0x303030,
    "blockage": 0xf0d0d0,
    "spare": 0xc01890,
    "pin": 0xd02020,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(colors)}
with open(boxes) as listing:
    for line in listing:
        kind, *numbers = line.split()
        x1, y1, x2, y2 = (int(round(float(value) / layout.dbu)) for value in numbers)
        top.shapes(layers[kind]).insert(pya.Box(x1, y1, x2, y2))

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for index, (kind, color) in enumerate(colors.items()):
    node = pya.LayerPropertiesNode()
    node.source = f"{index + 1}/0@1"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
box = top.dbbox()
width = int(width) if "width" in globals() else 1600
view.save_image(out, width, int(width * box.height() / box.width()))
