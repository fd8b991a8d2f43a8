"""Draw the global router's congestion report over the die and its macros, as a PNG."""

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "scripts"))
from def_components import read_components


def read_def(path):
    """Die area and the placed blocks of a DEF, in microns."""
    die, components = read_components(path)
    if die is None:
        sys.exit(f"congestion map: no DIEAREA in {path}")
    blocks = [(master, x, y, orient) for _, master, x, y, status, orient in components if status]
    return die, blocks


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--report", required=True, help="congestion report of the global router")
    parser.add_argument("--macro-lefs", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, blocks = read_def(args.def_file)
    sizes = read_sizes(args.macro_lefs)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("congestion")
    die_layer = layout.layer(1, 0)
    macro_layer = layout.layer(2, 0)
    # Gcells over the adjusted capacity by 1, 2 to 3, and 4 tracks or more
    levels = [layout.layer(10, 0), layout.layer(11, 0), layout.layer(12, 0)]

    top.shapes(die_layer).insert(db.DBox(*die))
    for master, x, y, orient in blocks:
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        top.shapes(macro_layer).insert(db.DBox(x, y, x + width, y + height))

    counted = 0
    pattern = re.compile(r"congestion:(\d+)")
    box_pattern = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    congestion = None
    with open(args.report) as handle:
        for line in handle:
            match = pattern.search(line)
            if match:
                congestion = int(match.group(1))
                continue
            match = box_pattern.search(line)
            if match and congestion is not None:
                level = 0 if congestion <= 1 else 1 if congestion <= 3 else 2
                top.shapes(levels[level]).insert(db.DBox(*[float(value) for value in match.groups()]))
                counted += 1
                congestion = None

    # RENDER
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.max_hier()
    styles = [(die_layer, "#000000", 1, False), (macro_layer, "#9090b0", 1, True),
              (levels[0], "#f0c000", 0, True), (levels[1], "#f07000", 0, True),
              (levels[2], "#d00000", 0, True)]
    for layer, color, width, filled in styles:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        colour = int(color[1:], 16)
        properties.frame_color = colour
        properties.fill_color = colour if filled else 0xffffff
        properties.width = max(width, 1)
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.zoom_box(db.DBox(*die).enlarged(2.0, 2.0))
    height = int(args.width * (die[3] - die[1] + 4) / (die[2] - die[0] + 4))
    view.save_image(args.out, args.width, height)
    print(f"congestion map: {counted} gcells over the adjusted capacity, drawn to {args.out}")


if __name__ == "__main__":
    main()
