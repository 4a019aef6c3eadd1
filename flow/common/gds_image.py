"""Render a GDS to a small PNG, metal layers only, each in a colour of its own.

Usage: $PYTHON_EXE flow/common/gds_image.py GDS PNG PIXELS
"""
import sys

import klayout.lay as lay

# ASAP7 drawing layers M1 to M9, lowest first, so that upper metals are drawn over lower ones.
METALS = [
    (19, 0x808080), (20, 0x3060ff), (30, 0x20c040), (40, 0xff9020), (50, 0xe02020),
    (60, 0xa040e0), (70, 0x20c0c0), (80, 0xc0c020), (90, 0xffffff),
]


def main():
    gds, png, pixels = sys.argv[1], sys.argv[2], int(sys.argv[3])
    view = lay.LayoutView()
    view.load_layout(gds, False)
    view.clear_layers()
    for layer, colour in METALS:
        node = lay.LayerPropertiesNode()
        node.source = f"{layer}/0@1"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 1
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#000000")
    view.max_hier()
    view.zoom_fit()

    # The picture keeps the die's shape along its longer side.
    box = view.active_cellview().cell.dbbox()
    if box.width() >= box.height():
        width, height = pixels, max(1, round(pixels * box.height() / box.width()))
    else:
        width, height = max(1, round(pixels * box.width() / box.height())), pixels
    view.save_image(png, width, height)
    print(f"Wrote {png} ({width} x {height}) from {gds}")


if __name__ == "__main__":
    main()
