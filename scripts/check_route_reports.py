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
SRAM_MACROS = ("fakeram_256x64", "fakeram7_256x32", "fakeram7_128x64", "fakeram_256x128")
PASSES = ("groute", "repair")
REGIONS = {"macro channels": "channel", "beside macros": "macro", "elsewhere": "core"}
BBOX = re.compile(r"bbox\s*=\s*\(\s*(-?[\d.]+)\s*,\s*(-?[\d.]+)\s*\)\s*-\s*\(\s*(-?[\d.]+)\s*,\s*(-?[\d.]+)\s*\)\s*on\s+Layer\s+(\S*)")
LAYER_ROW = re.compile(r"^(\S+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)$")
PIN_ACCESS = re.compile(r"DRT-0073|DRT-1231|[Nn]o access point")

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
            raise ValueError(f"{path} line {number} comes before any violation: {text[:60]}")
        elif text.startswith("srcs:"):
            entry["srcs"] = text[5:].strip()
        elif text.startswith("bbox"):
            match = BBOX.match(text)
            if not match:
                raise ValueError(f"{path} line {number} has an unread box: {text[:60]}")
            entry["box"] = tuple(float(value) for value in match.group(1, 2, 3, 4))
            entry["layer"] = match.group(5)
        elif text.startswith("comment:") or text.startswith("congestion information:"):
            entry["info"] = text.split(":", 1)[1].strip()
        else:
            raise ValueError(f"{path} line {number} is not read: {text[:60]}")
    for entry in entries:
        if entry["box"] is None:
            raise ValueError(f"{path}: the violation at line {entry['line']} has no box")
    return entries


def read_overflow_summary(path):
    """Tracks over capacity by region, from the routing stage's own summary."""
    lines = [line.rstrip("\n") for line in open(path)]
    if not lines or lines[0].split() != ["region", "tracks", "over", "capacity"]:
        raise ValueError(f"{path} line 1 is not the summary header: {lines[0][:60] if lines else 'empty file'}")
    tracks = {}
    for number, line in enumerate(lines[1:], 2):
        match = re.match(r"^(macro channels|beside macros|elsewhere)\s+(\d+)$", line.strip())
        if not match:
            raise ValueError(f"{path} line {number} is not read: {line[:60]}")
        tracks[REGIONS[match.group(1)]] = int(match.group(2))
    if sorted(tracks) != sorted(REGIONS.values()):
        raise ValueError(f"{path} lacks regions: has {sorted(tracks)}")
    return tracks


def read_route_log(path):
    """Final congestion tables, overflow lines, pin-access messages and the end of detailed routing."""
    lines = open(path, errors="replace").read().splitlines()
    tables, summaries, access, finished = [], {}, [], None
    index = 0
    while index < len(lines):
        line = lines[index]
        if "Final congestion report:" in line:
            # Read the table up to its total, every line of it
            rows, index = {}, index + 1
            while index < len(lines) and lines[index].strip() == "":
                index += 1
            if index >= len(lines) or not lines[index].split()[:2] == ["Layer", "Resource"]:
                raise ValueError(f"{path} line {index + 1}: no header after the final congestion report")
            index += 1
            while index < len(lines):
                text = lines[index].strip()
                index += 1
                if set(text) == {"-"}:
                    continue
                match = LAYER_ROW.match(text)
                if not match:
                    raise ValueError(f"{path} line {index}: congestion row not read: {text[:70]}")
                rows[match.group(1)] = int(match.group(7))
                if match.group(1) == "Total":
                    break
            if "Total" not in rows:
                raise ValueError(f"{path}: a final congestion report has no total row")
            tables.append(rows)
            continue
        match = re.match(r"^route: (\w+) overflow (macro channels|beside macros|elsewhere) (\d+) tracks$", line)
        if match:
            summaries.setdefault(match.group(1), {})[REGIONS[match.group(2)]] = int(match.group(3))
        match = re.match(r"^route: (\d+) routing violations", line)
        if match:
            finished = int(match.group(1))
        if PIN_ACCESS.search(line):
            access.append(line.strip())
        index += 1
    return tables, summaries, access, finished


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
            width = space[2] - space[0] if side in ("west", "east") else space[3] - space[1]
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
    parser.add_argument("--passes", nargs="+", default=list(PASSES), help="global-routing passes whose overflow summaries are read")
    parser.add_argument("--level-dir", help="folder with reports/, logs/ and 6_final.def instead of build/LEVEL")
    arguments = parser.parse_args()
    level = arguments.level
    folder = arguments.level_dir or os.path.join(arguments.build, level)
    reports = os.path.join(folder, "reports")
    layout = os.path.join(folder, "6_final.def")
    log_path = os.path.join(folder, "logs", "8_route.log")
    summaries = [os.path.join(reports, f"{name}_overflow.rpt") for name in arguments.passes]
    drc_path = os.path.join(reports, "route_drc.rpt")

    missing = [path for path in [layout, log_path, drc_path] + summaries if not os.path.exists(path)]
    if missing:
        report(False, f"route/{level}", f"cannot run: missing {missing}")
        return 1
    print(f"route: reading {layout}, {log_path} and {reports}")

    # Find the macros and their channels
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    lefs = [os.path.join(platform, f"{name}.lef") for name in SRAM_MACROS]
    for name in ("eue_tile", "eue_agg"):
        abstract = os.path.join(arguments.build, name, "views", f"{name}.lef")
        if os.path.exists(abstract):
            lefs.append(abstract)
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
        report(False, f"route/{level}", f"cannot run: no abstract for {sorted(set(unknown))}")
        return 1
    regions = channels(macros, die)
    print(f"route: {len(macros)} macros, {len(regions)} macro channel regions up to {MAX_CHANNEL_UM} um wide")

    # Read every report, failing on any line that is not understood
    try:
        tables, logged, log_access, finished = read_route_log(log_path)
        tracks = {name: read_overflow_summary(path) for name, path in zip(arguments.passes, summaries)}
        violations = read_violations(drc_path)
        boxes = []
        reference = os.path.join(folder, "7_cts.odb")
        for name in arguments.passes:
            path = os.path.join(reports, f"{name}_congestion.rpt")
            if not os.path.exists(path):
                continue
            if os.path.exists(reference) and os.path.getmtime(path) < os.path.getmtime(reference):
                print(f"route: note: {path} is older than {reference}, so it is left out as a report of an earlier run")
                continue
            print(f"route: reading {path}")
            boxes += [dict(entry, source=name) for entry in read_violations(path)]
    except (OSError, ValueError) as error:
        report(False, f"route/{level}", f"cannot run: {error}")
        return 1

    # Read the top's hold stage, which routes its buffers after the routing stage
    hold_log = os.path.join(folder, "logs", "8_hold.log")
    hold_rounds, hold_saved = [], False
    if os.path.exists(hold_log):
        print(f"route: reading {hold_log}")
        try:
            for line in open(hold_log, errors="replace"):
                match = re.match(r"^hold: round (\d+), (\d+) (routing violations|inputs below)", line)
                if match:
                    hold_rounds.append((int(match.group(1)), match.group(3), int(match.group(2))))
                match = re.match(r"^route: (hold_\d+) overflow (macro channels|beside macros|elsewhere) (\d+) tracks$", line)
                if match:
                    logged.setdefault(match.group(1), {})[REGIONS[match.group(2)]] = int(match.group(3))
                if re.match(r"^checkpoint \S*8_hold\.odb", line):
                    hold_saved = True
                if PIN_ACCESS.search(line):
                    log_access.append(line.strip())
            for name in sorted(pass_name for pass_name in logged if pass_name.startswith("hold_")):
                tracks[name] = read_overflow_summary(os.path.join(reports, f"{name}_overflow.rpt"))
            hold_drc = os.path.join(reports, "hold_drc.rpt")
            if os.path.exists(hold_drc):
                violations += read_violations(hold_drc)
        except (OSError, ValueError) as error:
            report(False, f"route/{level}/hold", f"cannot run: {error}")
            return 1
        routed = [count for _, kind, count in hold_rounds if kind == "routing violations"]
        if not hold_saved or not hold_rounds or any(routed):
            report(False, f"route/{level}/hold", f"the hold stage's log shows no clean end: {hold_rounds}")
        else:
            print(f"route: hold stage, {len(routed)} rounds routed, {sum(routed)} routing violations")

    # Hold the summaries to the log, so neither is stale
    if len(tables) != len(arguments.passes):
        report(False, f"route/{level}", f"the log has {len(tables)} final congestion reports, not {len(arguments.passes)}")
    for name in tracks:
        if logged.get(name) != tracks[name]:
            report(False, f"route/{level}/{name}", f"the summary {tracks[name]} differs from the log {logged.get(name)}")
    if finished is None:
        report(False, f"route/{level}", "the log does not show detailed routing to its end")

    # Overflow in macro channels
    for name, table in zip(arguments.passes, tables):
        print(f"route: {name} global route, {table['Total']} tracks over capacity in all, "
              f"{tracks[name]['channel']} in macro channels, {tracks[name]['macro']} beside macros")
    in_channels = [(entry, name) for entry in boxes for name, space in regions if touches(entry["box"], space)]
    for entry, name in in_channels[:10]:
        print(f"route: overflow in channel {name}: {entry['type']} {entry['box']} {entry['layer']} {entry.get('info', '')}")
    channel_tracks = max(tracks[name]["channel"] for name in tracks)
    report(not in_channels and channel_tracks == 0, f"overflow/{level}",
           f"{channel_tracks} tracks over capacity in macro channels, "
           f"{len({id(entry) for entry, _ in in_channels})} of {len(boxes)} congestion boxes in macro channels")

    # Router violations and pin access on SRAM pins
    srams = {name.replace("\\", "") for name, master, _, _, _ in components if master in SRAM_MACROS}
    sram_boxes = [space for name, space in macros if name in srams]
    access = []
    for entry in violations:
        named = [sram for sram in srams if re.search(rf"(inst|iterm):{re.escape(sram)}\b", entry["srcs"].replace("\\", ""))]
        if named or any(touches(entry["box"], space) for space in sram_boxes):
            access.append((entry, named))
    for line in log_access:
        if any(sram in line.replace("\\", "") for sram in srams):
            access.append(({"type": line, "box": None, "layer": ""}, []))
    for entry, named in access[:10]:
        print(f"route: at an SRAM: {entry['type']} {entry['box']} {entry['layer']} {named}")
    report(not access, f"pin_access/{level}",
           f"{len(violations)} router violations left, {len(log_access)} pin-access messages, {len(access)} at SRAM pins")

    print(f"route: {len(failures)} failures in {level}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
