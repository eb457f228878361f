#!/usr/bin/env python3
"""Corner order of the partitions' timing views.

A partition's view of one corner is written in a session of its own. With
several corners loaded, the fast view takes the slow corner's delays, which
hides hold misses at the top. For each view folder this check reads the
slow, typical and fast Liberty views and, for every output arc (pin, related
pin, timing type), requires the fast delay below the typical and the typical
below the slow, at the smallest and at the largest table value. The clock
tree path arcs are compared in the same way. The SDC that wrote each view
must hold no set_driving_cell, which would count the clock port's driver
into every arc.

Usage: check_views.py FOLDER [FOLDER ...]
A folder holds DESIGN_slow.lib and DESIGN_fast.lib, and may hold
DESIGN_typical.lib and the SDC of each corner.
"""

import glob
import os
import re
import sys

CORNERS = ("fast", "typical", "slow")
DELAY_TABLES = ("cell_rise", "cell_fall")
DELAY_TYPES = ("rising_edge", "falling_edge", "combinational",
               "min_clock_tree_path", "max_clock_tree_path")


def read_arcs(path):
    """Return {(pin, related pin, timing type): (lowest, highest)} of delay tables."""
    arcs = {}
    pin = None
    arc = None
    table = None
    numbers = []
    depth = 0
    pin_depth = None
    arc_depth = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text)
            if match:
                pin = match.group(1)
                pin_depth = depth
            elif re.match(r'timing\s*\(\s*\)\s*\{', text):
                if pin is None:
                    raise ValueError("%s:%d: timing group outside a pin" % (path, number))
                arc = {"related": None, "type": "combinational", "values": []}
                arc_depth = depth
            elif arc is not None:
                match = re.match(r'related_pin\s*:\s*"?([^";]+)"?\s*;', text)
                if match:
                    arc["related"] = match.group(1)
                match = re.match(r'timing_type\s*:\s*([a-z_]+)\s*;', text)
                if match:
                    arc["type"] = match.group(1)
                match = re.match(r'([a-z_]+)\s*\([^)]*\)\s*\{', text)
                if match:
                    table = match.group(1)
                    numbers = []
                if table in DELAY_TABLES and "values" in text or (
                        table in DELAY_TABLES and numbers and text.startswith('"')):
                    for value in re.findall(r'-?[0-9.]+(?:e-?[0-9]+)?', text.split("values")[-1]):
                        numbers.append(float(value))
            depth += text.count("{") - text.count("}")
            if table is not None and text.endswith("}") and arc is not None and depth == arc_depth + 1:
                if table in DELAY_TABLES:
                    arc["values"].extend(numbers)
                table = None
            if arc is not None and depth <= arc_depth:
                if arc["type"] in DELAY_TYPES and arc["values"]:
                    related = arc["related"]
                    if related is None:
                        # A clock tree path arc has no related pin: it runs from the pin itself
                        if not arc["type"].endswith("clock_tree_path"):
                            raise ValueError("%s: arc of %s without a related pin" % (path, pin))
                        related = pin
                    key = (pin, related, arc["type"])
                    low, high = min(arc["values"]), max(arc["values"])
                    if key in arcs:
                        low = min(low, arcs[key][0])
                        high = max(high, arcs[key][1])
                    arcs[key] = (low, high)
                arc = None
                arc_depth = None
            if pin_depth is not None and depth <= pin_depth:
                pin = None
                pin_depth = None
    if depth != 0:
        raise ValueError("%s: braces do not balance" % path)
    return arcs


def check_folder(folder):
    failures = []
    slow_views = sorted(glob.glob(os.path.join(folder, "*_slow.lib")))
    if not slow_views:
        return ["%s: no slow view" % folder], 0
    checked = 0
    for slow in slow_views:
        design = os.path.basename(slow)[:-len("_slow.lib")]
        views = {}
        for corner in CORNERS:
            path = os.path.join(folder, "%s_%s.lib" % (design, corner))
            if os.path.exists(path):
                views[corner] = read_arcs(path)
            elif corner != "typical":
                failures.append("%s: %s has no %s view" % (folder, design, corner))
            sdc = os.path.join(folder, "%s_%s.sdc" % (design, corner))
            if os.path.exists(sdc):
                with open(sdc) as stream:
                    if any("set_driving_cell" in line for line in stream):
                        failures.append("%s: %s holds set_driving_cell" % (folder, os.path.basename(sdc)))
        if "fast" not in views:
            continue
        order = [corner for corner in CORNERS if corner in views]
        keys = set(views["slow"])
        for corner in order:
            if set(views[corner]) != keys:
                failures.append("%s: %s %s view has other arcs than the slow view (%d against %d)"
                                % (folder, design, corner, len(views[corner]), len(keys)))
        if not keys:
            failures.append("%s: %s slow view has no delay arc" % (folder, design))
        worst = 0.0
        for key in sorted(keys):
            if not all(key in views[corner] for corner in order):
                continue
            checked += 1
            for index, label in ((0, "lowest"), (1, "highest")):
                values = [views[corner][key][index] for corner in order]
                for first, second, name_a, name_b in zip(values, values[1:], order, order[1:]):
                    if not first < second:
                        failures.append("%s: %s %s from %s (%s): %s %s delay %.2f ps is not below the %s one, %.2f ps"
                                        % (folder, design, key[0], key[1], key[2], name_a, label,
                                           first, name_b, second))
                if values[-1] > 0:
                    worst = max(worst, values[0] / values[-1])
        print("views: %s %s, %d arcs over %s, fast/slow at most %.2f"
              % (folder, design, len(keys), "/".join(order), worst))
    return failures, checked


def main():
    folders = sys.argv[1:]
    if not folders:
        print("usage: check_views.py FOLDER [FOLDER ...]")
        return 2
    failures = []
    checked = 0
    for folder in folders:
        if not os.path.isdir(folder):
            failures.append("%s: no such folder" % folder)
            continue
        try:
            found, count = check_folder(folder)
        except (OSError, ValueError) as error:
            found, count = ["%s: %s" % (folder, error)], 0
        failures.extend(found)
        checked += count
    for failure in failures[:40]:
        print("FAIL views/%s" % failure)
    if len(failures) > 40:
        print("FAIL views: and %d more" % (len(failures) - 40))
    if failures or checked == 0:
        if checked == 0:
            print("FAIL views: no arc compared")
        return 1
    print("views: %d arcs in %d folders in corner order" % (checked, len(folders)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
