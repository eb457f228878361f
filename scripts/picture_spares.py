#!/usr/bin/env python3
"""Picture of a level's spare cells"""

import argparse
import glob
import os
import re

import klayout.db as db
import klayout.lay as lay

# Layer, fill colour and frame colour of each kind of cell
STYLES = {
    "macro": (1, 0xc8c8c8, 0x808080),
    "cell": (2, 0x9ab0c8, 0x9ab0c8),
    "spare": (3, 0xe08020, 0xe08020),
    "used": (4, 0xd01010, 0xd01010),
}


def lef_sizes(paths):
    """Width and height in um of every macro in the LEF files."""
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    """Units, die box and components (name, master, x, y, orientation)."""
    units, die, components, inside = 1000, None, [], False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            die = [int(value) for value in re.findall(r"-?\d+", line)][:4]
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            inside = False
        elif inside:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", line)
            if match:
                components.append((match.group(1).replace("\\", ""), match.group(2), int(match.group(3)),
                                   int(match.group(4)), match.group(5)))
    if die is None:
        raise SystemExit(f"picture_spares: {path} has no DIEAREA")
    return units, die, components


def main():
    parser = argparse.ArgumentParser(description="Draw a level's cells, macros and spare cells from its DEF.")
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--lef", action="append", default=[], help="LEF of partitions or other macros")
    parser.add_argument("--used", help="file of spare names that a change uses, drawn apart")
    parser.add_argument("--width", type=int, default=800)
    arguments = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    sizes = lef_sizes(sorted(glob.glob(os.path.join(platform, "*.lef"))) + arguments.lef)
    used = set(open(arguments.used).read().split()) if arguments.used else set()
    units, die, components = read_def(arguments.def_file)

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("picture")
    layers = {kind: layout.layer(number, 0) for kind, (number, _, _) in STYLES.items()}
    counts = dict.fromkeys(STYLES, 0)
    for name, master, x, y, orientation in components:
        if master not in sizes:
            raise SystemExit(f"picture_spares: no LEF size for {master}")
        width, height = (round(value * units) for value in sizes[master])
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        if re.match(r"(FILLER|DECAP|TAPCELL)", master):
            continue
        if name.startswith("spare_"):
            kind = "used" if name in used else "spare"
        elif height > 0.27 * units * 1.5:
            kind = "macro"
        else:
            kind = "cell"
        top.shapes(layers[kind]).insert(db.Box(x, y, x + width, y + height))
        counts[kind] += 1

    # Draw the macros first and the spares last, so that they stay on top
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "picture"
    for kind in ("macro", "cell", "spare", "used"):
        number, fill, frame = STYLES[kind]
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(db.DBox(die[0] / units, die[1] / units, die[2] / units, die[3] / units))
    height = round(arguments.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(arguments.output, arguments.width, height)
    print(f"picture_spares: {counts['spare'] + counts['used']} spares ({counts['used']} used), "
          f"{counts['cell']} cells, {counts['macro']} macros into {arguments.output}")


if __name__ == "__main__":
    main()
