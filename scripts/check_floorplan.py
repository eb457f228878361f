#!/usr/bin/env python3
"""Floorplan and scan check of a placed level."""

import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict

TARGETS = {
    "eue_tile": {"utilization": (56.0, 2.0), "top_layer": "M6", "top_supply_layer": "M6",
                 "chains": {"clk": [0, 1, 2, 3]}},
    "eue_agg": {"utilization": (56.0, 2.0), "top_layer": "M6", "top_supply_layer": "M6",
                "chains": {"clk": [0, 1, 2, 3]}},
    "eue_top": {"utilization": None, "top_layer": "M7", "top_supply_layer": "M9",
                "power_only_layers": ["M8", "M9"], "signal_strap_layer": ("M7", 70.0), "chains": {"clk": [20, 21, 22], "pclk": [23]},
                "partition_chains": {"u_tile0": 0, "u_tile1": 4, "u_tile2": 8, "u_tile3": 12, "u_agg": 16},
                "max_channel": 10.0},
}
# An implementation's own utilization targets, where they differ from the level's
GRADE_UTILIZATION = {
    "ar": {"eue_tile": (56.0, 0.5), "eue_agg": (56.0, 0.5)},
}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
FLOP_PATTERN = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
FOLLOW_THROUGH = re.compile(r"^(BUF|INV|HB)\w*_ASAP7")
ORIENT_TO_DEF = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}

failures = []


def report(ok, name, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


def tcl_words(text):
    """Split a Tcl list, keeping braced groups whole."""
    words, depth, word = [], 0, ""
    for char in text:
        if char == "{":
            if depth > 0:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth > 0:
                word += char
            else:
                words.append(word)
                word = ""
        elif char.isspace() and depth == 0:
            if word:
                words.append(word)
                word = ""
        else:
            word += char
    if word:
        words.append(word)
    return words


def read_settings(path):
    settings, text = {}, open(path).read()
    for match in re.finditer(r"^set (\w+) ", text, re.M):
        rest = text[match.end():]
        if rest.startswith("{"):
            depth = 0
            for index, char in enumerate(rest):
                depth += char == "{"
                depth -= char == "}"
                if depth == 0:
                    settings[match.group(1)] = rest[1:index]
                    break
        else:
            settings[match.group(1)] = rest.split("\n", 1)[0].strip()
    return settings


def read_lef(paths):
    masters = {}
    for path in paths:
        name, pins, pin, layer = None, {}, None, None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name, pins = words[1], {}
                masters[name] = {"size": (0.0, 0.0), "pins": pins, "class": ""}
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "CLASS" and not pin:
                masters[name]["class"] = words[1]
            elif name and words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"rects": [], "use": "SIGNAL", "direction": ""}
            elif pin and words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif pin and words[0] == "DIRECTION":
                pins[pin]["direction"] = words[1]
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                pins[pin]["rects"].append((layer, *map(float, words[1:5])))
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return masters


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "blockages": [], "special_layers": defaultdict(set),
              "signal_layers": set()}
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = list(map(int, re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()))
    design["die"] = [value / units for value in die]
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = map(int, match.groups())
        design["rows"].append([x / units, y / units, (x + count_x * max(step_x, 1)) / units, (y + 270) / units])

    def section(name):
        found = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
        return found.group(1) if found else ""

    for statement in section("COMPONENTS").split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        component = {"master": words[2], "status": None, "location": None, "orient": None, "halo": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                component["status"] = word
                component["location"] = (int(words[index + 2]) / units, int(words[index + 3]) / units)
                component["orient"] = words[index + 5]
            elif word == "HALO":
                component["halo"] = [int(value) / units for value in words[index + 1:index + 5]]
        design["components"][words[1]] = component
    for statement in section("PINS").split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        pin = {"net": None, "layer": None, "location": None, "use": "SIGNAL", "rect": None}
        for index, word in enumerate(words):
            if word == "NET":
                pin["net"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER" and pin["layer"] is None:
                pin["layer"] = words[index + 1]
                pin["rect"] = [int(words[index + 3]) / units, int(words[index + 4]) / units,
                               int(words[index + 7]) / units, int(words[index + 8]) / units]
            elif word in ("PLACED", "FIXED") and words[index + 1] == "(":
                pin["location"] = (int(words[index + 2]) / units, int(words[index + 3]) / units)
        design["pins"][words[1]] = pin
    for statement in section("BLOCKAGES").split(";"):
        match = re.search(r"PLACEMENT.*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        if match:
            design["blockages"].append([int(value) / units for value in match.groups()])
    design["straps"] = defaultdict(list)
    for statement in section("SPECIALNETS").split(";"):
        for layer, width, x1, y1, x2, y2 in re.findall(
                r"(?:ROUTED|NEW) (M\d) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", statement):
            if x2 == "*" or x2 == x1:
                design["straps"][layer].append((int(x1) / units, int(width) / units, int(y1) / units,
                                                (int(y2) if y2 != "*" else int(y1)) / units))
        words = statement.split()
        if len(words) > 1 and words[0] == "-":
            for index, word in enumerate(words[:-1]):
                if word in ("ROUTED", "NEW", "FIXED"):
                    design["special_layers"][words[1]].add(words[index + 1])
    for statement in section("NETS").split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        connections = re.findall(r"\( (\S+) (\S+) \)", statement.split("+", 1)[0])
        design["nets"][words[1]] = connections
        for index, word in enumerate(words[:-1]):
            if word in ("ROUTED", "NEW", "FIXED"):
                design["signal_layers"].add(words[index + 1])
    return design


def layer_index(layer):
    return LAYER_ORDER.index(layer) if layer in LAYER_ORDER else -1


def face_of(point, die, tolerance=1.0):
    x, y = point
    faces = {"left": abs(x - die[0]), "right": abs(x - die[2]), "bottom": abs(y - die[1]), "top": abs(y - die[3])}
    face = min(faces, key=faces.get)
    return face if faces[face] <= tolerance else None


def pin_edge(master):
    """Edge of an unturned macro that holds its signal pins."""
    xs, ys = [], []
    for pin in master["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for _, x1, y1, x2, y2 in pin["rects"]:
            xs.append((x1 + x2) / 2)
            ys.append((y1 + y2) / 2)
    width, height = master["size"]
    distances = {"left": max(xs) - 0, "right": width - min(xs), "bottom": max(ys), "top": height - min(ys)}
    return min(distances, key=distances.get)


def turn_edge(edge, orient):
    flip_x = {"left": "right", "right": "left"}
    flip_y = {"top": "bottom", "bottom": "top"}
    if orient in ("FN", "S"):
        edge = flip_x.get(edge, edge)
    if orient in ("FS", "S"):
        edge = flip_y.get(edge, edge)
    return edge


def box_of(component, masters):
    width, height = masters[component["master"]]["size"]
    x, y = component["location"]
    return [x, y, x + width, y + height]


def overlaps(a, b, margin=0.0):
    return a[0] < b[2] - margin and b[0] < a[2] - margin and a[1] < b[3] - margin and b[1] < a[3] - margin


def growth_allowance(settings):
    """The share that the stages after placement add to the cells and taps."""
    text = settings.get("growth_allowance", "0").strip()
    expression = re.fullmatch(r"\[expr \{(.*)\}\]", text)
    if expression:
        text = expression.group(1)
    if not re.fullmatch(r"[\d.+\-*/() ]+", text):
        raise ValueError(f"cannot read growth_allowance {text}")
    return float(eval(text))


def check_utilization(level, design, masters, target, growth):
    macros = cells = 0.0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master and not component["master"].startswith(("FILLER", "DECAP")):
            area = master["size"][0] * master["size"][1]
            if master["class"] == "BLOCK":
                macros += area
            else:
                cells += area
    rows = design["rows"]
    core = [min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows)]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * (macros + cells) / core_area
    if target is None:
        report(True, "utilization", f"{utilization:.1f}% of the {core_area:.0f} um2 core (no target at this level)")
        return
    value, tolerance = target
    if growth is None:
        report(abs(utilization - value) <= tolerance, "utilization",
               f"{utilization:.1f}% of the {core_area:.0f} um2 core in the final layout, target {value:g}% +-{tolerance:g}")
        return

    # Hold a placed design to the target with the growth that the clock tree, hold
    # buffers and repairs will add, as the outline was sized
    expected = 100.0 * (macros + cells * (1.0 + growth)) / core_area
    report(abs(expected - value) <= tolerance, "utilization",
           f"{utilization:.1f}% of the {core_area:.0f} um2 core placed, {expected:.1f}% with the growth of "
           f"{100.0 * growth:.1f}% after placement, target {value:g}% +-{tolerance:g}")


def check_macros(settings, design, masters):
    planned = tcl_words(settings.get("macro_masters", ""))
    macros = {name: c for name, c in design["components"].items() if c["master"] in planned}
    halo = float(settings.get("macro_halo", 0))
    print(f"check: {len(macros)} macros, halo {halo} um")
    for name, component in sorted(macros.items()):
        report(component["status"] in ("FIXED", "PLACED") and component["location"] is not None,
               f"macro {name} placed", f"{component['status']} at {component['location']} {component['orient']}")
        given = component["halo"]
        report(given is not None and min(given) >= halo - 1e-6, f"macro {name} halo",
               f"{given} against at least {halo}")
        keep_out = box_of(component, masters)
        keep_out = [keep_out[0] - halo, keep_out[1] - halo, keep_out[2] + halo, keep_out[3] + halo]
        crossing = [row for row in design["rows"] if overlaps(row, keep_out, 0.01)]
        report(not crossing, f"macro {name} keep-out", f"{len(crossing)} rows inside the halo")

    # Facing pairs in name order, as the flow pairs them
    by_master = defaultdict(list)
    for name in sorted(macros):
        by_master[macros[name]["master"]].append(name)
    taken = defaultdict(list)
    open_channels = settings.get("channel_logic", "0") == "1"
    for entry in tcl_words(settings.get("macro_pairs", "")):
        master, anchor, channel = tcl_words(entry)[:3]
        given = tcl_words(entry)[4:5]
        first = int(given[0]) if given else len(taken[master])
        members = by_master[master][first:first + 2]
        taken[master] += members
        if len(members) != 2:
            report(False, f"pair {master} {anchor}", f"found {len(members)} instances")
            continue
        west, east = sorted(members, key=lambda name: macros[name]["location"][0])
        edge = pin_edge(masters[master])
        west_edge = turn_edge(edge, macros[west]["orient"])
        east_edge = turn_edge(edge, macros[east]["orient"])
        gap = box_of(macros[east], masters)[0] - box_of(macros[west], masters)[2]
        report(west_edge == "right" and east_edge == "left", f"pair {west} {east} facing",
               f"{macros[west]['orient']} and {macros[east]['orient']}, pin edges {west_edge} and {east_edge}")
        report(abs(gap - float(channel)) <= 0.3, f"pair {west} {east} channel",
               f"{gap:.2f} um against {float(channel):.2f} planned")
        channel_box = [box_of(macros[west], masters)[2], box_of(macros[west], masters)[1],
                       box_of(macros[east], masters)[0], box_of(macros[west], masters)[3]]
        blocked = [b for b in design["blockages"] if overlaps(b, channel_box, 0.01)]
        if open_channels:
            report(not blocked, f"pair {west} {east} channel open", f"{len(blocked)} placement blockages, "
                                                                   f"the level places logic in its channels")
        else:
            report(bool(blocked), f"pair {west} {east} channel blockage", f"{len(blocked)} placement blockages")
    for master, names in by_master.items():
        if sorted(taken[master]) != sorted(names):
            report(False, f"pairs of {master}", f"{len(names)} instances, pairs plan {len(set(taken[master]))}")


def partition_plan(settings):
    words = tcl_words(settings.get("partitions", ""))
    return {words[i]: [tcl_words(p) for p in tcl_words(words[i + 1])] for i in range(0, len(words) - 1, 2)}


def check_partitions(settings, design, masters, target):
    die = design["die"]
    boxes, slots = {}, {}
    for master, placements in partition_plan(settings).items():
        for name, row, column, orient in placements:
            component = design["components"].get(name)
            if component is None or component["location"] is None:
                report(False, f"partition {name}", "missing or unplaced")
                continue
            box = box_of(component, masters)
            boxes[name], slots[name] = box, (row, column)
            ok = component["master"] == master and component["orient"] == ORIENT_TO_DEF[orient]
            report(ok, f"partition {name} orientation", f"{component['master']} {component['orient']}, "
                                                        f"planned {master} {ORIENT_TO_DEF[orient]}")
            edges = {"north": abs(box[3] - die[3]) <= 0.5, "south": abs(box[1] - die[1]) <= 0.01,
                     "west": abs(box[0] - die[0]) <= 0.01, "east": abs(box[2] - die[2]) <= 0.5, "band": True}
            report(edges[row] and edges[column], f"partition {name} slot",
                   f"{row} {column} planned, box {[round(v, 3) for v in box]} in die {die}")
    rows = {row: [boxes[n] for n in boxes if slots[n][0] == row] for row in ("north", "south")}
    for name, box in boxes.items():
        if slots[name][0] == "band" and rows["north"] and rows["south"]:
            south_top = max(b[3] for b in rows["south"])
            north_bottom = min(b[1] for b in rows["north"])
            report(south_top < box[1] and box[3] < north_bottom, f"partition {name} band",
                   f"y {box[1]:.3f}-{box[3]:.3f} between the rows at {south_top:.3f} and {north_bottom:.3f}")
    limit = target["max_channel"]
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            gap_x = max(b[0] - a[2], a[0] - b[2])
            gap_y = max(b[1] - a[3], a[1] - b[3])
            if gap_x < 0 and gap_y < 0:
                report(False, f"partitions {first} {second}", "overlap")
            elif (gap_x < 0 or gap_y < 0) and max(gap_x, gap_y) <= limit + 5:
                report(max(gap_x, gap_y) <= limit + 1e-6, f"channel {first} {second}",
                       f"{max(gap_x, gap_y):.2f} um, at most {limit:.0f}")


def port_matches(pattern, name):
    """Match a port to a glob or to a bit range such as msg_data[0:63]."""
    ranged = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", pattern)
    if ranged:
        bit = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        return bool(bit) and bit.group(1) == ranged.group(1) and \
            int(ranged.group(2)) <= int(bit.group(2)) <= int(ranged.group(3))
    return re.fullmatch(re.escape(pattern).replace("\\*", ".*"), name) is not None


def check_pins(settings, design):
    die = design["die"]
    length = {"top": die[2] - die[0], "bottom": die[2] - die[0], "left": die[3] - die[1], "right": die[3] - die[1]}
    regions = [tcl_words(entry) for entry in tcl_words(settings.get("pin_regions", ""))]
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    misplaced, unplanned = [], []
    for name, pin in sorted(signal_pins.items()):
        region = next((r for r in regions if any(port_matches(p, name) for p in tcl_words(r[3]))), None)
        if region is None:
            unplanned.append(name)
            continue
        edge, start, end = region[0], float(region[1]), float(region[2])
        if pin["location"] is None:
            misplaced.append(f"{name} unplaced")
            continue
        face = face_of(pin["location"], die)
        along = pin["location"][0] - die[0] if edge in ("top", "bottom") else pin["location"][1] - die[1]
        if face != edge or not (start * length[edge] - 0.5 <= along <= end * length[edge] + 0.5):
            misplaced.append(f"{name} on {face} at {along:.2f}")
    report(not unplanned, "pins planned", f"{len(signal_pins)} signal pins, {len(unplanned)} without a planned place "
                                          f"{unplanned[:5]}")
    report(not misplaced, "pin sides", f"{len(misplaced)} off their planned stretch {misplaced[:5]}")


def check_layers(settings, design, target):
    top = target["top_layer"]
    report(settings.get("max_routing_layer") == top, "routing layers",
           f"flow routes signals on {settings.get('min_routing_layer')}-{settings.get('max_routing_layer')}, "
           f"the plan allows up to {top}")
    high = sorted({pin["layer"] for pin in design["pins"].values()
                   if pin["use"] not in ("POWER", "GROUND") and layer_index(pin["layer"]) > layer_index(top)})
    report(not high, "signal pin layers", f"signal pins above {top}: {high or 'none'}")
    wires = sorted(layer for layer in design["signal_layers"] if layer_index(layer) > layer_index(top))
    report(not wires, "signal wire layers", f"signal wires above {top}: {wires or 'none'}")
    for net, layers in sorted(design["special_layers"].items()):
        extra = sorted(layer for layer in layers if layer_index(layer) > layer_index(target["top_supply_layer"]))
        report(not extra, f"supply layers {net}", f"{sorted(layers)}, up to {target['top_supply_layer']} allowed")
    if "signal_strap_layer" in target:
        layer, share = target["signal_strap_layer"]
        pitch = 0.064
        columns = {}
        for x, width, y1, y2 in design["straps"].get(layer, []):
            columns[round(x, 3)] = max(columns.get(round(x, 3), 0.0), width)
        blocked = sum(width + 2 * pitch for width in columns.values())
        free = 100.0 * (1.0 - blocked / (design["die"][2] - design["die"][0]))
        report(free >= share, f"{layer} tracks free", f"{free:.1f}% of {layer} tracks free of {len(columns)} straps, "
                                                      f"at least {share}% asked")
    for layer in target.get("power_only_layers", []):
        report(any(layer in layers for layers in design["special_layers"].values()), f"power mesh {layer}",
               "carries supply straps")


def check_scan(level, settings, design, masters, target):
    components = design["components"]
    pin_net = {}
    loads = defaultdict(list)
    drivers = {}
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            pin_net[(owner, pin)] = net
            if owner == "PIN":
                loads[net].append((owner, pin))
                continue
            master = masters.get(components[owner]["master"], {"pins": {}})
            if master["pins"].get(pin, {}).get("direction") == "OUTPUT":
                drivers[net] = (owner, pin)
            else:
                loads[net].append((owner, pin))

    def clock_port(owner, pin):
        seen = 0
        net = pin_net.get((owner, pin))
        while net and seen < 64:
            seen += 1
            ports = [p for o, p in loads[net] if o == "PIN"]
            if ports:
                return ports[0]
            if net not in drivers:
                return None
            driver, _ = drivers[net]
            master = components[driver]["master"]
            if master.startswith("ICG"):
                net = pin_net.get((driver, "CLK"))
            elif FOLLOW_THROUGH.match(master):
                net = pin_net.get((driver, "A"))
            else:
                return f"{driver} ({master})"
        return None

    exempt = tcl_words(settings.get("scan_exempt", ""))
    flops = {name for name, c in components.items() if FLOP_PATTERN.match(c["master"])
             and not any(fnmatch.fnmatchcase(c["master"], pattern) for pattern in exempt)}
    scan_flops = {name for name in flops if components[name]["master"].startswith("SDF")}
    report(flops == scan_flops, "every flop scanned", f"{len(scan_flops)} of {len(flops)} flops are scan flops")

    chains = target["chains"]
    report({k: [int(i) for i in v] for k, v in
            ((tcl_words(c)[0], tcl_words(c)[1:]) for c in tcl_words(settings.get("scan_chains", "")))} == chains,
           "scan chain plan", f"flow plans {settings.get('scan_chains')}, the plan asks {chains}")
    on_chain = set()
    for clock, indices in chains.items():
        for index in indices:
            net = design["pins"].get(f"scan_in[{index}]", {}).get("net")
            members, clocks, ended = [], set(), False
            for _ in range(len(components) + 10):
                if net is None:
                    break
                following = None
                for owner, pin in reachable(net, loads, components, pin_net):
                    if owner == "PIN" and pin == f"scan_out[{index}]":
                        ended = True
                    elif owner != "PIN" and pin == "SI" and owner in scan_flops and following is None:
                        following = pin_net.get((owner, "QN"))
                        members.append(owner)
                        clocks.add(clock_port(owner, "CLK"))
                if ended or following is None:
                    break
                net = following
            on_chain.update(members)
            last = members[-1] if members else ""
            report(ended and len(members) > 0, f"chain {index}", f"{len(members)} flops from scan_in[{index}] "
                                                                 f"{'to' if ended else 'never reaching'} scan_out[{index}]")
            report(clocks == {clock}, f"chain {index} clock", f"clocked by {sorted(map(str, clocks))}, planned {clock}")
            report(not re.search(r"(^|\.)stage1(\$|$)", last), f"chain {index} end",
                   f"ends on {last or 'nothing'}, not a synchronizer's first stage")
    report(on_chain == scan_flops, "scan flops on chains",
           f"{len(on_chain)} of {len(scan_flops)} on a chain, {len(set(on_chain) - scan_flops)} unknown")

    for instance, offset in target.get("partition_chains", {}).items():
        if instance not in components:
            report(False, f"chains of {instance}", "instance missing")
            continue
        joined = 0
        for k in range(4):
            scan_in = design["pins"].get(f"scan_in[{offset + k}]", {}).get("net")
            inner = pin_net.get((instance, f"scan_in[{k}]"))
            joined += scan_in is not None and trace_to(scan_in, inner, loads, drivers, components, pin_net)
            scan_out = design["pins"].get(f"scan_out[{offset + k}]", {}).get("net")
            inner = pin_net.get((instance, f"scan_out[{k}]"))
            joined += inner is not None and trace_to(inner, scan_out, loads, drivers, components, pin_net)
        report(joined == 8, f"chains of {instance}", f"{joined} of 8 scan ports joined to top ports "
                                                     f"{offset}-{offset + 3}")


def reachable(net, loads, components, pin_net, depth=64):
    """Loads of a net, looking through buffers and inverters."""
    found, frontier = [], [net]
    for _ in range(depth):
        following = []
        for current in frontier:
            for owner, pin in loads[current]:
                if owner != "PIN" and pin == "A" and FOLLOW_THROUGH.match(components[owner]["master"]):
                    following.append(pin_net.get((owner, "Y")))
                else:
                    found.append((owner, pin))
        frontier = [n for n in following if n]
        if not frontier:
            break
    return found


def trace_to(start, goal, loads, drivers, components, pin_net):
    net = start
    for _ in range(32):
        if net is None:
            return False
        if net == goal:
            return True
        following = None
        for owner, pin in loads[net]:
            if owner != "PIN" and pin == "A" and FOLLOW_THROUGH.match(components[owner]["master"]):
                following = pin_net.get((owner, "Y"))
        net = following
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("--build", default="build")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--settings")
    parser.add_argument("--grade", help="also read the grade's own settings, flow/LEVEL_GRADE.tcl, over the level's")
    parser.add_argument("--final", action="store_true", help="the DEF is a final layout, which holds the growth after placement")
    arguments = parser.parse_args()
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    settings_path = arguments.settings or os.path.join(root, "flow", f"{arguments.level}.tcl")
    def_path = arguments.def_file or os.path.join(arguments.build, arguments.level, "6_place.def")
    target = dict(TARGETS[arguments.level])
    if arguments.grade in GRADE_UTILIZATION and arguments.level in GRADE_UTILIZATION[arguments.grade]:
        target["utilization"] = GRADE_UTILIZATION[arguments.grade][arguments.level]
    settings = read_settings(settings_path)
    if arguments.grade:
        grade_path = os.path.join(root, "flow", f"{arguments.level}_{arguments.grade}.tcl")
        settings.update(read_settings(grade_path))
        settings_path += f" and {grade_path}"

    print(f"check: {arguments.level} from {def_path} and {settings_path}")
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    lefs += [os.path.join(platform, f"{master}.lef") for master in tcl_words(settings.get("macro_masters", ""))]
    for name in partition_plan(settings):
        lefs.append(os.path.join(arguments.build, name, "views", f"{name}.lef"))
    missing = [path for path in lefs + [def_path] if not os.path.exists(path)]
    if missing:
        print(f"FAIL inputs: missing {missing}")
        return 1
    masters = read_lef(lefs)
    design = read_def(def_path)
    print(f"check: {len(design['components'])} components, {len(design['nets'])} nets, {len(design['pins'])} pins")

    print("check: utilization")
    growth = None if arguments.final else growth_allowance(settings)
    check_utilization(arguments.level, design, masters, target["utilization"], growth)
    print("check: macros, halos and keep-outs")
    check_macros(settings, design, masters)
    if "partitions" in settings:
        print("check: partitions and channels")
        check_partitions(settings, design, masters, target)
    print("check: pin sides")
    check_pins(settings, design)
    print("check: routing and supply layers")
    check_layers(settings, design, target)
    print("check: scan chains")
    check_scan(arguments.level, settings, design, masters, target)

    print(f"check: {len(failures)} failed" + (f": {', '.join(failures[:10])}" if failures else ""))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
