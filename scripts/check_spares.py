#!/usr/bin/env python3
"""Spare cells of a final layout"""

import argparse
import math
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as floorplan  # noqa: E402
import netlist  # noqa: E402

SPARE = re.compile(r"^spare_([A-Za-z0-9]+)_([a-z0-9]+)_(\d+)$")
SPARE_TIE = re.compile(r"^spare_([A-Za-z0-9]+)_tie$")
REVISION_TIE = re.compile(r"u_revision\.g_bit\[(\d+)\]\.u_(high|low)$")
REGISTER = re.compile(r"^(SDF|DFF)")
TIE = re.compile(r"^TIE(LO|HI)x\d+_ASAP7")
CLOCK_GATE = re.compile(r"^ICG")
SCAN_ENABLE = "scan_en"
REVISION_BITS = 8

report = floorplan.report
failures = floorplan.failures


def plain(name):
    return name.replace("\\", "")


def spare_plan(root, level, grade):
    """Spare settings as the spare stage reads them: its defaults, then the level's, then the grade's."""
    text = open(os.path.join(root, "flow", "spare.tcl")).read()
    found = re.search(r"^foreach \{name value\} \{\n(.*?)^\} \{", text, re.M | re.S)
    if found is None:
        raise ValueError("no spare defaults in flow/spare.tcl")
    words = floorplan.tcl_words(found.group(1))
    settings = dict(zip(words[::2], words[1::2]))
    sources = [os.path.join(root, "flow", f"{level}.tcl")]
    if grade:
        sources.append(os.path.join(root, "flow", f"{level}_{grade}.tcl"))
    for path in sources:
        settings.update({key: value for key, value in floorplan.read_settings(path).items() if key.startswith("spare_")})

    def composition(text):
        words = floorplan.tcl_words(text)
        return {kind: int(count) for kind, count in zip(words[::2], words[1::2])}

    kinds = floorplan.tcl_words(settings["spare_kinds"])
    groups = floorplan.tcl_words(settings.get("spare_groups", ""))
    return {
        "kinds": dict(zip(kinds[::2], kinds[1::2])),
        "tie": settings["spare_tie"].strip(),
        "cluster": composition(settings["spare_cluster"]),
        "groups": {groups[i]: composition(groups[i + 2]) for i in range(0, len(groups) - 2, 3)},
        "clock": settings["spare_clock"].strip(),
        "sources": sources,
    }


def center(component, masters):
    width, height = masters.get(component["master"], {"size": (0.0, 0.0)})["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["location"]
    return x + width / 2, y + height / 2


def read_used(path):
    names = []
    for line in open(path):
        line = line.split("#", 1)[0].strip()
        if line:
            names.append(line)
    return names


class Connectivity:
    """Drivers and loads of every net of a DEF, by the LEF pin directions."""

    def __init__(self, design, masters):
        self.components = design["components"]
        self.ports = design["pins"]
        self.masters = masters
        self.pin_net = {}
        self.pins_of = defaultdict(dict)
        self.loads = defaultdict(list)
        self.drivers = {}
        self.port_of = {}
        for name, pin in design["pins"].items():
            if pin["net"]:
                self.port_of.setdefault(pin["net"], name)
        for net, connections in design["nets"].items():
            for owner, pin in connections:
                self.pin_net[(owner, pin)] = net
                self.pins_of[owner][pin] = net
                if owner != "PIN" and self.direction(owner, pin) == "OUTPUT":
                    self.drivers[net] = (owner, pin)
                else:
                    self.loads[net].append((owner, pin))

    def direction(self, owner, pin):
        master = self.masters.get(self.components[owner]["master"], {"pins": {}})
        return master["pins"].get(pin, {}).get("direction", "")

    def signal_pins(self, owner, direction):
        master = self.masters.get(self.components[owner]["master"], {"pins": {}})
        return sorted(pin for pin, data in master["pins"].items()
                      if data["direction"] == direction and data["use"] not in ("POWER", "GROUND"))

    def tied(self, owner, pin):
        net = self.pin_net.get((owner, pin))
        if net is None:
            return False, "floating"
        driver = self.drivers.get(net)
        if driver is None:
            return False, f"on {net} without a driver"
        master = self.components[driver[0]]["master"]
        if not TIE.match(master):
            return False, f"on {net} from {driver[0]} ({master})"
        return True, net

    def open_output(self, owner, pin):
        net = self.pin_net.get((owner, pin))
        return net is None or not self.loads[net]

    def source(self, owner, pin):
        """The port that drives a pin through buffers and inverters, or what stops the trace."""
        net = self.pin_net.get((owner, pin))
        inversions = 0
        for _ in range(64):
            if net is None:
                return None, inversions, "no net"
            if net in self.port_of:
                return self.port_of[net], inversions, None
            driver = self.drivers.get(net)
            if driver is None:
                return None, inversions, f"{net} has no driver"
            cell = driver[0]
            master = self.components[cell]["master"]
            if CLOCK_GATE.match(master):
                return None, inversions, f"gated by {plain(cell)}"
            if not floorplan.FOLLOW_THROUGH.match(master):
                return None, inversions, f"driven by {plain(cell)} ({master})"
            inversions += master.startswith("INV")
            net = self.pin_net.get((cell, "A"))
        return None, inversions, "trace too deep"

    def chain(self, index, scan_flops):
        """Flops from scan_in[index] along SI and QN, and whether the chain reaches scan_out[index]."""
        net = self.ports.get(f"scan_in[{index}]", {}).get("net")
        members, ended = [], False
        for _ in range(len(self.components) + 10):
            if net is None:
                break
            following = None
            for owner, pin in floorplan.reachable(net, self.loads, self.components, self.pin_net):
                if owner == "PIN" and pin == f"scan_out[{index}]":
                    ended = True
                elif owner != "PIN" and pin == "SI" and owner in scan_flops and following is None:
                    following = self.pin_net.get((owner, "QN"))
                    members.append(owner)
            if ended or following is None:
                break
            net = following
        return members, ended


def read_layout_netlist(path, level):
    modules = netlist.read_modules([path])
    module = modules.get(level)
    if module is None:
        inner = {cell for m in modules.values() for cell, _, _ in m.instances}
        tops = [m for name, m in modules.items() if name not in inner]
        if len(tops) != 1:
            raise netlist.NetlistError(f"no module {level} in {path}")
        module = tops[0]
    instances = {}
    for cell, name, pins in module.instances:
        connected = {}
        for pin, expression in pins.items():
            bits = netlist.expression_bits(expression, module) if expression else []
            if len(bits) == 1:
                connected[pin] = bits[0]
        instances[name] = (cell, connected)
    return instances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(floorplan.TARGETS))
    parser.add_argument("--build", default="build/sp")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--netlist")
    parser.add_argument("--grade", default="sp", help="spare settings of flow/LEVEL_GRADE.tcl over the level's")
    parser.add_argument("--used", help="spare instances that a change uses, one a line")
    parser.add_argument("--reach", type=float, default=20.0, help="largest distance in um from a register to a cluster")
    parser.add_argument("--revision", help="value that the revision ties must give, such as 0x03")
    arguments = parser.parse_args()
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    level = arguments.level
    def_path = arguments.def_file or os.path.join(arguments.build, level, "6_final.def")
    netlist_path = arguments.netlist or os.path.join(arguments.build, level, "6_final.v")

    # Read the plan, the cells and the layout
    print(f"spares: {level} from {def_path} and {netlist_path}")
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    inputs = lefs + [def_path, netlist_path] + ([arguments.used] if arguments.used else [])
    missing = [path for path in inputs if not os.path.exists(path)]
    if missing:
        print(f"FAIL inputs: missing {missing}")
        return 1
    try:
        plan = spare_plan(root, level, arguments.grade)
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL plan: cannot read the spare settings ({error})")
        return 1
    print(f"spares: plan from flow/spare.tcl and {', '.join(os.path.relpath(p, root) for p in plan['sources'])}")
    design = floorplan.read_def(def_path)
    components = design["components"]
    masters_used = {c["master"] for c in components.values()}
    for master in sorted(masters_used):
        for path in (os.path.join(platform, f"{master}.lef"), os.path.join(arguments.build, master, "views", f"{master}.lef")):
            if os.path.exists(path):
                lefs.append(path)
                break
    masters = floorplan.read_lef(lefs)
    unknown = sorted(m for m in masters_used if m not in masters)
    report(not unknown, "masters", f"{len(masters_used)} masters, {len(unknown)} without a LEF {unknown[:5]}")
    wiring = Connectivity(design, masters)
    print(f"spares: {len(components)} components, {len(design['nets'])} nets")

    # Sort the spares into clusters
    clusters = defaultdict(lambda: {"cells": {}, "tie": None})
    strays = []
    for name, component in components.items():
        if not name.startswith("spare_"):
            continue
        cell = SPARE.match(name)
        tie = SPARE_TIE.match(name)
        if cell:
            clusters[cell.group(1)]["cells"][name] = (cell.group(2), int(cell.group(3)))
        elif tie:
            clusters[tie.group(1)]["tie"] = name
        else:
            strays.append(name)
    report(not strays, "spare names", f"{len(strays)} spare_* cells outside spare_<cluster>_<kind>_<n> {strays[:5]}")
    spares = {name: kind for cluster in clusters.values() for name, (kind, _) in cluster["cells"].items()}
    if not spares:
        report(False, "spares", f"no spare cells in {def_path}")
        print(f"spares: {len(failures)} failed")
        return 1

    used = read_used(arguments.used) if arguments.used else []
    unknown_used = [name for name in used if name not in spares]
    if arguments.used:
        report(not unknown_used, "used spares", f"{len(used)} listed in {arguments.used}, "
                                                f"{len(unknown_used)} not a spare of the layout {unknown_used[:5]}")
    used = set(used) - set(unknown_used)

    # Count the spares by master and measure their area
    by_master = defaultdict(int)
    area = 0.0
    for name in list(spares) + [c["tie"] for c in clusters.values() if c["tie"]]:
        master = components[name]["master"]
        by_master[master] += 1
        width, height = masters.get(master, {"size": (0.0, 0.0)})["size"]
        area += width * height
    cell_area = 0.0
    for component in components.values():
        master = masters.get(component["master"])
        if master and master["class"] not in ("BLOCK", "PAD") and not component["master"].startswith(("FILLER", "DECAP")):
            cell_area += master["size"][0] * master["size"][1]
    for master, count in sorted(by_master.items()):
        used_here = sum(1 for name in used if components[name]["master"] == master)
        print(f"spares: {master:<24} {count:4d}" + (f"  {used_here} used" if used_here else ""))
    total = sum(by_master.values())
    print(f"spares: {total} cells in {len(clusters)} clusters, {area:.1f} um2, "
          f"{100.0 * area / max(cell_area, 1e-9):.2f}% of {cell_area:.1f} um2 of standard cells")

    # Hold each cluster to its planned mix, with one tie cell on its own low net
    print("spares: clusters")
    positions = {}
    planned_names = set(plan["groups"])
    for name in sorted(set(clusters) | planned_names):
        cluster = clusters.get(name, {"cells": {}, "tie": None})
        members = list(cluster["cells"]) + ([cluster["tie"]] if cluster["tie"] else [])
        problems = []
        planned = plan["groups"].get(name) or (plan["cluster"] if re.fullmatch(r"c\d+", name) else None)
        if planned is None:
            problems.append("not in the plan")
            planned = {}
        have = defaultdict(set)
        for cell, (kind, index) in cluster["cells"].items():
            have[kind].add(index)
            wanted = plan["kinds"].get(kind)
            if components[cell]["master"] != wanted:
                problems.append(f"{cell} is {components[cell]['master']}, planned {wanted}")
        for kind in sorted(set(planned) | set(have)):
            count = planned.get(kind, 0)
            absent = [f"{kind}_{i}" for i in range(count) if i not in have[kind]]
            extra = [f"{kind}_{i}" for i in sorted(have[kind]) if i >= count]
            if absent:
                problems.append(f"missing {' '.join(absent)}")
            if extra:
                problems.append(f"unplanned {' '.join(extra)}")
        tie = cluster["tie"]
        if tie is None:
            problems.append("no tie cell")
        else:
            output = (wiring.signal_pins(tie, "OUTPUT") or [None])[0]
            if components[tie]["master"] != plan["tie"]:
                problems.append(f"{tie} is {components[tie]['master']}, planned {plan['tie']}")
            if wiring.pin_net.get((tie, output)) != f"spare_{name}_low":
                problems.append(f"{tie} drives {wiring.pin_net.get((tie, output))}, not spare_{name}_low")
        if members:
            points = [center(components[cell], masters) for cell in members]
            positions[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        where = f"at ({positions[name][0]:.1f}, {positions[name][1]:.1f}) um" if name in positions else "absent"
        mix = " ".join(f"{kind} {len(have[kind])}" for kind in sorted(have))
        report(not problems, f"cluster {name}", f"{len(members)} cells {where}, {mix}"
                                                + (f"; {'; '.join(problems)}" if problems else ""))

    # Find the register farthest from its nearest cluster
    registers = [(name, center(c, masters)) for name, c in components.items()
                 if REGISTER.match(c["master"]) and name not in spares and c["location"] is not None]
    worst = (0.0, None, None)
    for name, (x, y) in registers:
        distance, nearest = min((math.hypot(x - cx, y - cy), cluster) for cluster, (cx, cy) in positions.items())
        if distance > worst[0]:
            worst = (distance, name, nearest)
    report(bool(registers) and worst[0] <= arguments.reach, "register reach",
           f"{len(registers)} registers, the farthest ({plain(worst[1] or 'none')}) is {worst[0]:.1f} um "
           f"from cluster {worst[2]}, at most {arguments.reach:.1f} um")

    # Check that the unused spares are tied and open
    print("spares: pins")
    untied, driven = [], []
    inputs = outputs = 0
    for name, kind in sorted(spares.items()):
        if name in used:
            continue
        pins = ["D"] if kind == "flop" else wiring.signal_pins(name, "INPUT")
        for pin in pins:
            inputs += 1
            ok, detail = wiring.tied(name, pin)
            if not ok:
                untied.append(f"{name}/{pin} {detail}")
        if kind == "flop":
            continue
        for pin in wiring.signal_pins(name, "OUTPUT"):
            outputs += 1
            if not wiring.open_output(name, pin):
                loads = wiring.loads[wiring.pin_net[(name, pin)]]
                driven.append(f"{name}/{pin} drives {len(loads)} loads")
    report(not untied, "spare inputs tied", f"{inputs - len(untied)} of {inputs} inputs of unused spares on tie cells"
                                            + (f"; {', '.join(untied[:6])}" if untied else ""))
    report(not driven, "spare outputs open", f"{outputs - len(driven)} of {outputs} outputs of unused combinational spares open"
                                             + (f"; {', '.join(driven[:6])}" if driven else ""))

    # Check that each used spare was rewired
    if arguments.used:
        idle = []
        for name in sorted(used):
            pins = ["D"] if spares[name] == "flop" else wiring.signal_pins(name, "INPUT")
            still_tied = all(wiring.tied(name, pin)[0] for pin in pins)
            still_open = spares[name] == "flop" or all(wiring.open_output(name, pin) for pin in wiring.signal_pins(name, "OUTPUT"))
            if still_tied and still_open:
                idle.append(name)
        report(not idle, "used spares rewired", f"{len(used) - len(idle)} of {len(used)} used spares rewired"
                                                + (f"; still tied and open: {', '.join(idle[:6])}" if idle else ""))

    # Hold the spare flops to the scan enable, the ungated clock and the chains
    print("spares: flops")
    flops = sorted(name for name, kind in spares.items() if kind == "flop")
    enable_faults, clock_faults = [], []
    for name in flops:
        port, inversions, stop = wiring.source(name, "SE")
        if port != SCAN_ENABLE or inversions % 2:
            enable_faults.append(f"{name}/SE {stop or f'from {port} through {inversions} inverters'}")
        port, inversions, stop = wiring.source(name, "CLK")
        if port != plan["clock"] or inversions % 2:
            clock_faults.append(f"{name}/CLK {stop or f'from {port} through {inversions} inverters'}")
    report(not enable_faults, "spare flops on scan enable", f"{len(flops) - len(enable_faults)} of {len(flops)} "
           f"on {SCAN_ENABLE} through buffers" + (f"; {', '.join(enable_faults[:6])}" if enable_faults else ""))
    report(not clock_faults, "spare flops on the clock tree", f"{len(flops) - len(clock_faults)} of {len(flops)} "
           f"on the ungated {plan['clock']}" + (f"; {', '.join(clock_faults[:6])}" if clock_faults else ""))

    scan_flops = {name for name, c in components.items() if c["master"].startswith("SDF")}
    on_chain = set()
    broken = []
    for clock, indices in floorplan.TARGETS[level]["chains"].items():
        for index in indices:
            members, ended = wiring.chain(index, scan_flops)
            print(f"spares: chain {index} on {clock}: {len(members)} flops, "
                  f"{sum(1 for m in members if m in spares)} spares, {'ends' if ended else 'never reaches'} at scan_out[{index}]")
            if ended:
                on_chain.update(members)
            else:
                broken.append(index)
    off_chain = [name for name in flops if name not in on_chain]
    report(not off_chain and not broken, "spare flops on chains",
           f"{len(flops) - len(off_chain)} of {len(flops)} spare flops on a chain from scan_in to scan_out"
           + (f"; broken chains {broken}" if broken else "") + (f"; off the chains: {', '.join(off_chain[:6])}" if off_chain else ""))

    # Read the revision ties of a tile
    ties = {}
    for name, component in components.items():
        found = REVISION_TIE.search(plain(name))
        if found:
            ties[(int(found.group(1)), found.group(2))] = name
    if not ties and level != "eue_tile":
        print(f"spares: no revision ties at {level}, since each tile holds its own")
    else:
        problems, value, readout = [], 0, []
        for bit in range(REVISION_BITS):
            driving = []
            for side, master in (("high", "TIEHIx1"), ("low", "TIELOx1")):
                name = ties.get((bit, side))
                if name is None:
                    problems.append(f"bit {bit} has no {side} tie")
                    continue
                if not components[name]["master"].startswith(master):
                    problems.append(f"bit {bit} {side} is {components[name]['master']}")
                output = (wiring.signal_pins(name, "OUTPUT") or [None])[0]
                if not wiring.open_output(name, output):
                    driving.append(side)
            if len(driving) != 1:
                problems.append(f"bit {bit} driven by {' and '.join(driving) or 'neither tie'}")
            value |= (driving == ["high"]) << bit
            readout.append(f"{bit}:{'/'.join(driving) or '-'}")
        print(f"spares: revision ties {' '.join(readout)}")
        report(not problems, "revision ties", f"{len(ties)} ties on {REVISION_BITS} bits, revision field {value:#04x}"
                                              + (f"; {'; '.join(problems)}" if problems else ""))
        if arguments.revision is not None:
            report(value == int(arguments.revision, 0), "revision value",
                   f"ties give {value:#04x}, {arguments.revision} expected")

    # Compare the spares and ties with the netlist
    try:
        instances = read_layout_netlist(netlist_path, level)
    except (OSError, netlist.NetlistError) as error:
        report(False, "netlist", f"cannot read {netlist_path} ({error})")
        instances = None
    if instances is not None:
        checked = list(spares) + [c["tie"] for c in clusters.values() if c["tie"]] + list(ties.values())
        differ = []
        for name in sorted(checked):
            cell, connected = instances.get(plain(name), (None, {}))
            if cell is None:
                differ.append(f"{plain(name)} missing")
                continue
            if cell != components[name]["master"]:
                differ.append(f"{plain(name)} is {cell}")
            in_layout = {pin: plain(net) for pin, net in wiring.pins_of[name].items()}
            for pin in sorted(set(in_layout) | set(connected)):
                if in_layout.get(pin) != connected.get(pin):
                    differ.append(f"{plain(name)}/{pin} on {in_layout.get(pin)} in the layout, {connected.get(pin)} in the netlist")
        in_layout = {plain(name) for name in components}
        extra = sorted(name for name in instances if name.startswith("spare_") and name not in in_layout)
        differ += [f"{name} only in the netlist" for name in extra]
        report(not differ, "netlist agrees", f"{len(checked)} spares and ties against {netlist_path}"
                                             + (f"; {', '.join(differ[:6])}" if differ else ""))

    print(f"spares: {len(failures)} failed" + (f": {', '.join(failures[:10])}" if failures else ""))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
