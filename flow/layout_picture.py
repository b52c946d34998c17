"""Picture of the routed layout."""

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

# Layers drawn, with their fill and frame colours
# The routing layers below met4 are left out, so that the memories, the notch and the grid read
# at this scale.
LAYERS = [
    ("prBoundary", 235, 4, "#d0d0d0", "#808080"),
    ("met3", 70, 20, "#b0c4e8", "#b0c4e8"),
    ("met4", 71, 20, "#e8b0b0", "#e8b0b0"),
    ("met5", 72, 20, "#a0d0a0", "#60a060"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--limit-kb", type=int, default=300)
    args = parser.parse_args()

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(args.gds, True)
    view.max_hier()
    view.clear_layers()
    for name, layer, datatype, fill, frame in LAYERS:
        props = lay.LayerPropertiesNode()
        props.source = f"{layer}/{datatype}@1"
        props.name = name
        props.fill_color = int(fill[1:], 16)
        props.frame_color = int(frame[1:], 16)
        props.dither_pattern = 0
        props.transparent = True
        view.insert_layer(view.end_layers(), props)
    view.zoom_fit()

    # Shrink the picture until it fits the size limit
    box = view.active_cellview().layout().top_cell().dbbox()
    width = args.width
    while True:
        height = int(width * box.height() / box.width())
        view.save_image(args.out, width, height)
        size = os.path.getsize(args.out) // 1024
        print(f"picture: {args.out}, {width} x {height} pixels, {size} KB")
        if size <= args.limit_kb:
            return 0
        if width <= 400:
            print(f"picture: FAIL, over {args.limit_kb} KB at the smallest size")
            return 1
        width = int(width * 0.8)


if __name__ == "__main__":
    sys.exit(main())
