"""A small picture of a routed layout, drawn from its GDS with KLayout's Python module.

usage: $PYTHON_EXE scripts/gds_picture.py LAYOUT.gds PICTURE.png [WIDTH]

Only the upper routing layers are drawn, so that the picture shows the macros' outlines, the
signal wiring above the cells and the power mesh: M4 to M7 by their ASAP7 GDS numbers, and M8
and M9 faintly.
"""
import sys

import klayout.db as db
import klayout.lay as lay

# ASAP7 GDS layer numbers (layer, datatype) with the colours to draw them in.
LAYERS = [
    ((40, 0), 0x4575b4, "M4"),
    ((50, 0), 0x91bfdb, "M5"),
    ((60, 0), 0xfdae61, "M6"),
    ((70, 0), 0xd73027, "M7"),
    ((80, 0), 0xbbbbbb, "M8"),
    ((90, 0), 0x999999, "M9"),
]
BOUNDARY = (235, 0)


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__.strip().splitlines()[2])
    gds, picture = sys.argv[1:3]
    width = int(sys.argv[3]) if len(sys.argv) == 4 else 900
    view = lay.LayoutView()
    view.load_layout(gds, False)
    view.max_hier()
    layout = view.cellview(0).layout()
    found = 0
    for (number, datatype), colour, name in LAYERS:
        if layout.find_layer(number, datatype) is None:
            continue
        found += 1
        props = lay.LayerPropertiesNode()
        props.source = f"{number}/{datatype}@1"
        props.name = name
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 1 if name in ("M8", "M9") else 0
        props.transparent = name in ("M8", "M9")
        view.insert_layer(view.end_layers(), props)
    if found < 4:
        sys.exit(f"gds_picture: only {found} of the routing layers are in {gds}")
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-text-transform", "false")
    view.set_config("cell-box-visible", "false")
    box = view.cellview(0).cell.dbbox()
    view.zoom_box(box)
    height = max(1, int(width * box.height() / box.width()))
    view.save_image(picture, width, height)
    print(f"gds_picture: {picture}, {width} x {height} pixels, {found} layers")


if __name__ == "__main__":
    main()
