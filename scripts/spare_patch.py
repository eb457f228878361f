#!/usr/bin/python3
"""Metal-only patch onto spare cells"""

import argparse
import csv
import fnmatch
import glob
import itertools
import math
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_patch  # noqa: E402
import netlist  # noqa: E402
from eco_patch import MASK, PATTERNS, FLOP, Design, Overlay, database_name, register_key, tcl_list  # noqa: E402

# Spare kinds by the function of the changed netlist's cells
SPARE_KINDS = {
    "INV": ["inv"], "BUF": ["buf", "buf4"], "NAND2": ["nand2"], "NOR2": ["nor2"], "AOI22": ["aoi22"],
    "OAI22": ["oai22"], "AO22": ["ao22"], "XOR2": ["xor2"], "DFFHQN": ["flop"],
}
SPARE_NAME = re.compile(r"^spare_(?P<cluster>[A-Za-z0-9]+)_(?P<kind>[a-z0-9]+)_(?P<index>\d+)$")

# A spare outside the preferred clusters counts this much farther, in um, and
# one that makes a cell's function with another kind this much
PREFERENCE_UM = 20.0
SUBSTITUTE_UM = 2.0

# Pairings of a patch point's inputs tried one by one, beyond which they are improved in turns
COMBINATION_LIMIT = 50000


def parse_placement(path):
    """Lower-left corner of every placed instance, in um, from a DEF."""
    places = {}
    units = 1000.0
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    places[name] = (int(match.group(3)) / units, int(match.group(4)) / units, match.group(2))
    return places


def gate_output(design, name):
    cell, pins = design.cells[name]
    return [(pin, net) for pin, net in pins.items() if design.is_output(cell, pin)]


def dependencies(design, sources):
    """For every net, the bit mask of the source nets that reach it through gates."""
    depend = {net: 1 << index for index, net in enumerate(sources)}
    for name in sorted(design.order, key=design.order.get):
        mask = 0
        for net in design.inputs_of(name).values():
            mask |= depend.get(net, 0)
        if mask:
            for _, net in gate_output(design, name):
                depend[net] = depend.get(net, 0) | mask
    return depend


def exclusive_cone(design, net, limit=400):
    """Gates that drive the net and nothing outside this cone, from the net backward."""
    driver = design.driver.get(net)
    if not driver or not driver[0] or design.sequential(driver[0]) or len(gate_output(design, driver[0])) != 1:
        return []
    cone = {driver[0]}
    stack = [driver[0]]
    while stack and len(cone) < limit:
        name = stack.pop()
        for input_net in design.inputs_of(name).values():
            source = design.driver.get(input_net)
            if not source or not source[0] or source[0] in cone or design.sequential(source[0]):
                continue
            if len(gate_output(design, source[0])) != 1:
                continue
            if all(load in cone for load, _ in design.loads.get(input_net, [])):
                cone.add(source[0])
                stack.append(source[0])
    return sorted(cone, key=design.order.get)


class Patched:
    """The base netlist with the patch applied, for simulation."""

    def __init__(self, base):
        self.design = object.__new__(Design)
        self.design.directions = base.directions
        self.design.functions = base.functions
        self.design.cells = {name: (cell, dict(pins)) for name, (cell, pins) in base.cells.items()}
        self.design.inputs = dict(base.inputs)
        self.design.outputs = dict(base.outputs)

    def move(self, name, pin, net):
        if name == "":
            self.design.outputs[pin] = net
        else:
            self.design.cells[name][1][pin] = net

    def finish(self):
        design = self.design
        design.driver = {}
        design.loads = {}
        for name, (cell, pins) in design.cells.items():
            for pin, net in pins.items():
                if design.is_output(cell, pin):
                    design.driver[net] = (name, pin)
                else:
                    design.loads.setdefault(net, []).append((name, pin))
        for net, bit in design.inputs.items():
            design.driver[net] = ("", bit)
        for bit, net in design.outputs.items():
            design.loads.setdefault(net, []).append(("", bit))
        return design


def main():
    parser = argparse.ArgumentParser(description="Map a changed netlist onto the spare cells of a routed database.")
    parser.add_argument("base", help="netlist of the routed database")
    parser.add_argument("changed", help="netlist of the changed RTL, synthesized onto the spare kinds")
    parser.add_argument("placement", help="DEF of the routed database")
    parser.add_argument("output", help="Tcl file of pin connections")
    parser.add_argument("--report", required=True, help="table of the spares used")
    parser.add_argument("--csv", required=True, help="the same table as CSV")
    parser.add_argument("--register-map", required=True, help="new register names against their spare flops")
    parser.add_argument("--prefer", action="append", default=[], help="cluster taken first, such as wb")
    parser.add_argument("--ties", default="u_writeback.u_revision.g_bit*", help="pattern of the revision tie cells")
    parser.add_argument("--inserted", action="append", default=[], help="pattern of ports that the layout rewired")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    # Read the cells' functions, both netlists and the placement
    models = sorted(glob.glob(os.path.join(arguments.platform, "verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v")))
    directions = netlist.cell_directions(models)
    directions.update(eco_patch.macro_directions(arguments.platform))
    functions = eco_patch.cell_functions(arguments.platform)
    print(f"spare: reading {arguments.base}", flush=True)
    base = Design(arguments.base, directions, functions)
    print(f"spare: reading {arguments.changed}", flush=True)
    changed = Design(arguments.changed, directions, functions)
    unpatched = Patched(changed).finish()
    print(f"spare: reading {arguments.placement}", flush=True)
    places = parse_placement(arguments.placement)

    spares = {}
    for name, (cell, pins) in base.cells.items():
        match = SPARE_NAME.match(name)
        if match:
            spares[name] = (match.group("cluster"), match.group("kind"), cell)
    spare_nets = {net for net, (name, pin) in base.driver.items() if name.startswith("spare_")}
    print(f"spare: {len(spares)} spare cells in {len({cluster for cluster, _, _ in spares.values()})} clusters")

    # Move each revision bit to the tie cell that the changed netlist loads
    moves = {}
    tie_moves = []
    for name, (cell, pins) in sorted(changed.cells.items()):
        if not fnmatch.fnmatch(name, arguments.ties):
            continue
        (pin, net), = gate_output(changed, name)
        if not changed.loads.get(net):
            continue
        if name not in base.cells:
            raise SystemExit(f"spare: the base has no tie cell {name}")
        (base_pin, base_net), = gate_output(base, name)
        if base.loads.get(base_net):
            continue
        other = re.sub(r"u_(high|low)$", lambda found: "u_low" if found.group(1) == "high" else "u_high", name)
        (_, other_net), = gate_output(base, other)
        for load in base.loads.get(other_net, []):
            tie_moves.append((load, other_net, base_net))
    old_nets = {}
    for (name, pin), old, new in tie_moves:
        moves[(name, pin)] = ("base", new)
        old_nets[(name, pin)] = old
        base.cells[name][1][pin] = new
        base.loads[old].remove((name, pin))
        base.loads.setdefault(new, []).append((name, pin))
        print(f"spare: revision tie load {name}/{pin} moves from {base.driver[old][0]} to {base.driver[new][0]}")

    # Simulate both netlists from the same random values at ports, registers and macros
    stimuli = {}
    generator = random.Random(arguments.seed)

    def stimulus(key):
        if key not in stimuli:
            stimuli[key] = generator.getrandbits(PATTERNS)
        return stimuli[key]
    base_value = eco_patch.simulate(base, stimulus)
    changed_value = eco_patch.simulate(changed, stimulus)
    table = {}
    base_signature = eco_patch.signatures(base, table)
    changed_signature = eco_patch.signatures(changed, table)
    base_by_value = {}
    base_by_signature = {}
    for net, value in base_value.items():
        if base.driver.get(net) and net not in spare_nets:
            base_by_value.setdefault(value, []).append(net)
            base_by_signature.setdefault(base_signature[net], []).append(net)

    # Find the register, macro and port inputs whose function changed
    base_registers = {key: name for key, name in base.registers().items() if name not in spares}
    changed_registers = changed.registers()
    new_registers = sorted(changed_registers[key] for key in changed_registers if key not in base_registers)
    lost = sorted(base_registers[key] for key in base_registers if key not in changed_registers)
    if lost:
        raise SystemExit(f"spare: the changed netlist lacks {len(lost)} registers of the base, such as {lost[0]}")

    def input_pins(design, name):
        return {pin: net for pin, net in design.inputs_of(name).items() if pin not in eco_patch.CLOCK_PINS}

    starts = []
    for name, (cell, pins) in sorted(changed.cells.items()):
        if not changed.sequential(name):
            continue
        if FLOP.match(cell):
            key = register_key(name)
            if key not in base_registers:
                continue
            base_name = base_registers[key]
        elif name in base.cells:
            base_name = name
        else:
            raise SystemExit(f"spare: {name} ({cell}) is new and is not a register")
        base_pins = base.cells[base_name][1]
        for pin, net in input_pins(changed, name).items():
            if changed_value[net] != base_value[base_pins[pin]]:
                starts.append((net, base_name, pin))
    for bit, net in changed.outputs.items():
        if any(fnmatch.fnmatch(bit, pattern) for pattern in arguments.inserted):
            continue
        if changed_value[net] != base_value[base.outputs[bit]]:
            starts.append((net, "", bit))
    print(f"spare: {len(new_registers)} new registers, {len(starts)} register, macro and port inputs change")
    groups = {}
    for net, name, pin in starts:
        group = re.sub(r"\[\d+\]", "", register_key(name)) if name else re.sub(r"\[\d+\]", "", pin)
        groups[group] = groups.get(group, 0) + 1
    for group, count in sorted(groups.items()):
        print(f"spare:   {count} x {group}")

    # Patch points, as for a functional ECO
    targets = {(name, pin): changed_value[net] for net, name, pin in starts}
    candidates = {}
    for net, name, pin in starts:
        base_net = base.cells[name][1][pin] if name else base.outputs[pin]
        frontier = [(base_net, 0)]
        while frontier:
            current, depth = frontier.pop()
            if current in candidates and candidates[current] <= depth:
                continue
            candidates[current] = depth
            driver = base.driver.get(current)
            if depth >= eco_patch.SEARCH_DEPTH or not driver or not driver[0] or base.sequential(driver[0]):
                continue
            for input_net in base.inputs_of(driver[0]).values():
                if not input_net.startswith("1'b"):
                    frontier.append((input_net, depth + 1))
    print(f"spare: {len(candidates)} nets of the base lie behind the changed inputs", flush=True)

    def fanout(net):
        gates, pins = set(), set()
        stack = [net]
        while stack:
            current = stack.pop()
            for name, pin in base.loads.get(current, []):
                if name == "" or base.sequential(name):
                    pins.add((name, pin))
                elif name not in gates:
                    gates.add(name)
                    if len(gates) > eco_patch.FANOUT_LIMIT:
                        return None, None
                    cell, gate_pins = base.cells[name]
                    stack.extend(output for output_pin, output in gate_pins.items() if base.is_output(cell, output_pin))
        return sorted(gates, key=base.order.get), pins

    def pin_value(name, pin, value):
        return value[base.cells[name][1][pin] if name else base.outputs[pin]]

    def requirement(net):
        gates, pins = fanout(net)
        if gates is None:
            return None
        outcomes = []
        for forced in (0, MASK):
            overlay = Overlay({net: forced}, base_value)
            for gate in gates:
                for output_pin, output in gate_output(base, gate):
                    overlay[output] = base.evaluate(gate, output_pin, overlay)
            outcomes.append(overlay)
        allowed = [MASK, MASK]
        for name, pin in pins:
            target = targets.get((name, pin))
            if target is None:
                target = pin_value(name, pin, base_value)
            for index in (0, 1):
                allowed[index] &= ~(pin_value(name, pin, outcomes[index]) ^ target) & MASK
        if allowed[0] | allowed[1] != MASK:
            return None
        covered = {pin for pin in pins if pin in targets}
        return covered, ~allowed[0] & MASK, ~allowed[1] & MASK

    region = set()
    for net, name, pin in starts:
        stack = [(net, 0)]
        while stack:
            current, depth = stack.pop()
            if current in region:
                continue
            region.add(current)
            driver = changed.driver.get(current)
            if depth >= eco_patch.SEARCH_DEPTH or not driver or not driver[0]:
                continue
            if changed.sequential(driver[0]) and driver[0] not in new_registers:
                continue
            for input_pin, input_net in changed.inputs_of(driver[0]).items():
                if input_pin != "CLK" and not input_net.startswith("1'b"):
                    stack.append((input_net, depth + 1))

    existing_cache = {}

    def existing(net):
        """Base nets equal to a net of the changed netlist, spares' own nets aside."""
        if net in existing_cache:
            return existing_cache[net]
        found = list(base_by_signature.get(changed_signature.get(net), []))
        value = changed_value[net]
        if not found and eco_patch.BALANCE <= bin(value).count("1") / PATTERNS <= 1 - eco_patch.BALANCE:
            found = list(base_by_value.get(value, []))
        found = [base_net for base_net in found
                 if base.driver[base_net][0] == "" or not base.sequential(base.driver[base_net][0])
                 or FLOP.match(base.cells[base.driver[base_net][0]][0])]
        existing_cache[net] = sorted(found, key=lambda base_net: eco_patch.driver_rank(base, base_net))
        return existing_cache[net]

    def copy_cost(net, seen):
        if net.startswith("1'b"):
            return None
        if net in seen or existing(net):
            return 0
        seen.add(net)
        name, _ = changed.driver[net]
        if name == "" or (changed.sequential(name) and name not in new_registers):
            return None
        total = 1
        for input_pin, input_net in changed.inputs_of(name).items():
            if input_pin == "CLK" and FLOP.match(changed.cells[name][0]):
                continue
            cost = copy_cost(input_net, seen)
            if cost is None:
                return None
            total += cost
        return total

    def source_for(ones, zeros):
        best = None
        for net in sorted(region):
            value = changed_value[net]
            if value & zeros or ~value & ones:
                continue
            cost = copy_cost(net, set())
            if cost is not None and (best is None or cost < best[1]):
                best = (net, cost)
        return best

    requirements = {}
    for net in sorted(candidates, key=candidates.get):
        if net in spare_nets:
            continue
        found = requirement(net)
        if found:
            requirements[net] = found
    print(f"spare: {len(requirements)} of them can take the change alone", flush=True)

    remaining = set(targets)
    patches = []
    while remaining:
        best = None
        for net, (covered, ones, zeros) in requirements.items():
            if not covered or not covered <= remaining:
                continue
            if best and len(covered) < len(best[1]):
                continue
            found = source_for(ones, zeros)
            if found is None:
                continue
            key = (len(covered), -found[1], -candidates[net])
            if best is None or key > best[3]:
                best = (net, covered, found, key)
        if best is None:
            break
        net, covered, (new_source, cost), _ = best
        patches.append((net, new_source, cost, requirements[net][1], requirements[net][2]))
        remaining -= covered
        print(f"spare: patch point {net} ({base.driver[net][0] or 'port'}/{base.driver[net][1]}) takes {new_source}, "
              f"{cost} cells, for {len(covered)} changed inputs")
    for name, pin in sorted(remaining):
        print(f"spare: {name}/{pin} is patched at its own pin")

    # Keep the logic of a patch point where only its inputs change
    # With the new registers at their reset value the changed netlist behaves as
    # the base, so a new net that then equals a base net in the cone of a patch
    # point can take over that net's pins inside the cone. The cone is kept
    # when that costs fewer cells than a copy of the patch point's source.
    new_keys = {register_key(name) for name in new_registers}
    neutral_value = eco_patch.simulate(changed, lambda key: (
        MASK if key[0] == "anchor" and key[1] in new_keys and key[2] == "QN" else stimulus(key)))
    new_outputs = [changed.cells[name][1]["QN"] for name in new_registers]
    depend = dependencies(changed, new_outputs)
    changed_by_neutral = {}
    for net, value in neutral_value.items():
        if depend.get(net) and not existing(net) and changed.driver.get(net, ("", ""))[0]:
            changed_by_neutral.setdefault(value, []).append(net)

    def ones(value):
        return bin(value).count("1")

    # Count cells beyond the new registers' own cones, which every choice copies
    paid = set()
    for name in new_registers:
        copy_cost(changed.cells[name][1]["QN"], paid)

    def added_cost(net, seen=()):
        return copy_cost(net, paid | set(seen))

    def inverter(net):
        """An inverter on a net of the changed netlist, for a cone that reads it in the other polarity."""
        output = f"mo_inverted{net}"
        if output not in changed.driver:
            name = f"mo_inverter{net}"
            changed.cells[name] = ("INVx1_ASAP7_75t_R", {"A": net, "Y": output})
            changed.driver[output] = (name, "Y")
            changed.loads.setdefault(net, []).append((name, "A"))
            changed_value[output] = ~changed_value[net] & MASK
            depend[output] = depend[net]
        return output

    pin_moves = {}
    kept_patches = []
    for net, new_source, cost, needed_ones, needed_zeros in patches:
        cost = added_cost(new_source)
        cone = exclusive_cone(base, net)
        behind = set()
        stack = [new_source]
        while stack:
            current = stack.pop()
            if current in behind:
                continue
            behind.add(current)
            driver = changed.driver.get(current)
            if driver and driver[0] and (not changed.sequential(driver[0]) or driver[0] in new_registers):
                stack.extend(input_net for input_pin, input_net in changed.inputs_of(driver[0]).items()
                             if input_pin != "CLK")

        # Pair each input of the cone with the new nets that equal it, or its
        # complement, with the new registers at reset, keeping those that
        # depend on the most new registers
        inside = {output for gate in cone for _, output in gate_output(base, gate)}
        leaves = sorted({input_net for gate in cone for input_net in base.inputs_of(gate).values()} - inside)
        choices = {}
        for leaf in leaves:
            found = [(candidate, False) for candidate in changed_by_neutral.get(base_value.get(leaf), [])]
            found += [(candidate, True) for candidate in changed_by_neutral.get(~base_value.get(leaf, 0) & MASK, [])]
            found = [(candidate, flip) for candidate, flip in found if candidate in behind and candidate != new_source]
            if found:
                most = max(ones(depend[candidate]) for candidate, _ in found)
                choices[leaf] = [None] + [(candidate, flip) for candidate, flip in found if ones(depend[candidate]) == most]

        def errors(assignment):
            overlay = Overlay({}, base_value)
            for gate in cone:
                replaced = {}
                for pin, input_net in base.inputs_of(gate).items():
                    if assignment.get(input_net):
                        candidate, flip = assignment[input_net]
                        replaced[pin] = ~changed_value[candidate] & MASK if flip else changed_value[candidate]
                (output_pin, output), = gate_output(base, gate)
                overlay[output] = base.evaluate(gate, output_pin, overlay, replaced)
            result = overlay[net]
            return ones((result & needed_zeros) | (~result & needed_ones & MASK))

        def reuse_cost(assignment):
            seen = set(paid)
            total = 0
            for candidate, flip in {choice for choice in assignment.values() if choice}:
                total += copy_cost(candidate, seen) + (1 if flip else 0)
            return total

        # Try every combination, or improve one leaf at a time where they are too many
        paired = sorted(choices)
        combinations = math.prod(len(choices[leaf]) for leaf in paired) if paired else 0
        best = None
        if 0 < combinations <= COMBINATION_LIMIT:
            for picked in itertools.product(*(choices[leaf] for leaf in paired)):
                assignment = dict(zip(paired, picked))
                if not errors(assignment):
                    found_cost = reuse_cost(assignment)
                    if best is None or found_cost < best[1]:
                        best = (assignment, found_cost)
        elif paired:
            assignment = {leaf: choices[leaf][1] for leaf in paired}
            for round_index in range(6):
                for leaf in paired:
                    assignment[leaf] = min(choices[leaf], key=lambda choice: (
                        errors({**assignment, leaf: choice}), reuse_cost({**assignment, leaf: choice})))
                if not errors(assignment):
                    best = (assignment, reuse_cost(assignment))
                    break
        if best is None or best[1] >= cost:
            if paired:
                print(f"spare: the cone of {net} does not take new inputs for fewer cells")
            kept_patches.append((net, new_source, cost, needed_ones, needed_zeros))
            continue
        assignment, found_cost = best
        moved = 0
        for gate in cone:
            for pin, input_net in base.inputs_of(gate).items():
                if assignment.get(input_net):
                    candidate, flip = assignment[input_net]
                    pin_moves[(gate, pin)] = inverter(candidate) if flip else candidate
                    moved += 1
        print(f"spare: patch point {net} keeps its cone of {len(cone)} gates, {moved} of its pins move to "
              f"{sum(1 for choice in assignment.values() if choice)} new nets, {found_cost} cells against {cost}")

    # Correct a patch point with one gate where that is cheaper than a copy
    # The point's own value is ORed with a net of the changed netlist, or with
    # the AND of two nets, where the change only adds ones, and ANDed where it
    # only adds zeros. The gates are NAND2, NOR2 and INV, which the spares offer.
    def synthetic(cell, inputs, value):
        name = f"mo_gate{sum(1 for other in changed.cells if other.startswith('mo_gate'))}"
        output = f"{name}_y"
        changed.cells[name] = (cell, {**inputs, "Y": output})
        changed.driver[output] = (name, "Y")
        for pin, input_net in inputs.items():
            changed.loads.setdefault(input_net, []).append((name, pin))
        changed_value[output] = value & MASK
        return output

    def base_alias(net):
        alias = f"mo_base{net}"
        if alias not in changed_value:
            changed_value[alias] = base_value[net]
            existing_cache[alias] = [net]
        return alias

    pool = sorted(net for net in region if changed.driver.get(net, ("", ""))[0] and not net.startswith("1'b"))
    near = []
    for net in pool:
        cost = added_cost(net) if depend.get(net) else None
        if cost is not None and cost <= 3:
            near.append(net)
    corrected = []
    for net, new_source, cost, needed_ones, needed_zeros in kept_patches:
        value = base_value[net]
        options = []
        if not value & needed_zeros:
            missing = needed_ones & ~value & MASK
            for other in pool:
                other_value = changed_value[other]
                if not other_value & needed_zeros and not missing & ~other_value:
                    options.append((added_cost(other) + 2, "or", [other]))
            for first in near:
                for other in pool:
                    both = changed_value[first] & changed_value[other]
                    if not both & needed_zeros and not missing & ~both:
                        options.append((added_cost(first) + added_cost(other, {first}) + 3, "or", [first, other]))
        if not needed_ones & ~value:
            extra = needed_zeros & value
            for other in pool:
                other_value = changed_value[other]
                if not ~other_value & needed_ones & MASK and not extra & other_value:
                    options.append((added_cost(other) + 2, "and", [other]))
            for first in near:
                for other in pool:
                    either = changed_value[first] | changed_value[other]
                    if not ~either & needed_ones & MASK and not extra & either:
                        options.append((added_cost(first) + added_cost(other, {first}) + 3, "and", [first, other]))
        options = [option for option in options if option[0] < cost]
        if not options:
            corrected.append((net, new_source))
            continue
        found_cost, form, nets = min(options)
        alias = base_alias(net)
        if len(nets) == 1:
            gate = "NOR2x1_ASAP7_75t_R" if form == "or" else "NAND2x1_ASAP7_75t_R"
            combined = value | changed_value[nets[0]] if form == "or" else value & changed_value[nets[0]]
            inner = synthetic(gate, {"A": alias, "B": nets[0]}, ~combined)
            output = synthetic("INVx1_ASAP7_75t_R", {"A": inner}, combined)
        else:
            first_value, other_value = changed_value[nets[0]], changed_value[nets[1]]
            inverted = synthetic("INVx1_ASAP7_75t_R", {"A": alias}, ~value)
            if form == "or":
                term = synthetic("NAND2x1_ASAP7_75t_R", {"A": nets[0], "B": nets[1]}, ~(first_value & other_value))
                output = synthetic("NAND2x1_ASAP7_75t_R", {"A": inverted, "B": term}, value | (first_value & other_value))
            else:
                term = synthetic("NOR2x1_ASAP7_75t_R", {"A": nets[0], "B": nets[1]}, ~(first_value | other_value))
                output = synthetic("NOR2x1_ASAP7_75t_R", {"A": inverted, "B": term}, value & (first_value | other_value))
        print(f"spare: patch point {net} is {form.upper()}ed with {' and '.join(nets)}, {found_cost} cells against {cost}")
        corrected.append((net, output))

    # Move the loads of each patch point, and each remaining pin, to its new source
    for net, new_source in corrected:
        for name, pin in base.loads.get(net, []):
            moves[(name, pin)] = ("changed", new_source)
    for (name, pin), candidate in pin_moves.items():
        moves[(name, pin)] = ("changed", candidate)
    for net, name, pin in starts:
        if (name, pin) in remaining:
            moves[(name, pin)] = ("changed", net)

    # Copy the cone of each new source that the base lacks
    copied = []
    sources = {}

    def source(net):
        if net in sources:
            return sources[net]
        if net.startswith("1'b"):
            raise SystemExit(f"spare: the changed netlist ties a pin to {net}, which no spare offers")
        found = existing(net)
        if found:
            sources[net] = ("base", found[0])
            return sources[net]
        name, pin = changed.driver[net]
        if name == "" or (changed.sequential(name) and name not in new_registers):
            raise SystemExit(f"spare: {net} has no equal in the base and starts at {name or pin}")
        sources[net] = ("new", net)
        copied.append(name)
        cell = changed.cells[name][0]
        for input_pin, input_net in changed.inputs_of(name).items():
            if not (input_pin == "CLK" and FLOP.match(cell)):
                source(input_net)
        return sources[net]

    for kind, net in list(moves.values()):
        if kind == "changed":
            source(net)
    for name in new_registers:
        source(changed.cells[name][1]["QN"])
    print(f"spare: {len(copied)} cells copied from the changed netlist, {len(new_registers)} of them registers, "
          f"{len(moves)} pins of the base moved")

    # Place each copied cell at the middle of the base cells it connects
    def centre(name):
        x, y, _ = places[name]
        return (x + 0.2, y + 0.135)
    points = {}
    for name in copied:
        points[name] = []
        cell, pins = changed.cells[name]
        for pin, net in pins.items():
            if pin == "CLK":
                continue
            if changed.is_output(cell, pin):
                for (load, load_pin), reference in moves.items():
                    if reference == ("changed", net) and load in places:
                        points[name].append(centre(load))
            elif sources[net][0] == "base":
                driver = base.driver[sources[net][1]][0]
                if driver in places:
                    points[name].append(centre(driver))
    linked = {}
    for name in copied:
        cell, pins = changed.cells[name]
        for pin, net in pins.items():
            if not changed.is_output(cell, pin) and sources.get(net, ("",))[0] == "new":
                linked.setdefault(name, []).append(changed.driver[net][0])
                linked.setdefault(changed.driver[net][0], []).append(name)
    wanted = {}
    for round_index in range(12):
        for name in copied:
            around = list(points[name]) + [wanted[other] for other in linked.get(name, []) if other in wanted]
            if around:
                wanted[name] = (sum(x for x, _ in around) / len(around), sum(y for _, y in around) / len(around))
    for name in copied:
        if name not in wanted:
            raise SystemExit(f"spare: {name} connects no placed cell")

    # Ways in which a spare kind takes a cell's function, as a map from the
    # cell's pins to the spare's. Spare inputs left out stay on their tie net,
    # which holds them low.
    def ways(name):
        cell, pins = changed.cells[name]
        function = eco_patch.function_name(cell)
        found = [(kind, {pin: [pin] for pin in pins}) for kind in SPARE_KINDS.get(function, [])]
        if function == "INV":
            found += [("nor2", {"A": ["A"], "Y": ["Y"]}), ("nand2", {"A": ["A", "B"], "Y": ["Y"]})]
        elif function == "NAND2":
            found += [("aoi22", {"A": ["A1"], "B": ["A2"], "Y": ["Y"]}), ("oai22", {"A": ["A1"], "B": ["B1"], "Y": ["Y"]})]
        elif function == "BUF":
            found += [("ao22", {"A": ["A1", "A2"], "Y": ["Y"]}), ("xor2", {"A": ["A"], "Y": ["Y"]})]
        elif function in ("AOI22", "OAI22"):
            # A gate whose two pairs take complementary inputs is a two-way
            # selection, which the other kind makes with the pairs regrouped.
            for first in ("A1", "A2"):
                for second in ("B1", "B2"):
                    if changed_value[pins[first]] == ~changed_value[pins[second]] & MASK:
                        other_first = "A2" if first == "A1" else "A1"
                        other_second = "B2" if second == "B1" else "B1"
                        dual = "oai22" if function == "AOI22" else "aoi22"
                        found.append((dual, {second: ["A1"], other_first: ["A2"], first: ["B1"], other_second: ["B2"],
                                             "Y": ["Y"]}))
                        return found
        return found

    # Take for each copied cell the nearest free spare that makes its function,
    # the cells with the most fixed neighbours first
    free = {}
    for name, (cluster, kind, cell) in spares.items():
        free.setdefault(kind, []).append(name)
    assigned = {}
    for name in sorted(copied, key=lambda name: (-len(points[name]), name)):
        options = ways(name)
        if not options:
            raise SystemExit(f"spare: {name} is a {changed.cells[name][0]}, which no spare makes")
        best = None
        for rank, (kind, pin_map) in enumerate(options):
            for spare in free.get(kind, []):
                x, y = centre(spare)
                distance = abs(x - wanted[name][0]) + abs(y - wanted[name][1]) + (SUBSTITUTE_UM if rank else 0.0)
                if spares[spare][0] not in arguments.prefer:
                    distance += PREFERENCE_UM
                if best is None or distance < best[1]:
                    best = (spare, distance, kind, pin_map)
        if best is None:
            kinds = "/".join(sorted({kind for kind, _ in options}))
            raise SystemExit(f"spare: no free spare of kind {kinds} is left for {name} ({changed.cells[name][0]})")
        assigned[name] = (best[0], best[3])
        free[best[2]].remove(best[0])
    used = {}
    for name, (spare, _) in assigned.items():
        used[spares[spare][1]] = used.get(spares[spare][1], 0) + 1
    print("spare: spares used " + ", ".join(f"{kind} {count}" for kind, count in sorted(used.items())))

    # Name the net of each changed net in the patched base
    final_net = {}
    new_nets = []
    for name in copied:
        spare, pin_map = assigned[name]
        cell, pins = changed.cells[name]
        for pin, net in pins.items():
            if not changed.is_output(cell, pin):
                continue
            if spares[spare][1] == "flop":
                final_net[net] = base.cells[spare][1][pin]
            else:
                final_net[net] = f"{spare}_{pin.lower()}"
                new_nets.append((spare, pin_map[pin][0], final_net[net]))

    def resolved(net):
        return sources[net][1] if sources[net][0] == "base" else final_net[net]

    def target_net(reference):
        kind, net = reference
        return net if kind == "base" else resolved(net)

    # Apply the connections to the base and check them by simulation: every
    # register, macro and port input of the patched base must take the changed
    # netlist's value. The new registers are their spare flops, named as in
    # the changed netlist so that they draw the same values.
    inputs = []
    patched = Patched(base)
    for name in copied:
        spare, pin_map = assigned[name]
        cell, pins = changed.cells[name]
        for pin, net in sorted(pins.items()):
            if changed.is_output(cell, pin) or (pin == "CLK" and FLOP.match(cell)):
                continue
            for spare_pin in pin_map[pin]:
                inputs.append((spare, spare_pin, base.cells[spare][1][spare_pin], resolved(net)))
                patched.move(spare, spare_pin, resolved(net))
    for spare, pin, net_name in new_nets:
        patched.move(spare, pin, net_name)
    for (name, pin), reference in moves.items():
        patched.move(name, pin, target_net(reference))
    for name in new_registers:
        spare = assigned[name][0]
        patched.design.cells[name] = patched.design.cells.pop(spare)
    patched_design = patched.finish()
    wrong = []
    for seed in range(arguments.seed, arguments.seed + 4):
        check_stimuli = {}
        check_generator = random.Random(seed * 7919)

        def check_stimulus(key):
            if key not in check_stimuli:
                check_stimuli[key] = check_generator.getrandbits(PATTERNS)
            return check_stimuli[key]
        patched_value = eco_patch.simulate(patched_design, check_stimulus if seed != arguments.seed else stimulus)
        reference_value = eco_patch.simulate(unpatched, check_stimulus) if seed != arguments.seed else changed_value
        for name, (cell, pins) in changed.cells.items():
            if not changed.sequential(name) or name.startswith("mo_"):
                continue
            key = register_key(name) if FLOP.match(cell) else name
            patched_name = name if name in new_registers else (base_registers.get(key) if FLOP.match(cell) else name)
            for pin, net in input_pins(changed, name).items():
                if patched_value[patched_design.cells[patched_name][1][pin]] != reference_value[net]:
                    wrong.append(f"{patched_name}/{pin}")
        for bit, net in changed.outputs.items():
            if any(fnmatch.fnmatch(bit, pattern) for pattern in arguments.inserted):
                continue
            if patched_value[patched_design.outputs[bit]] != reference_value[net]:
                wrong.append(bit)
        if wrong:
            raise SystemExit(f"spare: the patched base differs from the changed netlist at {len(set(wrong))} pins, "
                             f"such as {sorted(set(wrong))[:5]}")
    print(f"spare: the patched base matches the changed netlist at every register, macro and port input "
          f"in 4 x {PATTERNS} random patterns")

    # Write the connections for the layout script
    def reference_of(net):
        if net in base.driver:
            name, pin = base.driver[net]
            return ["port", pin] if name == "" else ["driver", database_name(name), pin]
        return ["new", net]
    with open(arguments.output, "w") as out:
        out.write("# Metal-only patch list, written by scripts/spare_patch.py\n\n")
        out.write("set mo_spares {\n")
        for name in copied:
            spare = assigned[name][0]
            out.write(f"  {{{tcl_list([spare, spares[spare][2], database_name(name)])}}}\n")
        out.write("}\n\n")
        out.write("set mo_outputs {\n")
        for spare, pin, net_name in new_nets:
            out.write(f"  {{{tcl_list([spare, pin, net_name])}}}\n")
        out.write("}\n\n")
        out.write("set mo_inputs {\n")
        for spare, pin, tie, net in inputs:
            out.write(f"  {{{{{tcl_list([spare, pin])}}} {{{tcl_list(reference_of(tie))}}} {{{tcl_list(reference_of(net))}}}}}\n")
        out.write("}\n\n")
        out.write("set mo_moves {\n")
        for (name, pin), reference in sorted(moves.items()):
            old_net = old_nets.get((name, pin)) or (base.cells[name][1][pin] if name else base.outputs[pin])
            target = ["port", pin] if name == "" else [database_name(name), pin]
            out.write(f"  {{{{{tcl_list(target)}}} {{{tcl_list(reference_of(old_net))}}} "
                      f"{{{tcl_list(reference_of(target_net(reference)))}}}}}\n")
        out.write("}\n")
    print(f"spare: wrote {arguments.output}")

    # Describe every spare used
    rows = []
    for name in copied:
        spare, pin_map = assigned[name]
        cell, pins = changed.cells[name]
        function = eco_patch.function_name(cell)
        if spares[spare][1] not in SPARE_KINDS.get(function, []):
            function += " on " + spares[spare][1].upper()
        if name in new_registers:
            function = "register " + register_key(name)
        outputs = [final_net[net] for pin, net in pins.items() if changed.is_output(cell, pin)]
        x, y, _ = places[spare]
        rows.append([spare, spares[spare][2], spares[spare][0], f"{x:.2f}", f"{y:.2f}", function,
                     register_key(name), " ".join(outputs)])
    rows.sort(key=lambda row: (row[2], row[0]))
    header = ["spare", "cell", "cluster", "x_um", "y_um", "function", "changed_cell", "net"]
    with open(arguments.csv, "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(header)
        writer.writerows(rows)
    with open(arguments.report, "w") as out:
        widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
        for row in [header] + rows:
            out.write("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip() + "\n")
        out.write("\n")
        for kind, count in sorted(used.items()):
            out.write(f"{kind:8s} {count:4d}\n")
        out.write(f"total    {len(rows):4d} spares used, {len(inputs)} spare inputs and {len(moves)} loads moved, "
                  f"{len(tie_moves)} of them revision tie loads\n")
    with open(arguments.register_map, "w") as out:
        out.write("# spare flop, and the register of the changed netlist that it makes\n")
        for name in new_registers:
            out.write(f"{assigned[name][0]} {name}\n")
    print(f"spare: wrote {arguments.report}, {arguments.csv} and {arguments.register_map}")


if __name__ == "__main__":
    main()
