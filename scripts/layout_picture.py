#!/usr/bin/env python3
"""Draw a GDS as a PNG with KLayout's view and the kit's layer colours.

usage: layout_picture.py GDS LYP PNG [WIDTH_PX]

Only M2 to M5 are shown, so that the routing reads at a small size under the supply straps. Needs the klayout Python module (the machine's $PYTHON_EXE).
"""

import re
import sys

import klayout.db as db
import klayout.lay as lay


# the signal layers, under the supply straps of M6 to M9, and the macros' boundary
SHOWN = {"M2": 0x4060c0, "M3": 0x40a040, "M4": 0xc04040, "M5": 0xd09020}


def main(gds, lyp, png, width_px=1400):
    view = lay.LayoutView()
    view.load_layout(gds, True)
    view.load_layer_props(lyp)
    view.max_hier()
    shown = 0
    layers = view.begin_layers()
    while not layers.at_end():
        props = layers.current()
        name = props.name or ""
        found = re.search(r"\b(M[0-9]) drawing$", name)
        keep = found is not None and found.group(1) in SHOWN
        props.visible = keep
        if keep:
            props.fill_color = props.frame_color = SHOWN[found.group(1)]
            props.dither_pattern = 0
            props.transparent = False
        shown += keep
        view.set_layer_properties(layers, props)
        layers.next()
    if shown == 0:
        raise SystemExit("layout_picture.py: no metal layer found in " + lyp)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    view.zoom_fit()
    box = view.active_cellview().layout().top_cell().dbbox()
    height_px = max(1, int(width_px * box.height() / box.width()))
    view.save_image(png, width_px, height_px)
    print(f"layout_picture.py: {png}, {width_px} x {height_px} px, {shown} layers shown")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4]) if len(sys.argv) > 4 else 1400)
