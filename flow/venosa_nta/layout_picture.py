"""Render a small picture of a routed layout for the run records.

Usage: layout_picture.py LAYOUT.gds LAYERS.lyp OUT.png [WIDTH]

Draws the whole die with the kit's layer colours, with only the routing
layers met1 to met4 and the cell boundaries shown, so that the macros, the
logic columns and the routing density show at a glance. Fill and the met5
straps are hidden.
"""
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    gds, lyp, out = sys.argv[1:4]
    width = int(sys.argv[4]) if len(sys.argv) > 4 else 1400
    view = lay.LayoutView()
    view.load_layout(gds, True)
    view.load_layer_props(lyp)
    view.max_hier()
    shown = {(68, 20), (69, 20), (70, 20), (71, 20), (235, 4)}
    layer = view.begin_layers()
    while not layer.at_end():
        props = layer.current()
        props.visible = (props.source_layer, props.source_datatype) in shown
        view.set_layer_properties(layer, props)
        layer.next()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.zoom_fit()
    box = view.active_cellview().cell.dbbox()
    height = max(200, int(width * box.height() / box.width()))
    view.save_image(out, width, height)
    print(f"layout picture: {out} ({width} x {height})")


if __name__ == "__main__":
    main()
