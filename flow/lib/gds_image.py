"""Picture of a GDS for the documents.

klayout -zz -r flow/lib/gds_image.py -rd input=GDS -rd output=PNG -rd size=1200
    [-rd layers="126/0 134/0"] [-rd box="X1 Y1 X2 Y2"]

layers replaces the default set of drawn layers, and box (um) draws that window in place of the whole layout.
"""
import pya

view = pya.LayoutView()
view.load_layout(input, True)  # noqa: F821
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Activ, Metal2, Metal3, TopMetal2 (the pads and the top straps) and the seal ring
shown = {(10, 0), (30, 0), (1, 0), (39, 0), (134, 0)}
if "layers" in globals():
    shown = {tuple(int(part) for part in pair.split("/")) for pair in layers.split()}  # noqa: F821
iterator = view.begin_layers()
while not iterator.at_end():
    layer = iterator.current()
    key = (layer.source_layer, layer.source_datatype)
    layer.visible = key in shown
    view.set_layer_properties(iterator, layer)
    iterator.next()
if "box" in globals():
    view.zoom_box(pya.DBox(*[float(value) for value in box.split()]))  # noqa: F821
else:
    view.zoom_fit()
size = int(size)  # noqa: F821
view.save_image(output, size, size)  # noqa: F821
print(f"wrote {output}")  # noqa: F821
