#!/usr/bin/python3
"""Overflow in macro channels and pin access at SRAM pins"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_outline import box, gap, lef_sizes, read_def  # noqa: E402

# A gap wider than this between two macros, or a macro and the core edge, is open floor
MAX_CHANNEL_UM = 15.0
MACRO_MASTER = re.compile(r"^(fakeram\w*|eue_tile|eue_agg)$")
BBOX = re.compile(r"bbox\s*=\s*\(\s*(-?[\d.]+)\s*,\s*(-?[\d.]+)\s*\)\s*-\s*\(\s*(-?[\d.]+)\s*,\s*(-?[\d.]+)\s*\)\s*on\s+Layer\s+(\S*)")

failures = []


def report(ok, name, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


def read_violations(path):
    """Entries of a router report: type, sources, box and layer."""
    entries, entry = [], None
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if not text:
            continue
        if text.startswith("violation type:"):
            entry = {"type": text.split(":", 1)[1].strip(), "srcs": "", "box": None, "layer": "", "line": number}
            entries.append(entry)
        elif entry is None:
            raise ValueError(f"line {number} comes before any violation: {text[:60]}")
        elif text.startswith("srcs:"):
            entry["srcs"] = text[5:].strip()
        elif text.startswith("bbox"):
            match = BBOX.match(text)
            if not match:
                raise ValueError(f"line {number} has an unread box: {text[:60]}")
            entry["box"] = tuple(float(value) for value in match.group(1, 2, 3, 4))
            entry["layer"] = match.group(5)
        elif "congestion information" in text or "overflow" in text:
            entry["info"] = text
        else:
            raise ValueError(f"line {number} is not read: {text[:60]}")
    for entry in entries:
        if entry["box"] is None:
            raise ValueError(f"violation at line {entry['line']} has no box")
    return entries


def channels(macros, core):
    """Gaps between facing macros, and between a macro and the core edge, up to the channel width."""
    regions = []
    for index, (first_name, first) in enumerate(macros):
        for second_name, second in macros[index + 1:]:
            facing = gap(first, second)
            if not facing or facing[0] == "overlap" or facing[1] > MAX_CHANNEL_UM:
                continue
            space = facing[2]
            if any(gap(other, space) and gap(other, space)[0] == "overlap" for name, other in macros
                   if name not in (first_name, second_name)):
                continue
            regions.append((f"{first_name}-{second_name}", space))
        left, bottom, right, top = first
        edges = {"west": (core[0], bottom, left, top), "east": (right, bottom, core[2], top),
                 "south": (left, core[1], right, bottom), "north": (left, top, right, core[3])}
        for side, space in edges.items():
            width = max(space[2] - space[0], space[3] - space[1]) if side in () else \
                (space[2] - space[0] if side in ("west", "east") else space[3] - space[1])
            if 0 < width <= MAX_CHANNEL_UM and not any(
                    gap(other, space) and gap(other, space)[0] == "overlap" for name, other in macros if name != first_name):
                regions.append((f"{first_name}-{side} edge", space))
    return regions


def touches(first, second):
    return min(first[2], second[2]) > max(first[0], second[0]) and min(first[3], second[3]) > max(first[1], second[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--build", default="build")
    parser.add_argument("--reports", help="folder of the routing reports instead of build/LEVEL/reports")
    parser.add_argument("--def", dest="def_file", help="layout DEF instead of the level's own")
    parser.add_argument("--log", help="detailed-route log instead of build/LEVEL/logs/route.log")
    arguments = parser.parse_args()
    level = arguments.level
    reports = arguments.reports or os.path.join(arguments.build, level, "reports")
    congestion_path = os.path.join(reports, "congestion.rpt")
    drc_path = os.path.join(reports, "route_drc.rpt")
    log_path = arguments.log or os.path.join(arguments.build, level, "logs", "route.log")
    layouts = [os.path.join(arguments.build, level, name) for name in ("6_final.def", "6_place.def")]
    layout = arguments.def_file or next((name for name in layouts if os.path.exists(name)), None)

    missing = [path for path in (congestion_path, drc_path) if not os.path.exists(path)]
    if layout is None or not os.path.exists(layout):
        missing.append(" or ".join(layouts))
    if missing:
        report(False, f"route/{level}", f"missing {missing}")
        return 1
    print(f"route: reading {layout}, {congestion_path}, {drc_path}")

    # Find the macros and their channels
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    lefs = [os.path.join(platform, f"{name}.lef") for name in
            ("fakeram_256x64", "fakeram7_256x32", "fakeram7_128x64", "fakeram_256x128")]
    lefs += [path for path in (os.path.join(arguments.build, name, f"{name}.lef") for name in ("eue_tile", "eue_agg"))
             if os.path.exists(path)]
    sizes = lef_sizes(lefs)
    try:
        die, components = read_def(layout)
    except (ValueError, IndexError) as error:
        report(False, f"route/{level}", f"cannot read {layout}: {error}")
        return 1
    macros = [(name.replace("\\", ""), box(x, y, orient, sizes[master])) for name, master, x, y, orient in components
              if MACRO_MASTER.match(master) and master in sizes]
    unknown = [master for _, master, _, _, _ in components if MACRO_MASTER.match(master) and master not in sizes]
    if unknown:
        report(False, f"route/{level}", f"no abstract for {sorted(set(unknown))}")
        return 1
    regions = channels(macros, die)
    print(f"route: {len(macros)} macros, {len(regions)} macro channel regions up to {MAX_CHANNEL_UM} um wide")

    # Overflow in macro channels
    try:
        congestion = read_violations(congestion_path)
        violations = read_violations(drc_path)
    except ValueError as error:
        report(False, f"route/{level}", str(error))
        return 1
    in_channels = [(entry, name) for entry in congestion for name, space in regions if touches(entry["box"], space)]
    for entry, name in in_channels[:10]:
        print(f"route: overflow in channel {name}: {entry['type']} {entry['box']} {entry['layer']} {entry.get('info', '')}")
    report(not in_channels, f"overflow/{level}",
           f"{len(congestion)} overflow boxes, {len({id(entry) for entry, _ in in_channels})} in macro channels")

    # Pin access on SRAM pins
    srams = {name for name, _ in macros if not name.startswith("u_tile") and not name.startswith("u_agg")}
    sram_boxes = [space for name, space in macros if name in srams]
    access = []
    for entry in violations:
        named = [sram for sram in srams if re.search(rf"(inst|iterm):{re.escape(sram)}\b", entry["srcs"].replace("\\", ""))]
        if named or any(touches(entry["box"], space) for space in sram_boxes):
            access.append((entry, named))
    if os.path.exists(log_path):
        print(f"route: reading {log_path}")
        for line in open(log_path):
            if re.search(r"DRT-0073|DRT-1231|[Nn]o access point", line) and any(sram in line.replace("\\", "") for sram in srams):
                access.append(({"type": line.strip(), "box": None, "layer": ""}, []))
    else:
        print(f"route: note: no router log at {log_path}, so its pin-access messages are not read")
    for entry, named in access[:10]:
        print(f"route: at an SRAM: {entry['type']} {entry['box']} {entry['layer']} {named}")
    report(not access, f"pin_access/{level}", f"{len(violations)} router violations, {len(access)} at SRAM pins")

    print(f"route: {len(failures)} failures in {level}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
