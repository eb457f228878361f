#!/usr/bin/python3
"""Die outline and channels between partitions"""

import argparse
import os
import re
import sys

PARTITIONS = ["u_tile0", "u_tile1", "u_tile2", "u_tile3", "u_agg"]
ASPECT_RANGE = (1.1, 1.3)
MAX_CHANNEL_UM = 10.0

failures = []


def report(ok, name, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, flags=re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, flags=re.M)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path):
    """Die area and the placed components with their masters and orientations."""
    units, die, components = None, None, []
    in_components = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            if len(numbers) != 4:
                raise ValueError(f"cannot read a rectangle from {line.strip()}")
            die = numbers
        elif words[0] == "COMPONENTS":
            in_components = True
        elif words[:2] == ["END", "COMPONENTS"]:
            break
        elif in_components and words[0] == "-":
            match = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", line)
            if match:
                components.append((words[1], words[2], float(match.group(2)), float(match.group(3)), match.group(4)))
    if units is None or die is None:
        raise ValueError("no UNITS or DIEAREA")
    scale = 1.0 / units
    die = [value * scale for value in die]
    components = [(name, master, x * scale, y * scale, orient) for name, master, x, y, orient in components]
    return die, components


def box(x, y, orient, size):
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def gap(first, second):
    """Axis and gap between two boxes that face each other, or None."""
    x_overlap = min(first[2], second[2]) - max(first[0], second[0])
    y_overlap = min(first[3], second[3]) - max(first[1], second[1])
    if x_overlap > 0 and y_overlap > 0:
        return "overlap", min(x_overlap, y_overlap), None
    if x_overlap > 0:
        low, high = sorted([first, second], key=lambda item: item[1])
        return "vertical", high[1] - low[3], (max(first[0], second[0]), low[3], min(first[2], second[2]), high[1])
    if y_overlap > 0:
        left, right = sorted([first, second], key=lambda item: item[0])
        return "horizontal", right[0] - left[2], (left[2], max(first[1], second[1]), right[0], min(first[3], second[3]))
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--def", dest="def_file", help="top DEF to read instead")
    parser.add_argument("--lef", nargs="*", help="partition abstracts to read instead")
    parser.add_argument("--aspect", nargs=2, type=float, metavar=("LOW", "HIGH"), default=ASPECT_RANGE,
                        help="the die's aspect range, for an implementation that sets its own")
    arguments = parser.parse_args()

    # Read the final top layout and the partitions' final abstracts
    path = arguments.def_file or os.path.join(arguments.build, "eue_top", "6_final.def")
    if not os.path.exists(path):
        report(False, "outline", f"cannot run: no top layout {path}")
        return 1
    print(f"outline: reading {path}")
    lefs = arguments.lef or [os.path.join(arguments.build, level, "views", f"{level}.lef") for level in ("eue_tile", "eue_agg")]
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    macro_lefs = [os.path.join(platform, f"{name}.lef") for name in ("fakeram_256x64",)]
    missing = [name for name in lefs + macro_lefs if not os.path.exists(name)]
    if missing:
        report(False, "outline", f"cannot run: missing abstracts {missing}")
        return 1
    for lef in lefs:
        if os.path.getmtime(lef) > os.path.getmtime(path):
            print(f"outline: note: {lef} is newer than {path}, so the top may hold an earlier outline of that partition")
    sizes = lef_sizes(lefs + macro_lefs)
    try:
        die, components = read_def(path)
    except (ValueError, IndexError) as error:
        report(False, "outline", f"cannot read {path}: {error}")
        return 1

    # Die aspect ratio
    width, height = die[2] - die[0], die[3] - die[1]
    ratio = max(width, height) / min(width, height)
    low, high = arguments.aspect
    report(low <= ratio <= high, "outline/aspect", f"die {width:.3f} x {height:.3f} um, {ratio:.3f}:1 (range {low} to {high})")

    # Partition outlines
    boxes = {}
    for name, master, x, y, orient in components:
        if name in PARTITIONS:
            if master not in sizes:
                report(False, f"outline/{name}", f"no abstract of {master}")
                continue
            boxes[name] = box(x, y, orient, sizes[master])
    for name in PARTITIONS:
        if name not in boxes:
            report(False, f"outline/{name}", "not placed in the top layout")
            continue
        left, bottom, right, top = boxes[name]
        inside = left >= die[0] and bottom >= die[1] and right <= die[2] and top <= die[3]
        report(inside, f"outline/{name}", f"({left:.3f}, {bottom:.3f}) to ({right:.3f}, {top:.3f}) um, "
               f"{right - left:.3f} x {top - bottom:.3f}{'' if inside else ', outside the die'}")

    # Channels: the space between two facing partitions holds the top's own macros or is a channel
    top_macros = [box(x, y, orient, sizes[master]) for name, master, x, y, orient in components
                  if master in sizes and name not in PARTITIONS]
    names = [name for name in PARTITIONS if name in boxes]
    channels = 0
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            facing = gap(boxes[first], boxes[second])
            if facing is None:
                continue
            axis, distance, space = facing
            label = f"channel/{first}-{second}"
            if axis == "overlap":
                report(False, label, f"the partitions overlap by {distance:.3f} um")
                continue
            between = [name for name in names if name not in (first, second)
                       and gap(boxes[name], space) and gap(boxes[name], space)[0] == "overlap"]
            if between:
                continue
            macros = [item for item in top_macros if gap(item, space) and gap(item, space)[0] == "overlap"]
            if macros:
                print(f"outline: {first} and {second} face across the top region ({distance:.3f} um, {len(macros)} top macros between)")
                continue
            channels += 1
            report(0 < distance <= MAX_CHANNEL_UM, label, f"{axis} channel of {distance:.3f} um (limit {MAX_CHANNEL_UM} um)")
    if channels == 0:
        report(False, "channel", "no channel found between partitions")

    print(f"outline: {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
