import os
import sys
import klayout.db as db
import klayout.lay as lay

colours = {
    "die": (0x000000, 0xffffff),
    "core": (0x808080, 0xffffff),
    "blockage": (0xc08080, 0xf4e0e0),
    "pad": (0x606060, 0xd8d8d8),
    "sram": (0x3050a0, 0xb8c8ec),
    "cell": (0x909090, 0xc8c8c8),
    "port_register": (0xb03020, 0xe07050),
    "spare": (0x006000, 0x20c020),
    "used_spare": (0xa00000, 0xff2020),
    "changed_wire": (0x0000c0, 0x2060ff),
    "output_register": (0x805000, 0xffb000),
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("top")
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(colours, start=1)}
with open(sys.argv[1]) as boxes:
    for line in boxes:
        kind, *corners = line.split()
        box = db.DBox(*map(float, corners))
        top.shapes(layers[kind]).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for kind, (frame, fill) in colours.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{list(colours).index(kind) + 1}/0"
    node.frame_color = frame
    node.fill_color = fill
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
if len(sys.argv) > 4:
    view.zoom_box(db.DBox(*map(float, sys.argv[4].split(","))))
else:
    view.zoom_fit()
size = int(sys.argv[3]) if len(sys.argv) > 3 else 1000
view.save_image(sys.argv[2], size, size)
