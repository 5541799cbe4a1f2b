"""Renders a GDS to a PNG with KLayout's default layer colours.

Run with the Python that has the klayout module:
python3 scripts/gds_picture.py LAYOUT.gds OUTPUT.png [WIDTH [LAYERS]]
LAYERS is a comma-separated list of GDS layer numbers to show (all by default).
"""

import sys

import klayout.lay as lay


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 960

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(sys.argv[1], True)
    view.max_hier()

    # the top straps hide the cells and signal wires, so a routed picture can leave them out
    if len(sys.argv) > 4:
        shown = {int(number) for number in sys.argv[4].split(",")}
        for layer in view.each_layer():
            layer.visible = layer.source_layer in shown
    view.zoom_fit()

    box = view.box()
    height = int(width * box.height() / box.width())
    view.save_image(sys.argv[2], width, height)
    print(f"gds_picture: {sys.argv[2]}, {width} x {height} pixels")


if __name__ == "__main__":
    main()
