"""Picture of a routed level's GDS, M2 to M6 (M7 to M9 hold the top's
dense supply straps, which would hide everything else).

usage: gds_image.py LAYOUT.gds OUT.png WIDTH HEIGHT [X1 Y1 X2 Y2]
"""
import sys

import klayout.db as db
import klayout.lay as lay

# ASAP7 drawing layers (layer, datatype) and their colours
LAYERS = [
    ("M2", 20, 0x4060ff),
    ("M3", 30, 0x40c040),
    ("M4", 40, 0xe0a000),
    ("M5", 50, 0xd04040),
    ("M6", 60, 0xa040d0),
]


def main(source, target, width, height, window):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(source, True)
    layout = view.cellview(index).layout()
    view.clear_layers()
    for name, number, colour in LAYERS:
        layer = layout.find_layer(number, 0)
        if layer is None:
            sys.exit(f"gds_image.py: {source} has no {name} ({number}/0)")
        props = lay.LayerPropertiesNode()
        props.source = f"{number}/0@{index + 1}"
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 1
        props.name = name
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    if window:
        view.zoom_box(db.DBox(*window))
    else:
        view.zoom_fit()
    view.save_image(target, width, height)
    print(f"gds_image.py: {target} written")


if __name__ == "__main__":
    if len(sys.argv) not in (5, 9):
        sys.exit("usage: gds_image.py LAYOUT.gds OUT.png WIDTH HEIGHT [X1 Y1 X2 Y2]")
    window = [float(value) for value in sys.argv[5:]]
    main(sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4]), window)
