#!/usr/bin/env python3
# ------------------------------------------------------------------------
# spare_picture.py
# Picture of a level's spare clusters and used spares
# ------------------------------------------------------------------------

import argparse
import os
import re

import klayout.db as db
import klayout.lay as lay

# Layer, fill colour and frame colour of each kind of box
STYLES = {
    "outline": (1, 0xffffff, 0x000000),
    "macro":   (2, 0xd8d8d8, 0x808080),
    "cell":    (3, 0xeef3fa, 0xeef3fa),
    "cluster": (4, 0x9ecae1, 0x2171b5),
    "used":    (5, 0xe6550d, 0xa63603),
    "changed": (6, 0x31a354, 0x006d2c),
}


def read_def(path):
    """Die box, and each component's master, origin and orientation (DBU)."""
    die = None
    components = {}
    inside = False
    for line in open(path):
        match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if match:
            die = tuple(int(value) for value in match.groups())
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            inside = False
        elif inside:
            match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match:
                name = match.group(1).replace("\\", "")
                components[name] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
    return die, components


def read_sizes(paths, units):
    """Macro and cell sizes from LEF files, in DBU."""
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            match = re.match(r"\s*MACRO (\S+)", line)
            if match:
                macro = match.group(1)
            match = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
            if match and macro:
                sizes[macro] = (round(float(match.group(1)) * units), round(float(match.group(2)) * units))
    return sizes


def main():
    parser = argparse.ArgumentParser(description="Picture of a level's spare clusters and used spares")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--used", required=True, help="used spares, one a line")
    parser.add_argument("--changed", nargs="*", default=[], help="base cells whose pins the change rewires")
    parser.add_argument("--title", required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    units = 1000
    die, components = read_def(arguments.def_path)
    sizes = read_sizes(arguments.lef, units)
    used = {line.split()[0] for line in open(arguments.used) if line.strip() and not line.startswith("#")}

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("picture")
    layers = {kind: layout.layer(number, 0) for kind, (number, _, _) in STYLES.items()}
    top.shapes(layers["outline"]).insert(db.Box(*die))

    for name, (master, x, y, orient) in components.items():
        width, height = sizes.get(master, (0, 0))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + width, y + height)
        if name.startswith("spare_c"):
            kind = "used" if name in used else "cluster"
        elif name in arguments.changed:
            kind = "changed"
        elif width * height > 400 * units * units * 100:
            kind = "macro"
        else:
            continue
        # Markers grow with the die, so that a cell still shows on the top.
        grow = {"used": (die[2] - die[0]) // 400, "changed": (die[2] - die[0]) // 400,
                "cluster": (die[2] - die[0]) // 800}.get(kind, 0)
        top.shapes(layers[kind]).insert(box.enlarged(grow, grow))

    layout.write(arguments.output + ".gds")
    view = lay.LayoutView()
    index = view.load_layout(arguments.output + ".gds", False)
    view.max_hier()
    view.clear_layers()
    for kind, (number, fill, frame) in STYLES.items():
        properties = lay.LayerProperties()
        properties.source = f"{number}/0@{index + 1}"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 0
        properties.width = 2 if kind in ("used", "changed", "outline") else 1
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.zoom_fit()
    height = round(arguments.width * (die[3] - die[1]) / (die[2] - die[0])) + 40
    view.save_image(arguments.output, arguments.width, height)
    os.remove(arguments.output + ".gds")


if __name__ == "__main__":
    main()
