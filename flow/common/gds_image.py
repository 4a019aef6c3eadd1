"""Render a GDS to a small PNG with the platform's layer colours.

Usage: $PYTHON_EXE flow/common/gds_image.py GDS LYP PNG PIXELS
"""
import sys

import klayout.lay as lay


def main():
    gds, lyp, png, pixels = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])
    view = lay.LayoutView()
    view.load_layout(gds, True)
    view.load_layer_props(lyp)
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
