#!/usr/bin/env python3
# =============================================================================
# gds_picture.py
# PNG of a routed GDS, metal layers only
# =============================================================================

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

# ASAP7 GDS layers of M1 to M9 and their colours, lowest first
METALS = [
    (19, "M1", 0x808080),
    (20, "M2", 0x3070ff),
    (30, "M3", 0xff4040),
    (40, "M4", 0x30c030),
    (50, "M5", 0xe0a000),
    (60, "M6", 0xc040c0),
    (70, "M7", 0x00b0b0),
    (80, "M8", 0x806040),
    (90, "M9", 0x404040),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--bottom-layer", default="M3", help="lowest metal drawn")
    parser.add_argument("--top-layer", default="M7", help="highest metal drawn")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    if top is None:
        print(f"{arguments.gds}: no single top cell", file=sys.stderr)
        return 1
    box = top.dbbox()
    if box.empty():
        print(f"{arguments.gds}: empty top cell", file=sys.stderr)
        return 1
    height = max(1, round(arguments.width * box.height() / box.width()))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    index = view.load_layout(arguments.gds, True)
    view.max_hier()
    view.clear_layers()

    names = [name for _, name, _ in METALS]
    for layer in (arguments.bottom_layer, arguments.top_layer):
        if layer not in names:
            print(f"unknown layer {layer}", file=sys.stderr)
            return 1
    first = names.index(arguments.bottom_layer)
    last = names.index(arguments.top_layer)
    for number, name, colour in METALS[first : last + 1]:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@{index + 1}"
        properties.name = name
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        properties.width = 0
        view.insert_layer(view.end_layers(), properties)

    view.zoom_box(box)
    view.save_image(arguments.png, arguments.width, height)
    print(f"{arguments.png}: {arguments.width} x {height} px, {box.width():.1f} x {box.height():.1f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
