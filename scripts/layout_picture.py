# =============================================================================
# layout_picture.py
# PNG of a placed database, cells coloured by unit
# =============================================================================
"""Usage: layout_picture.py DUMP.txt OUT.png [--group LABEL=REGEX ...] [--width N]

DUMP.txt comes from scripts/dump_layout.tcl. Cells take the colour of the
first group whose pattern matches their instance name."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

PALETTE = ["#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#8c564b", "#e377c2",
           "#17becf", "#bcbd22", "#7f7f7f", "#393b79", "#637939", "#8c6d31", "#843c39"]
OTHER_COLOUR = "#c7c7c7"
MACRO_COLOUR = "#444444"
PIN_COLOUR = "#000000"


def read_dump(path):
    rows = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words:
                continue
            if words[0] not in ("die", "blockage", "cell", "macro", "physical", "pin") or len(words) < 5:
                sys.exit(f"layout_picture: {path}:{number}: unreadable line")
            name = words[5].replace("\\", "") if len(words) > 5 else ""
            rows.append((words[0], *map(float, words[1:5]), name))
    if not any(row[0] == "die" for row in rows):
        sys.exit(f"layout_picture: {path} has no die line")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dump")
    parser.add_argument("png")
    parser.add_argument("--group", action="append", default=[])
    parser.add_argument("--width", type=int, default=800)
    arguments = parser.parse_args()

    groups = []
    for entry in arguments.group:
        label, _, pattern = entry.partition("=")
        groups.append((label, re.compile(pattern)))

    rows = read_dump(arguments.dump)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")

    def layer(number):
        return layout.layer(number, 0)

    def box(x0, y0, x1, y1):
        return db.DBox(x0, y0, x1, y1)

    # Layers: 1 die, 2 blockages, 3 other cells, 4 macros, 5 pins, 6 supply
    # pins, 10 and up the groups
    counts = [0] * len(groups)
    for kind, x0, y0, x1, y1, name in rows:
        if kind == "die":
            top.shapes(layer(1)).insert(box(x0, y0, x1, y1))
        elif kind == "blockage":
            top.shapes(layer(2)).insert(box(x0, y0, x1, y1))
        elif kind == "macro":
            top.shapes(layer(4)).insert(box(x0, y0, x1, y1))
        elif kind == "pin" and name in ("VDD", "VSS"):
            top.shapes(layer(6)).insert(box(x0, y0, x1, y1))
        elif kind == "pin":
            top.shapes(layer(5)).insert(box(x0, y0, x1, y1))
        elif kind == "cell":
            target = 3
            for index, (label, pattern) in enumerate(groups):
                if pattern.search(name):
                    target = 10 + index
                    counts[index] += 1
                    break
            top.shapes(layer(target)).insert(box(x0, y0, x1, y1))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)

    def show(number, fill, frame, pattern=0, width=1):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0"
        properties.fill_color = int(fill[1:], 16)
        properties.frame_color = int(frame[1:], 16)
        properties.dither_pattern = pattern
        properties.width = width
        view.insert_layer(view.end_layers(), properties)

    show(1, "#ffffff", "#000000", pattern=1, width=2)
    show(2, "#ff0000", "#ff0000", pattern=5)
    show(3, OTHER_COLOUR, OTHER_COLOUR)
    for number, (label, _) in enumerate(groups):
        colour = PALETTE[number % len(PALETTE)]
        show(10 + number, colour, colour)
    show(4, MACRO_COLOUR, "#ffffff", pattern=0, width=2)
    show(6, "#e8e8e8", "#b0b0b0", pattern=1)
    show(5, PIN_COLOUR, PIN_COLOUR)
    view.max_hier()
    view.zoom_fit()

    die = [row for row in rows if row[0] == "die"][0]
    width = arguments.width
    height = max(200, int(width * (die[4] - die[2]) / (die[3] - die[1])))
    view.save_image(arguments.png, width, height)
    for (label, _), count, number in zip(groups, counts, range(len(groups))):
        print(f"layout_picture: {PALETTE[number % len(PALETTE)]} {label}: {count} cells")
    print(f"layout_picture: wrote {arguments.png} ({width} x {height})")


if __name__ == "__main__":
    main()
