"""Render a layout of coloured boxes into a PNG, for the run records' pictures."""

import os

import klayout.lay as lay


def save_picture(layout, colours, png_file, width, height, hollow=()):
    """Save a layout whose layer N/0 holds the Nth of colours, a list of (kind, 0xRRGGBB), first
    on top. Kinds in hollow are drawn as frames with a light fill. The layout goes through a
    temporary OASIS file beside the picture."""
    oasis_file = png_file.rsplit(".", 1)[0] + ".oas"
    layout.write(oasis_file)
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.load_layout(oasis_file, True)
    view.clear_layers()
    for number, (kind, colour) in enumerate(colours):
        props = lay.LayerProperties()
        props.source = f"{number}/0@1"
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 1 if kind in hollow else 0
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    view.save_image(png_file, width, height)
    os.remove(oasis_file)
