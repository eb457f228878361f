#!/usr/bin/python3
"""Power table of sign-off runs"""

import argparse
import collections
import glob
import json
import math
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
CLASSES = ["clock_tree", "clock_gate", "register", "combinational", "hold", "repeater"]
CLASS_TITLES = {"clock_tree": "clock tree buffers", "clock_gate": "clock gates", "register": "registers",
                "combinational": "combinational logic", "hold": "hold buffers", "repeater": "repeaters"}
GLUE = "glue"
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7")
SRAM = re.compile(r"^fakeram")
CLOCK_GATE = re.compile(r"^ICG")
# The OR gate of an SRAM clock gate, whose clock rests high while the SRAM is idle
SRAM_GATE = re.compile(r"(^|\.)u_clock_gate\.u_clock_or$")
TREE_NAMES = re.compile(r"^(clkbuf_\w+|sram_clock_buffer_\d+|partition_clock_buffer_\d+)$")
HOLD_NAMES = re.compile(r"^(hold|port_hold|input_hold|eco_hold)\d*$")
REPEATER_NAMES = re.compile(r"^(rebuffer|load_slew|max_length|wire|split|port_buffer|scan_out_buffer_)\d+$")
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
PARTITION_NOTE = re.compile(r"^each (\w+) counts with the ([\d.]+) mW of its own run$")


class InputError(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise InputError(f"{path} does not exist")
    return path


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise InputError(f"{where}: '{text}' is not a finite number")
    return value


def read_report(run):
    path = need(os.path.join(run, "report.json"))
    try:
        report = json.load(open(path))
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: {error}")
    figures = report.get("figures", {})
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise InputError(f"{path}: no figure {', '.join(missing)}")
    if "name" not in report or "top" not in report:
        raise InputError(f"{path}: no name or top")
    notes = report.get("checks", {}).get("power", {}).get("notes", [])
    return report, notes


def read_instances(run):
    path = need(os.path.join(run, "power", "instances.tsv"))
    instances = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n")
        if header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
            raise InputError(f"{path}:1: unexpected header '{header[:80]}'")
        for line_number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{line_number}"
            if len(fields) != 6 or not line.endswith("\n"):
                raise InputError(f"{where}: cannot parse '{line.strip()[:80]}'")
            internal, switching, leakage, total = (number(field, where) for field in fields[2:])
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                raise InputError(f"{where}: the parts of {fields[0]} do not add up to its total")
            instances[fields[0]] = (fields[1], internal, switching, leakage)
    if not instances:
        raise InputError(f"{path}: no instances")
    return instances


def read_groups(run):
    path = need(os.path.join(run, "power", "clocks.log"))
    groups = {"sequential": set(), "clock": set()}
    clocks = {}
    finished = False
    for line_number, line in enumerate(open(path), 1):
        words = line.split()
        where = f"{path}:{line_number}"
        if not words or line.startswith("[WARNING"):
            continue
        if words[0] == "GROUP" and len(words) == 3 and words[1] in groups:
            groups[words[1]].add(words[2])
        elif words[0] == "CLOCK" and len(words) == 4:
            clocks[words[1]] = (number(words[2], where), int(number(words[3], where)))
        elif line.strip() == "SCRIPT FINISHED":
            finished = True
        else:
            raise InputError(f"{where}: cannot parse '{line.strip()[:80]}'")
    if not finished:
        raise InputError(f"{path}: the session did not finish")
    return groups, clocks


def read_activity(run):
    path = need(os.path.join(run, "activity", "activity.tcl"))
    activity = {}
    for line_number, line in enumerate(open(path), 1):
        if not line.startswith("set "):
            continue
        where = f"{path}:{line_number}"
        match = ACTIVITY.match(line.rstrip("\n"))
        if not match:
            raise InputError(f"{where}: cannot parse '{line.strip()[:80]}'")
        rate, probability = number(match.group(2), where), number(match.group(3), where)
        activity[match.group(1).replace("\\", "")] = (rate, probability)
    if not activity:
        raise InputError(f"{path}: no activity")
    return activity


def read_limits(config_dir, name):
    """Fixed SRAM figures and the partitions' runs, from the configuration and its include."""
    path = need(os.path.join(config_dir, f"{name}.toml"))
    try:
        config = tomllib.load(open(path, "rb"))
        include = config.get("include")
        root = os.path.dirname(os.path.abspath(config_dir))
        limits = tomllib.load(open(need(os.path.join(root, include)), "rb")) if include else {}
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"{path} or its include: {error}")
    fixed = dict(limits.get("power", {}).get("macro_mw", {}))
    fixed.update(config.get("power", {}).get("macro_mw", {}))
    runs = {}
    for macro in config.get("macro", []):
        if "report" in macro:
            runs[macro["name"]] = os.path.basename(os.path.dirname(macro["report"]))
    return fixed, runs


def block(text, start):
    """Text of the brace block that opens at or after start."""
    opening = text.find("{", start)
    depth = 0
    if opening < 0:
        return ""
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[opening:position + 1]
    return ""


def sram_liberty(liberty_dir, cell):
    """Clock pin name, energy per clock transition (J) and leakage (W) of an SRAM's Liberty."""
    path = need(os.path.join(liberty_dir, f"{cell}.lib"))
    text = open(path).read()
    try:
        cap_unit = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
        volt_unit = re.search(r'voltage_unit\s*:\s*"([\d.]+)V"', text)
        leak_unit = re.search(r'leakage_power_unit\s*:\s*"([\d.]+)(\w)W"', text)
        scale = {"pf": 1e-12, "ff": 1e-15}[cap_unit.group(2).lower()] * float(cap_unit.group(1))
        energy_unit = scale * float(volt_unit.group(1)) ** 2
        leak_scale = float(leak_unit.group(1)) * {"n": 1e-9, "u": 1e-6, "m": 1e-3}[leak_unit.group(2)]
        leakage = float(re.search(r"cell_leakage_power\s*:\s*([\d.eE+-]+)", text).group(1)) * leak_scale
    except (AttributeError, KeyError):
        raise InputError(f"{path}: cannot read the units or the leakage")
    for match in re.finditer(r"\bpin\s*\(\s*(\w+)\s*\)", text):
        body = block(text, match.end())
        if not re.search(r"\bclock\s*:\s*true", body):
            continue
        energies = []
        for edge in ("rise_power", "fall_power"):
            found = re.search(edge + r"\s*\([^)]*\)\s*\{[^}]*values\s*\(\s*\"([^\"]+)\"", body)
            if not found:
                raise InputError(f"{path}: pin {match.group(1)} has no {edge} table")
            values = {float(value) for value in found.group(1).split(",")}
            if len(values) != 1:
                raise InputError(f"{path}: the {edge} of pin {match.group(1)} depends on slew, which is not read")
            energies.append(values.pop() * energy_unit)
        return match.group(1), sum(energies) / 2, leakage
    raise InputError(f"{path}: no clock pin")


def lef_directions(platform):
    directions = {}
    for path in glob.glob(os.path.join(platform, "lef", "fake*.lef")):
        macro = pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif len(words) >= 2 and words[0] == "PIN" and macro:
                pin = re.sub(r"\[\d+\]$", "", words[1])
            elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].lower()
    return directions


class Level:
    """One sign-off run: its cells by unit and class, and its clock gating."""

    def __init__(self, run, directions, liberty_dir, config_dir):
        self.run = run
        self.report, self.notes = read_report(run)
        self.name = self.report["name"]
        self.figures = self.report["figures"]
        print(f"power: {self.name}: reading {run}", flush=True)
        self.instances = read_instances(run)
        self.groups, self.clocks = read_groups(run)
        self.activity = read_activity(run)
        self.fixed, self.partition_runs = read_limits(config_dir, self.name)
        path = need(os.path.join(run, "layout", "final.v"))
        try:
            modules = netlist.read_modules([path])
        except netlist.NetlistError as error:
            raise InputError(str(error))
        if self.report["top"] not in modules:
            raise InputError(f"{path}: no module {self.report['top']}")
        self.flat = netlist.Flat(modules, self.report["top"], directions)
        print(f"power: {self.name}: {len(self.flat.leaves)} cells in the netlist", flush=True)

        # Match the netlist to the power report
        self.cells = [(path, cell) for path, cell, _ in self.flat.leaves]
        netlist_names = {path for path, cell in self.cells if not PHYSICAL.match(cell)}
        report_names = {name for name, (cell, *_) in self.instances.items() if not PHYSICAL.match(cell)}
        for missing, where in ((netlist_names - report_names, "power/instances.tsv"),
                               (report_names - netlist_names, "layout/final.v")):
            if missing:
                raise InputError(f"{os.path.join(run, where)}: {len(missing)} instances are missing, "
                                 f"such as {sorted(missing)[0]}")

        self.sram_cells = {cell for _, cell in self.cells if SRAM.match(cell)}
        self.liberty = {cell: sram_liberty(liberty_dir, cell) for cell in sorted(self.sram_cells)}
        self.classify()
        self.attribute()
        self.trace_clocks()

    def pin_activity(self, pin):
        if pin not in self.activity:
            raise InputError(f"{os.path.join(self.run, 'activity', 'activity.tcl')}: no activity for {pin}")
        return self.activity[pin]

    def classify(self):
        """Class of each cell, by the sign-off's groups, the cell and the name of the step that made it."""
        self.kind = []
        self.odd_tree = []
        for path, cell in self.cells:
            leaf = path.split(".")[-1]
            if PHYSICAL.match(cell):
                kind = "physical"
            elif SRAM.match(cell):
                kind = "sram"
            elif not cell.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")):
                kind = "partition"
            elif CLOCK_GATE.match(cell) or (SRAM_GATE.search(path) and path in self.groups["clock"]):
                kind = "clock_gate"
            elif path in self.groups["clock"]:
                kind = "clock_tree"
                if not TREE_NAMES.match(leaf):
                    self.odd_tree.append(path)
            elif path in self.groups["sequential"]:
                kind = "register"
            elif HOLD_NAMES.match(leaf):
                kind = "hold"
            elif REPEATER_NAMES.match(leaf):
                kind = "repeater"
            else:
                kind = "combinational"
            self.kind.append(kind)
        for index, (path, cell) in enumerate(self.cells):
            if TREE_NAMES.match(path.split(".")[-1]) and self.kind[index] != "clock_tree":
                raise InputError(f"{self.name}: {path} is named as a clock tree buffer but does not drive a clock")

    def attribute(self):
        """Share of each cell per unit: the first level of its name, else what its outputs reach, else its drivers'."""
        flat = self.flat
        outputs = collections.defaultdict(list)
        inputs = collections.defaultdict(list)
        for net, drivers in flat.drivers.items():
            for index, _ in drivers:
                outputs[index].append(net)
        for net, loads in flat.loads.items():
            for index, _ in loads:
                inputs[index].append(net)
        self.share = [None] * len(self.cells)
        seed = [False] * len(self.cells)
        for index, (path, cell) in enumerate(self.cells):
            if "." in path:
                self.share[index] = {path.split(".")[0]: 1.0}
                seed[index] = True
            elif self.kind[index] in ("register", "partition", "sram", "clock_gate"):
                self.share[index] = {GLUE: 1.0}
                seed[index] = True

        # Follow outputs forward through unnamed cells, deepest first
        # A clock tree buffer is shared out by the clock pins below it, any other cell by its loads.
        sinks = {}
        for start in range(len(self.cells)):
            if seed[start] or start in sinks or self.kind[start] == "physical":
                continue
            stack = [(start, False)]
            while stack:
                index, expanded = stack.pop()
                if index in sinks and not expanded:
                    continue
                loads = [load for net in outputs[index] for load, _ in flat.loads.get(net, [])]
                if not expanded:
                    sinks[index] = 0
                    stack.append((index, True))
                    stack.extend((load, False) for load in loads if not seed[load] and load not in sinks)
                    continue
                tree = self.kind[index] == "clock_tree"
                total = collections.Counter()
                weight = 0.0
                for load in loads:
                    share = self.share[load]
                    if not share:
                        continue
                    scale = (sinks[load] if tree and not seed[load] else 1.0)
                    for unit, fraction in share.items():
                        total[unit] += fraction * scale
                    weight += scale
                    sinks[index] += 1 if seed[load] else sinks[load]
                if weight:
                    self.share[index] = {unit: value / weight for unit, value in total.items()}

        # Take the drivers' units where no named cell lies ahead
        changed = True
        while changed:
            changed = False
            for index in range(len(self.cells)):
                if self.share[index] or self.kind[index] == "physical":
                    continue
                total = collections.Counter()
                weight = 0
                for net in inputs[index]:
                    for driver, _ in flat.drivers.get(net, []):
                        for unit, fraction in (self.share[driver] or {}).items():
                            total[unit] += fraction
                        weight += 1 if self.share[driver] else 0
                if weight:
                    self.share[index] = {unit: value / weight for unit, value in total.items()}
                    changed = True
        self.share = [share or {GLUE: 1.0} for share in self.share]
        self.unit = [sorted(share.items(), key=lambda item: (-item[1], item[0]))[0][0] for share in self.share]

    def trace_clocks(self):
        """Gate, if any, in front of each register and SRAM clock pin."""
        flat = self.flat
        self.gate_of = {}
        for index, (path, cell) in enumerate(self.cells):
            if self.kind[index] == "register":
                pin = "CLK"
            elif self.kind[index] == "sram":
                pin = self.liberty[cell][0]
            else:
                continue
            pins = flat.leaves[index][2]
            if pin not in pins:
                raise InputError(f"{self.name}: {path} ({cell}) has no pin {pin}")
            net = flat.find(pins[pin])
            gate = None
            for _ in range(1000):
                drivers = flat.drivers.get(net, [])
                if not drivers:
                    break
                driver, _ = drivers[0]
                driver_cell = self.cells[driver][1]
                if self.kind[driver] == "clock_gate":
                    gate = driver
                    break
                driver_pins = flat.leaves[driver][2]
                if not re.match(r"^(BUF|INV|HB)", driver_cell) or "A" not in driver_pins:
                    break
                net = flat.find(driver_pins["A"])
            self.gate_of[index] = gate

    def power(self, index):
        cell, internal, switching, leakage = self.instances[self.cells[index][0]]
        return internal, switching, leakage

    def tables(self, partitions):
        """Power by unit and class (W), and the level's own figures."""
        by_unit = collections.defaultdict(lambda: collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0]))
        sram_rows = []
        for index, (path, cell) in enumerate(self.cells):
            kind = self.kind[index]
            if kind in ("physical", "partition"):
                continue
            internal, switching, leakage = self.power(index)
            if kind == "sram":
                pin, energy, _ = self.liberty[cell]
                clock_rate, _ = self.pin_activity(f"{path}.{pin}")
                clock_pin = energy * clock_rate
                access = self.pin_activity(f"{path}.ce_in")[1]
                sram_rows.append({"name": path, "unit": self.unit[index], "cell": cell, "clock_pin_w": clock_pin,
                                  "other_w": internal - clock_pin, "switching_w": switching, "leakage_w": leakage,
                                  "fixed_w": self.fixed.get(cell, 0.0) * 1e-3, "clock_rate": clock_rate,
                                  "access": access, "gated": self.gate_of[index] is not None})
                kind = "sram_liberty"
            by_unit[self.unit[index]][kind][0] += 1
            for unit, fraction in self.share[index].items():
                entry = by_unit[unit][kind]
                entry[1] += internal * fraction
                entry[2] += switching * fraction
                entry[3] += leakage * fraction

        # Add up the macro power: partitions, SRAMs by Liberty, the limits' fixed figures
        level = {name: self.figures[name] * 1e-3 for name in FIGURES}
        level["std_cell"] = level["power_mw"] - level["macro_power_mw"]
        level["sram_clock_pin"] = sum(row["clock_pin_w"] for row in sram_rows)
        level["sram_other"] = sum(row["other_w"] for row in sram_rows)
        level["sram_switching"] = sum(row["switching_w"] for row in sram_rows)
        level["sram_leakage"] = sum(row["leakage_w"] for row in sram_rows)
        level["sram_fixed"] = sum(row["fixed_w"] for row in sram_rows)
        level["srams"] = len(sram_rows)
        level["partitions"] = sum(partitions.values())
        level["macro_rest"] = level["macro_power_mw"] - level["partitions"] - level["sram_fixed"] - \
            level["sram_clock_pin"] - level["sram_other"] - level["sram_switching"] - level["sram_leakage"]
        for kind in CLASSES:
            level[kind] = sum(sum(units[kind][1:]) for units in by_unit.values())
            level[kind + "_cells"] = sum(units[kind][0] for units in by_unit.values())
        level["cells_rest"] = level["std_cell"] - sum(level[kind] for kind in CLASSES)
        return by_unit, level, sram_rows

    def gating(self):
        """Registers behind a gate per unit, and each gate's duty."""
        shares = collections.defaultdict(lambda: [0, 0, 0.0])
        fanout = collections.Counter()
        for index, gate in self.gate_of.items():
            if gate is not None:
                fanout[gate] += 1
            if self.kind[index] != "register":
                continue
            shares[self.unit[index]][1] += 1
            if gate is not None:
                shares[self.unit[index]][0] += 1
            else:
                shares[self.unit[index]][2] += sum(self.power(index))
        gates = []
        for index, (path, cell) in enumerate(self.cells):
            if self.kind[index] != "clock_gate":
                continue
            if CLOCK_GATE.match(cell):
                clock_rate = self.pin_activity(f"{path}.CLK")[0]
                gated_rate = self.pin_activity(f"{path}.GCLK")[0]
                enable = self.pin_activity(f"{path}.ENA")[1]
            else:
                # The OR gate passes the clock while its latched idle input is low
                clock_rate = self.pin_activity(f"{path}.A")[0]
                gated_rate = self.pin_activity(f"{path}.Y")[0]
                enable = 1.0 - self.pin_activity(f"{path}.B")[1]
            gates.append({"name": path, "unit": self.unit[index], "enable": enable,
                          "ratio": gated_rate / clock_rate if clock_rate else 0.0, "loads": fanout[index]})
        return shares, gates


def mw(value, digits=3):
    return f"{round(value * 1e3, digits) + 0.0:.{digits}f}"


def rst_table(headers, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [headers] + rows:
        for position, cell in enumerate(row):
            lines.append(("   * - " if position == 0 else "     - ") + str(cell))
    return "\n".join(lines) + "\n"


def partition_powers(level, runs_by_name, search_dirs):
    """Power (W) of each partition copy at a level, from the partition's own run."""
    powers = {}
    counted = {}
    for note in level.notes:
        match = PARTITION_NOTE.match(note)
        if match:
            counted[match.group(1)] = float(match.group(2))
    for index, (path, cell) in enumerate(level.cells):
        if level.kind[index] != "partition":
            continue
        name = level.partition_runs.get(cell, cell)
        report = runs_by_name.get(name)
        if report is None:
            for directory in search_dirs:
                candidate = os.path.join(directory, name, "report.json")
                if os.path.isfile(candidate):
                    report = read_report(os.path.dirname(candidate))[0]
                    break
        if report is None:
            raise InputError(f"{level.name}: no run {name} for partition {path} ({cell})")
        value = report["figures"]["power_mw"]
        if cell not in counted:
            raise InputError(f"{level.run}/report.json: the power check does not say what {cell} counts with")
        if f"{value:.2f}" != f"{counted[cell]:.2f}":
            raise InputError(f"{level.name}: {cell} counts with {counted[cell]} mW, but run {name} has {value:.2f} mW")
        powers[f"{path} ({name})"] = value * 1e-3
    return powers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="sign-off run folders, such as build/signoff/eue_tile_eco")
    parser.add_argument("--out", default="build/power")
    parser.add_argument("--config-dir", default="signoff", help="folder of the sign-off configurations")
    parser.add_argument("--liberty-dir", default=os.path.join(PLATFORM, "lib", "NLDM"))
    arguments = parser.parse_args()

    try:
        models = sorted(glob.glob(os.path.join(PLATFORM, "verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v")))
        if not models:
            raise InputError(f"no ASAP7 cell models in {PLATFORM}/verilog/stdcell")
        directions = netlist.cell_directions(models)
        directions.update(lef_directions(PLATFORM))
        for run in arguments.runs:
            if not os.path.isdir(run):
                raise InputError(f"{run} is not a sign-off run folder")
        levels = [Level(run, directions, arguments.liberty_dir, arguments.config_dir) for run in arguments.runs]
        runs_by_name = {level.name: level.report for level in levels}
        search_dirs = sorted({os.path.dirname(os.path.abspath(run)) for run in arguments.runs})
        results = []
        for level in levels:
            partitions = partition_powers(level, runs_by_name, search_dirs)
            by_unit, figures, srams = level.tables(partitions)
            shares, gates = level.gating()
            results.append((level, partitions, by_unit, figures, srams, shares, gates))
    except (InputError, OSError) as error:
        print(f"FAIL power-table: {error}")
        return 1

    os.makedirs(arguments.out, exist_ok=True)
    tsv = [["config", "scope", "name", "figure", "value"]]
    rst = []

    # Level figures
    headers = ["figure (mW)"] + [f"``{level.name}``" for level, *_ in results]
    rows = []

    def level_row(title, key, cells_key=None):
        row = [title]
        for level, partitions, by_unit, figures, *_ in results:
            text = mw(figures[key])
            if cells_key:
                text += f" ({figures[cells_key]})"
            row.append(text)
            tsv.append([level.name, "level", level.name, key if key.endswith("_mw") else key + "_mw",
                        f"{figures[key] * 1e3:.6f}"])
            if cells_key:
                tsv.append([level.name, "level", level.name, cells_key, str(figures[cells_key])])
        rows.append(row)

    level_row("``power_mw``", "power_mw")
    level_row("internal", "internal_power_mw")
    level_row("switching", "switching_power_mw")
    level_row("leakage", "leakage_power_mw")
    level_row("``clock_power_mw``", "clock_power_mw")
    level_row("``sequential_power_mw``", "sequential_power_mw")
    level_row("``combinational_power_mw``", "combinational_power_mw")
    level_row("``macro_power_mw``", "macro_power_mw")
    level_row("partitions, each with its own run", "partitions")
    level_row("SRAM clock pins, Liberty (SRAMs)", "sram_clock_pin", "srams")
    level_row("SRAM other pins, Liberty", "sram_other")
    level_row("SRAM switching", "sram_switching")
    level_row("SRAM leakage, Liberty", "sram_leakage")
    level_row("SRAM fixed figures of the limits", "sram_fixed")
    level_row("macro power not accounted for", "macro_rest")
    level_row("standard cells, ``power_mw - macro_power_mw``", "std_cell")
    for kind in CLASSES:
        level_row(CLASS_TITLES[kind] + " (cells)", kind, kind + "_cells")
    level_row("standard cells not accounted for", "cells_rest")
    rst.append(("Power by level", rst_table(headers, rows)))

    for level, partitions, by_unit, figures, srams, shares, gates in results:
        for name, value in partitions.items():
            tsv.append([level.name, "partition", name, "power_mw", f"{value * 1e3:.6f}"])

        # Units, largest first
        totals = {unit: sum(sum(entry[1:]) for entry in kinds.values()) for unit, kinds in by_unit.items()}
        headers = ["unit", "SRAMs (Liberty)"] + [CLASS_TITLES[kind] for kind in CLASSES] + \
            ["total", "registers behind a gate", "registers not behind a gate"]
        rows = []
        for unit in sorted(totals, key=lambda unit: -totals[unit]):
            kinds = by_unit[unit]
            row = [f"``{unit}``" if unit != GLUE else "level's own glue"]
            for kind in ["sram_liberty"] + CLASSES:
                value = sum(kinds[kind][1:])
                present = kinds[kind][0] or value
                row.append(mw(value) if present else "")
                if present:
                    tsv.append([level.name, "unit", unit, f"{kind}_mw", f"{value * 1e3:.6f}"])
                    tsv.append([level.name, "unit", unit, f"{kind}_cells", str(kinds[kind][0])])
            row.append(mw(totals[unit]))
            tsv.append([level.name, "unit", unit, "total_mw", f"{totals[unit] * 1e3:.6f}"])
            gated, count, ungated_power = shares.get(unit, (0, 0, 0.0))
            row.append(f"{gated} of {count} ({100.0 * gated / count:.0f}%)" if count else "")
            row.append(f"{count - gated}, {mw(ungated_power)} mW" if count > gated else "")
            if count:
                tsv.append([level.name, "unit", unit, "registers", str(count)])
                tsv.append([level.name, "unit", unit, "registers_gated", str(gated)])
                tsv.append([level.name, "unit", unit, "register_ungated_mw", f"{ungated_power * 1e3:.6f}"])
            rows.append(row)
        gated = sum(value[0] for value in shares.values())
        count = sum(value[1] for value in shares.values())
        ungated_power = sum(value[2] for value in shares.values())
        tsv.append([level.name, "level", level.name, "registers", str(count)])
        tsv.append([level.name, "level", level.name, "registers_gated", str(gated)])
        tsv.append([level.name, "level", level.name, "register_ungated_mw", f"{ungated_power * 1e3:.6f}"])
        sram_gated = sum(1 for row in srams if row["gated"])
        tsv.append([level.name, "level", level.name, "srams_gated", str(sram_gated)])
        share = f"{100.0 * gated / count:.1f}%" if count else "none"
        rst.append((f"Units of ``{level.name}``",
                    f"Standard-cell power and the SRAMs' Liberty power in mW. {gated} of {count} register clock "
                    f"pins ({share}) and {sram_gated} of {len(srams)} SRAM clock pins are behind a clock gate. "
                    f"The registers not behind a gate take {mw(ungated_power)} mW.\n\n"
                    + rst_table(headers, rows)))

        # SRAMs
        if srams:
            headers = ["SRAM", "cell", "``ce_in`` high", "clock pin (transitions/s)", "behind a gate",
                       "clock pin (mW)", "other pins, switching and leakage (mW)", "fixed (mW)"]
            rows = []
            for row in srams:
                rows.append([f"``{row['name']}``", f"``{row['cell']}``", f"{row['access']:.3f}",
                             f"{row['clock_rate']:.3g}",
                             "yes" if row["gated"] else "no", mw(row["clock_pin_w"]),
                             mw(row["other_w"] + row["switching_w"] + row["leakage_w"]), mw(row["fixed_w"])])
                for key in ("clock_pin_w", "other_w", "switching_w", "leakage_w", "fixed_w"):
                    tsv.append([level.name, "sram", row["name"], key.replace("_w", "_mw"), f"{row[key] * 1e3:.6f}"])
                tsv.append([level.name, "sram", row["name"], "access_probability", f"{row['access']:.6f}"])
                tsv.append([level.name, "sram", row["name"], "clock_rate_per_s", f"{row['clock_rate']:.6g}"])
                tsv.append([level.name, "sram", row["name"], "gated", "1" if row["gated"] else "0"])
            rst.append((f"SRAMs of ``{level.name}``", rst_table(headers, rows)))

        # Clock gates
        if gates:
            headers = ["clock gate", "``ENA`` high", "``GCLK`` rate / ``CLK`` rate", "clock pins behind it"]
            rows = []
            for gate in sorted(gates, key=lambda gate: gate["name"]):
                rows.append([f"``{gate['name']}``", f"{gate['enable']:.3f}", f"{gate['ratio']:.3f}",
                             str(gate["loads"])])
                tsv.append([level.name, "clock_gate", gate["name"], "enable_probability", f"{gate['enable']:.6f}"])
                tsv.append([level.name, "clock_gate", gate["name"], "clock_rate_ratio", f"{gate['ratio']:.6f}"])
                tsv.append([level.name, "clock_gate", gate["name"], "clock_pins", str(gate["loads"])])
            rst.append((f"Clock gates of ``{level.name}``", rst_table(headers, rows)))

        if level.odd_tree:
            print(f"power: {level.name}: {len(level.odd_tree)} cells drive a clock without a tree builder's name, "
                  f"such as {level.odd_tree[0]}")
        print(f"power: {level.name}: {mw(figures['power_mw'])} mW, macros {mw(figures['macro_power_mw'])} mW, "
              f"standard cells {mw(figures['std_cell'])} mW, {gated} of {count} registers behind a gate", flush=True)

    with open(os.path.join(arguments.out, "power_table.tsv"), "w") as handle:
        handle.writelines("\t".join(row) + "\n" for row in tsv)
    with open(os.path.join(arguments.out, "power_table.rst"), "w") as handle:
        for title, body in rst:
            handle.write(f"{title}\n{'-' * len(title)}\n\n{body}\n")
    print(f"power: wrote {arguments.out}/power_table.tsv and power_table.rst")
    return 0


if __name__ == "__main__":
    sys.exit(main())
