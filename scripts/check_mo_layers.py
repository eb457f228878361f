#!/usr/bin/python3
"""Metal-only change check on two DEF files"""

import argparse
import glob
import os
import re
import sys
from collections import Counter

NUMBER = re.compile(r"^-?\d+$")


def via_layers(tech_lef, def_text):
    """Routing and cut layers of every via that the DEF can name."""
    layers = {}
    name = None
    for line in open(tech_lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "VIA":
            name = words[1]
            layers[name] = []
        elif name and len(words) >= 2 and words[0] == "LAYER":
            layers[name].append(words[1])
        elif name and len(words) >= 2 and words[0] == "END" and words[1] == name:
            name = None
    block = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", def_text, re.S | re.M)
    if block:
        for entry in block.group(1).split(";"):
            match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
            if not match:
                continue
            found = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", match.group(2))
            if found:
                layers[match.group(1)] = list(found.groups())
            else:
                layers[match.group(1)] = list(dict.fromkeys(re.findall(r"\+ RECT (\S+)", match.group(2))))
    return layers


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise SystemExit(f"layers: the DEF has no {name} section")
    return match.group(1)


def components(text):
    cells = {}
    for entry in section(text, "COMPONENTS").split(";"):
        words = entry.split()
        if len(words) >= 3 and words[0] == "-":
            cells[words[1]] = " ".join(words[2:])
    return cells


def routing(text, vias):
    """Each net's shapes as (layer, kind, text), with coordinates written out in full."""
    nets = {}
    for entry in section(text, "NETS").split(";\n"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match:
            continue
        shapes = Counter()
        for element in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
            words = element.replace("(", " ( ").replace(")", " ) ").split()
            words = [word for word in words if word != "+"]
            cut = next((index for index, word in enumerate(words) if word in ("USE", "SOURCE", "WEIGHT", "PROPERTY")), None)
            words = words[:cut] if cut is not None else words
            if not words:
                continue
            layer = words[0]
            points = []
            index = 1
            rest = []
            while index < len(words):
                if words[index] == "(" and index + 3 < len(words) and words[index + 3] == ")" and not points[2:]:
                    x, y = words[index + 1], words[index + 2]
                    if points:
                        x = points[-1][0] if x == "*" else x
                        y = points[-1][1] if y == "*" else y
                    points.append((x, y))
                    index += 4
                else:
                    rest.append(words[index])
                    index += 1
            if "RECT" in rest:
                kind = "patch"
            elif rest and rest[-1] in vias:
                kind = "via"
                layer = "/".join(vias[rest[-1]])
            elif len(points) == 2:
                kind = "wire"
            else:
                kind = "other"
            shapes[(layer, kind, " ".join(f"{x},{y}" for x, y in points) + " " + " ".join(rest))] += 1
        nets[match.group(1)] = shapes
    return nets


def main():
    parser = argparse.ArgumentParser(description="Compare a metal-only change with its base, both as DEF.")
    parser.add_argument("base", help="DEF of the base layout")
    parser.add_argument("changed", help="DEF of the changed layout")
    parser.add_argument("--report", help="file for the summary and the nets routed again")
    parser.add_argument("--held", default="M1", help="routing layer whose shapes must not change")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    arguments = parser.parse_args()

    print(f"layers: reading {arguments.base} and {arguments.changed}", flush=True)
    base_text = open(arguments.base).read()
    changed_text = open(arguments.changed).read()
    tech_lef = glob.glob(os.path.join(arguments.platform, "lef", "asap7_tech_*.lef"))[0]
    vias = via_layers(tech_lef, base_text)
    vias.update(via_layers(tech_lef, changed_text))
    faults = []

    # Cells, fill and pins
    base_cells = components(base_text)
    changed_cells = components(changed_text)
    moved = sorted(name for name in base_cells if changed_cells.get(name) != base_cells[name])
    added = sorted(set(changed_cells) - set(base_cells))
    if moved or added:
        faults.append(f"{len(moved)} cells moved, resized or removed and {len(added)} added, such as {(moved + added)[0]}")
    for name in ("DIEAREA", "PINS", "SPECIALNETS"):
        pattern = rf"^DIEAREA .*?;" if name == "DIEAREA" else rf"^{name} \d+ ;.*?^END {name}"
        first = re.search(pattern, base_text, re.S | re.M)
        second = re.search(pattern, changed_text, re.S | re.M)
        if not first or not second or first.group(0) != second.group(0):
            faults.append(f"{name} differs")

    # Signal wiring by net and layer
    base_nets = routing(base_text, vias)
    changed_nets = routing(changed_text, vias)
    rerouted = []
    layer_changes = Counter()
    held_nets = []
    for net in sorted(set(base_nets) | set(changed_nets)):
        before = base_nets.get(net, Counter())
        after = changed_nets.get(net, Counter())
        if before == after:
            continue
        rerouted.append(net)
        difference = (before - after) + (after - before)
        for (layer, kind, _), count in difference.items():
            if kind == "via":
                cuts = [name for name in layer.split("/") if name.startswith("V")] or [layer]
                layer_changes[cuts[0]] += count
            else:
                layer_changes[layer] += count
            if kind != "via" and layer == arguments.held:
                held_nets.append(net)
    held_nets = sorted(set(held_nets))
    if held_nets:
        faults.append(f"{arguments.held} wiring changed on {len(held_nets)} nets, such as {held_nets[0]}")
    new_nets = sorted(set(changed_nets) - set(base_nets))

    lines = [f"cells: {len(base_cells)} in the base, {len(moved)} moved, resized or removed, {len(added)} added",
             f"nets routed again: {len(rerouted)}, {len(new_nets)} of them new",
             f"{arguments.held} wires and patches changed on {len(held_nets)} nets",
             "wires and vias changed by layer: " + ", ".join(f"{layer} {count}" for layer, count in sorted(layer_changes.items()))]
    for line in lines:
        print(f"layers: {line}")
    if arguments.report:
        with open(arguments.report, "w") as out:
            out.write("\n".join(lines) + "\n\n")
            for fault in faults:
                out.write(f"fault: {fault}\n")
            out.write("\nnets routed again\n")
            out.write("\n".join(rerouted) + "\n")
    if faults:
        for fault in faults:
            print(f"layers: {fault}")
        sys.exit(1)
    print(f"layers: cells, fill, pins, supplies and {arguments.held} are as in the base")


if __name__ == "__main__":
    main()
