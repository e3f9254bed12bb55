"""Routed layout as a PNG."""

import sys

import klayout.lay as lay

gds_file, png_file = sys.argv[1], sys.argv[2]

# show the routing layers named on the command line, as GDS layer numbers
shown = {(int(layer), 0) for layer in sys.argv[3].split(",")}

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
print(f"layout_picture: reading {gds_file}", flush=True)
view.load_layout(gds_file, True)
view.max_hier()

layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = (properties.source_layer, properties.source_datatype) in shown
    layer.next()

view.zoom_fit()
view.save_image(png_file, 900, 820)
print(f"layout_picture: wrote {png_file}")
