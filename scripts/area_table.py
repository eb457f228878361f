#!/usr/bin/python3
"""Standard-cell area table of final netlists"""

import argparse
import collections
import csv
import glob
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
from power_table import HOLD_NAMES, REPEATER_NAMES, TREE_NAMES  # noqa: E402

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
CELL_LEFS = [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
NETLIST = "6_final.v"
CLASSES = ["register", "clock_gate", "clock_tree", "hold", "repeater", "combinational", "tap_tie"]
CLASS_TITLES = {"register": "registers", "clock_gate": "clock gates", "clock_tree": "clock tree buffers",
                "hold": "hold buffers", "repeater": "repeaters", "combinational": "combinational",
                "tap_tie": "taps and tie cells"}
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
CLOCK_GATE = re.compile(r"^ICG")
TAP = re.compile(r"^TAPCELL")
TIE = re.compile(r"^TIE(HI|LO)")
PHYSICAL = re.compile(r"^(FILLER|DECAP)\w*_ASAP7")
SRAM = re.compile(r"^fake(ram|regfile)")
PARTITIONS = {"eue_tile", "eue_agg"}

# Logic cells without hierarchy in their name: synthesis (_N_), the cones that
# the setup repair rebuilds after the clock tree (remapN), and the functional
# ECO's cells that were renamed because the base already used the name (eco_N_)
LOGIC_NAMES = re.compile(r"^(_\d+_|remap\d+|eco_\d+_)$")
TOP_LEVEL = "(top level)"
TAP_UNIT = "(tap cells)"
TOP_UNITS = 15


class InputError(Exception):
    pass


def need(path):
    if os.path.islink(path) and not os.path.exists(path):
        raise InputError(f"{path} is a broken link to {os.readlink(path)}")
    if not os.path.isfile(path):
        raise InputError(f"{path} does not exist")
    return path


def read_lef(path, block_only=False):
    """Area (um2) and pin directions of every MACRO of a LEF file."""
    areas = {}
    directions = {}
    macro = pin = None
    block = False
    for line_number, line in enumerate(open(need(path)), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO" and len(words) == 2:
            macro, pin, block = words[1], None, False
            directions[macro] = {}
        elif words[0] == "SIZE" and macro:
            if len(words) != 4 or words[2] != "BY":
                raise InputError(f"{path}:{line_number}: cannot parse '{line.strip()}'")
            try:
                width, height = float(words[1]), float(words[3])
            except ValueError:
                raise InputError(f"{path}:{line_number}: cannot parse '{line.strip()}'")
            if not (math.isfinite(width) and math.isfinite(height)) or width <= 0 or height <= 0:
                raise InputError(f"{path}:{line_number}: size {words[1]} by {words[3]} is not a cell size")
            areas[macro] = width * height
        elif words[0] == "CLASS" and macro and pin is None:
            block = words[1] == "BLOCK"
        elif words[0] == "PIN" and macro and len(words) == 2:
            pin = re.sub(r"\[\d+\]$", "", words[1])
        elif words[0] == "DIRECTION" and macro and pin:
            directions[macro][pin] = words[1].lower()
        elif words[0] == "END" and len(words) == 2 and words[1] == macro:
            if macro not in areas:
                raise InputError(f"{path}:{line_number}: MACRO {macro} has no SIZE")
            if block_only and not block:
                del areas[macro]
                del directions[macro]
            macro = pin = None
    if not areas and not block_only:
        raise InputError(f"{path}: no MACRO with a SIZE")
    return areas, directions


class Library:
    """Cell areas from the kit's cell LEFs, macro and partition outlines from their own LEFs."""

    def __init__(self, lef_dir, partition_lefs):
        self.cells = {}
        self.macros = {}
        self.partitions = {}
        self.directions = {}
        for name in CELL_LEFS:
            areas, directions = read_lef(os.path.join(lef_dir, name))
            self.cells.update(areas)
            self.directions.update(directions)
        macro_lefs = sorted(glob.glob(os.path.join(lef_dir, "fake*.lef")))
        if not macro_lefs:
            raise InputError(f"no SRAM LEF files in {lef_dir}")
        for path in macro_lefs:
            areas, directions = read_lef(path)
            self.macros.update(areas)
            self.directions.update(directions)
        for path in partition_lefs:
            areas, directions = read_lef(path, block_only=True)
            for name in areas:
                if name in PARTITIONS:
                    self.partitions[name] = areas[name]
                    self.directions[name] = directions[name]
        self.sources = [os.path.join(lef_dir, name) for name in CELL_LEFS]


def unit_of(path):
    return re.split(r"[./]", path, maxsplit=1)[0] if re.search(r"[./]", path) else None


class Level:
    """One level's final netlist: its cells by class and by unit."""

    def __init__(self, folder, library):
        self.folder = folder
        self.name = os.path.basename(os.path.normpath(folder))
        self.path = need(os.path.join(folder, NETLIST))
        print(f"area: {self.name}: reading {self.path}", flush=True)
        try:
            modules = netlist.read_modules([self.path])
        except netlist.NetlistError as error:
            raise InputError(str(error))
        except IndexError:
            raise InputError(f"{self.path}: the file ends inside a module")
        if not modules:
            raise InputError(f"{self.path}: no module")
        used = {cell for module in modules.values() for cell, _, _ in module.instances}
        tops = sorted(name for name in modules if name not in used)
        if len(tops) != 1:
            raise InputError(f"{self.path}: {len(tops)} top modules ({', '.join(tops)})")
        self.top = tops[0]
        flat = netlist.Flat(modules, self.top, library.directions)

        # Keep every cell but fillers and decaps
        self.cells = []
        for index, (path, cell, pins) in enumerate(flat.leaves):
            if PHYSICAL.match(cell):
                continue
            self.cells.append((index, path, cell))
        print(f"area: {self.name}: {len(self.cells)} cells of {len(flat.leaves)} leaves, "
              f"{len(flat.leaves) - len(self.cells)} fillers and decaps left out", flush=True)
        self.classify(library)
        self.attribute(flat)

    def classify(self, library):
        self.kind = {}
        self.area = {}
        for index, path, cell in self.cells:
            leaf = re.split(r"[./]", path)[-1]
            if cell in library.macros:
                kind, area = "macro", library.macros[cell]
            elif cell in PARTITIONS or cell in library.partitions:
                kind, area = "partition", library.partitions.get(cell)
            elif cell not in library.cells:
                raise InputError(f"{self.path}: {path} ({cell}) has no area in the cell LEFs")
            else:
                area = library.cells[cell]
                if TAP.match(cell) or TIE.match(cell):
                    kind = "tap_tie"
                elif REGISTER.match(cell):
                    kind = "register"
                elif CLOCK_GATE.match(cell):
                    kind = "clock_gate"
                elif TREE_NAMES.match(leaf):
                    kind = "clock_tree"
                elif HOLD_NAMES.match(leaf):
                    kind = "hold"
                elif REPEATER_NAMES.match(leaf):
                    kind = "repeater"
                elif unit_of(path) or LOGIC_NAMES.match(leaf):
                    kind = "combinational"
                else:
                    raise InputError(f"{self.path}: {path} ({cell}) has a name that no step of the flow "
                                     "is known to give, so its class is unknown")
            self.kind[index] = kind
            self.area[index] = area

    def attribute(self, flat):
        """Unit of each cell: the first level of its name, else that of the nearest named cell that it drives."""
        inputs = collections.defaultdict(list)
        for net, loads in flat.loads.items():
            for index, _ in loads:
                inputs[index].append(net)
        self.unit = {}
        self.rule = {}
        queue = collections.deque()
        for index, path, cell in self.cells:
            unit = unit_of(path)
            if self.kind[index] == "partition" and not unit:
                unit = path
            elif not unit and self.kind[index] in ("register", "clock_gate", "macro"):
                unit = TOP_LEVEL
            elif not unit and TAP.match(cell):
                self.unit[index], self.rule[index] = TAP_UNIT, "name"
                continue
            if unit:
                self.unit[index], self.rule[index] = unit, "name"
                queue.append(index)

        # Walk back from named cells to the unnamed cells that drive them, nearest first
        while queue:
            index = queue.popleft()
            for net in inputs[index]:
                for driver, _ in flat.drivers.get(net, []):
                    if driver in self.kind and driver not in self.unit:
                        self.unit[driver], self.rule[driver] = self.unit[index], "load"
                        queue.append(driver)
        for index, _, _ in self.cells:
            if index not in self.unit:
                self.unit[index], self.rule[index] = TOP_LEVEL, "none"

    def tables(self):
        classes = {kind: [0, 0.0] for kind in CLASSES}
        units = collections.defaultdict(lambda: {"cells": 0, "name": 0.0, "load": 0.0, "none": 0.0})
        macros = [0, 0.0]
        partitions = [0, 0.0, 0]
        for index, path, cell in self.cells:
            kind, area = self.kind[index], self.area[index]
            if kind == "macro":
                macros[0] += 1
                macros[1] += area
            elif kind == "partition":
                partitions[0] += 1
                if area is None:
                    partitions[2] += 1
                else:
                    partitions[1] += area
            else:
                classes[kind][0] += 1
                classes[kind][1] += area
                entry = units[self.unit[index]]
                entry["cells"] += 1
                entry[self.rule[index]] += area
        total = sum(area for _, area in classes.values())
        taps = sum(self.area[index] for index, _, cell in self.cells if TAP.match(cell))
        return classes, units, macros, partitions, total, taps


def number(value, digits=2):
    return f"{value:,.{digits}f}"


def share(value, total):
    return f"{100.0 * value / total:.1f}" if total else "0.0"


def rst_table(headers, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [headers] + rows:
        for position, cell in enumerate(row):
            lines.append(("   * - " if position == 0 else "     - ") + str(cell))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="+", help=f"layout folders that hold {NETLIST}, such as build/eue_tile_eco")
    parser.add_argument("--out", default="build/area")
    parser.add_argument("--lef-dir", default=os.path.join(PLATFORM, "lef"))
    arguments = parser.parse_args()

    try:
        for folder in arguments.levels:
            if not os.path.isdir(folder):
                raise InputError(f"{folder} is not a layout folder")
        partition_lefs = sorted(path for folder in arguments.levels
                                for path in glob.glob(os.path.join(folder, "views", "*.lef")))
        library = Library(arguments.lef_dir, partition_lefs)
        results = []
        for folder in arguments.levels:
            level = Level(folder, library)
            results.append((level, level.tables()))
    except (InputError, OSError) as error:
        print(f"FAIL area-table: {error}")
        return 1

    os.makedirs(arguments.out, exist_ok=True)
    rows_csv = [["level", "kind", "name", "count", "area_um2", "share_pct"]]
    sources = ", ".join(f"``{level.path}``" for level, _ in results)
    title = "Standard-cell area by class and unit"
    rst = [f"{title}\n{'=' * len(title)}\n",
           f"Generated by ``scripts/area_table.py`` from {sources}, with the cell areas of "
           f"{', '.join(f'``{os.path.basename(path)}``' for path in library.sources)}. Do not edit.\n",
           "Fillers and decaps are not counted. The share is that of the level's standard-cell area with the "
           "taps. Macros and partitions are listed below the classes and are not part of that area.\n"]

    for level, (classes, units, macros, partitions, total, taps) in results:
        # Classes
        rows = []
        for kind in CLASSES:
            count, area = classes[kind]
            rows.append([CLASS_TITLES[kind], f"{count:,}", number(area), share(area, total)])
            rows_csv.append([level.name, "class", CLASS_TITLES[kind], count, f"{area:.4f}",
                             f"{100.0 * area / total:.2f}" if total else "0.00"])
        cells = sum(count for count, _ in classes.values())
        taps_count = sum(1 for _, _, cell in level.cells if TAP.match(cell))
        rows.append(["standard cells", f"{cells:,}", number(total), "100.0"])
        rows.append(["standard cells without taps", f"{cells - taps_count:,}", number(total - taps),
                     share(total - taps, total)])
        rows_csv.append([level.name, "total", "standard cells", cells, f"{total:.4f}", "100.00"])
        rows_csv.append([level.name, "total", "standard cells without taps", cells - taps_count,
                         f"{total - taps:.4f}", f"{100.0 * (total - taps) / total:.2f}" if total else "0.00"])
        rows.append(["SRAM macros", f"{macros[0]:,}", number(macros[1]), ""])
        rows_csv.append([level.name, "macro", "SRAM macros", macros[0], f"{macros[1]:.4f}", ""])
        if partitions[0]:
            note = f" ({partitions[2]} without a LEF, not counted)" if partitions[2] else ""
            rows.append([f"partitions{note}", f"{partitions[0]:,}", number(partitions[1]), ""])
            rows_csv.append([level.name, "macro", "partitions", partitions[0], f"{partitions[1]:.4f}", ""])
        heading = f"Classes of ``{level.name}``"
        rst.append(f"{heading}\n{'-' * len(heading)}\n\n"
                   + rst_table(["class", "cells", "area (um2)", "share (%)"], rows))

        # Units, largest first
        ordered = sorted(units, key=lambda unit: (-sum(units[unit][rule] for rule in ("name", "load", "none")),
                                                  unit))
        rows = []
        rest = {"count": 0, "cells": 0, "name": 0.0, "load": 0.0, "none": 0.0}
        for position, unit in enumerate(ordered):
            entry = units[unit]
            area = entry["name"] + entry["load"] + entry["none"]
            rows_csv.append([level.name, "unit", unit, entry["cells"], f"{area:.4f}",
                             f"{100.0 * area / total:.2f}" if total else "0.00"])
            if position >= TOP_UNITS:
                rest["count"] += 1
                for key in ("cells", "name", "load", "none"):
                    rest[key] += entry[key]
                continue
            label = unit if unit.startswith("(") else f"``{unit}``"
            rows.append([label, f"{entry['cells']:,}", number(entry["name"]), number(entry["load"]),
                         number(entry["none"]), number(area), share(area, total)])
        if rest["count"]:
            area = rest["name"] + rest["load"] + rest["none"]
            rows.append([f"{rest['count']} other units", f"{rest['cells']:,}", number(rest["name"]),
                         number(rest["load"]), number(rest["none"]), number(area), share(area, total)])
        heading = f"Units of ``{level.name}``"
        rst.append(f"{heading}\n{'-' * len(heading)}\n\n"
                   "A cell belongs to the unit of the first level of its instance name. A cell without "
                   "hierarchy in its name (synthesis and layout cells) takes the unit of the nearest named "
                   "cell, SRAM or partition that its output reaches, through other unnamed cells. Registers "
                   f"and clock gates named at the top of the level count as {TOP_LEVEL}, and so does a cell "
                   "whose output reaches no named cell.\n\n"
                   + rst_table(["unit", "cells", "by name (um2)", "by load (um2)", "no load (um2)", "area (um2)",
                                "share (%)"], rows))

        print(f"area: {level.name}: {cells:,} standard cells, {number(total)} um2, "
              f"{number(total - taps)} um2 without taps, {macros[0]} SRAM macros {number(macros[1])} um2, "
              f"{partitions[0]} partitions", flush=True)

    with open(os.path.join(arguments.out, "area_table.csv"), "w", newline="") as handle:
        csv.writer(handle, lineterminator="\n").writerows(rows_csv)
    with open(os.path.join(arguments.out, "area_table.rst"), "w") as handle:
        handle.write("\n".join(rst))
    print(f"area: wrote {arguments.out}/area_table.rst and area_table.csv")
    return 0


if __name__ == "__main__":
    sys.exit(main())
