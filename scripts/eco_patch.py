#!/usr/bin/python3
"""Functional ECO patch list"""

import argparse
import fnmatch
import glob
import gzip
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram)\w*$")
FLOP = re.compile(r"^(DFFHQN|SDFH)x\d_ASAP7_75t_\w+$")
CLOCK_PINS = {"CLK", "clk"}
PATTERNS = 4096
MASK = (1 << PATTERNS) - 1

# A net is taken from the base by its simulated values alone only where both
# values are common enough that an unrelated net is unlikely to agree.
BALANCE = 0.02

# Patch points are sought this many gates behind the changed inputs, among nets
# whose fanout stays within the gate limit.
SEARCH_DEPTH = 12
FANOUT_LIMIT = 4000


def function_name(cell):
    """The cell's logic function, without drive strength or threshold."""
    match = re.match(r"^(.*?)(x\d+(p\d+)?|xp\d+)f?_ASAP7_75t_(R|L|SL)$", cell)
    return match.group(1) if match else cell


def register_key(name):
    """A register's name without the suffix that synthesis gives its kind."""
    return re.sub(r"\$_\w+_$", "", name)


def database_name(name):
    """An instance name as the database stores it, brackets escaped."""
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_list(words):
    return " ".join("{" + word + "}" for word in words)


def cell_functions(platform):
    """Output functions of the combinational cells, from the slow-corner RVT Liberty."""
    functions = {}
    for path in sorted(glob.glob(os.path.join(platform, "lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_*.lib*"))):
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as text:
            for line in text:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]+)\"", line)
                if match and cell and pin:
                    expression = match.group(1)
                    if re.search(r"\bIQN?\b", expression):
                        continue
                    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
                    body = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                    body = {"0": "0", "1": "-1"}.get(body.strip(), body)
                    functions.setdefault(cell, {})[pin] = (names, eval(f"lambda {', '.join(names)}: {body}"))
    return functions


def macro_directions(platform):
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


class Design:
    """A flat netlist with its drivers, loads, signatures and simulated values."""

    def __init__(self, path, directions, functions):
        modules = netlist.read_modules([path])
        top = [name for name in modules if all(cell not in modules for cell, _, _ in modules[name].instances)]
        if len(top) != 1:
            raise SystemExit(f"eco: {path} is not one flat module")
        flat = netlist.Flat(modules, top[0], directions)
        self.directions = directions
        self.functions = functions
        self.cells = {}
        for name, cell, pins in flat.leaves:
            self.cells[name] = (cell, {pin: flat.find(net) for pin, net in pins.items()})
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in self.cells.items():
            for pin, net in pins.items():
                if self.is_output(cell, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.inputs = {}
        self.outputs = {}
        module = flat.top
        for port in module.ports:
            for bit in module.bits(port):
                net = flat.find(bit)
                if module.directions[port] == "input":
                    self.inputs[net] = bit
                    self.driver[net] = ("", bit)
                else:
                    self.outputs[bit] = net
                    self.loads.setdefault(net, []).append(("", bit))

    def is_output(self, cell, pin):
        return self.directions.get(netlist.base_cell(cell), {}).get(pin.split("[")[0]) == "output"

    def sequential(self, name):
        return bool(SEQUENTIAL.match(self.cells[name][0]))

    def inputs_of(self, name):
        cell, pins = self.cells[name]
        return {pin: net for pin, net in pins.items() if not self.is_output(cell, pin)}

    def registers(self):
        return {register_key(name): name for name, (cell, _) in self.cells.items() if FLOP.match(cell)}

    def anchors(self):
        """Nets that start the combinational logic, by a key that both netlists share."""
        anchors = {}
        for net, bit in self.inputs.items():
            anchors[net] = ("port", bit)
        for name, (cell, pins) in self.cells.items():
            if not self.sequential(name):
                continue
            key = register_key(name) if FLOP.match(cell) else name
            for pin, net in pins.items():
                if self.is_output(cell, pin):
                    anchors[net] = ("anchor", key, pin)
        return anchors

    def settle(self, start, step):
        """Give every net a value, from the anchors' values through the gates in order."""
        value = dict(start)
        for net in list(self.loads):
            if net.startswith("1'b"):
                value[net] = step(("constant", net), None, None)
        waiting = {}
        pending = {}
        ready = []
        for name in self.cells:
            if self.sequential(name):
                continue
            unknown = [net for net in self.inputs_of(name).values() if net not in value]
            waiting[name] = len(unknown)
            for net in unknown:
                pending.setdefault(net, []).append(name)
            if not unknown:
                ready.append(name)
        self.order = {}
        while ready:
            name = ready.pop()
            self.order[name] = len(self.order)
            cell, pins = self.cells[name]
            for pin, net in pins.items():
                if self.is_output(cell, pin) and net not in value:
                    value[net] = step(name, pin, value)
                    for load in pending.pop(net, []):
                        waiting[load] -= 1
                        if waiting[load] == 0:
                            ready.append(load)
        stuck = [name for name, count in waiting.items() if count > 0]
        if stuck:
            raise SystemExit(f"eco: {len(stuck)} gates have an input that nothing drives, such as {stuck[0]}")
        return value

    def evaluate(self, name, pin, value, replaced=None):
        """The output value of one gate, with some of its inputs replaced."""
        cell, pins = self.cells[name]
        names, function = self.functions[netlist.base_cell(cell)][pin]
        arguments = []
        for argument in names:
            if replaced and argument in replaced:
                arguments.append(replaced[argument])
            else:
                arguments.append(value[pins[argument]])
        return function(*arguments) & MASK


class Overlay(dict):
    """Values of some nets over those of a whole simulation."""

    def __init__(self, values, under):
        super().__init__(values)
        self.under = under

    def __missing__(self, key):
        return self.under[key]


def simulate(design, stimulus):
    anchors = design.anchors()
    start = {net: stimulus(key) for net, key in anchors.items()}

    def step(name, pin, value):
        if pin is None:
            return MASK if name[1].endswith("1") else 0
        return design.evaluate(name, pin, value)
    return design.settle(start, step)


def signatures(design, table):
    """Forward structural signature of every net, shared between the netlists through table."""
    anchors = design.anchors()
    start = {net: table.setdefault(key, len(table)) for net, key in anchors.items()}

    def step(name, pin, value):
        if pin is None:
            return table.setdefault(name, len(table))
        cell, pins = design.cells[name]
        inputs = tuple(sorted((input_pin, value[net]) for input_pin, net in design.inputs_of(name).items()))
        return table.setdefault(("gate", function_name(cell), pin, inputs), len(table))
    return design.settle(start, step)


def driver_rank(design, net):
    """Order of preference among equal nets: a gate, then a buffer, then a port,
    since a port of the layout drives only its pin buffer."""
    name = design.driver[net][0]
    if name == "":
        return 2
    return 1 if re.match(r"(BUF|HB)", design.cells[name][0]) else 0


def main():
    parser = argparse.ArgumentParser(description="List the cells and connections that patch a routed database to a changed netlist.")
    parser.add_argument("base", help="netlist of the routed database")
    parser.add_argument("changed", help="synthesized netlist of the changed RTL")
    parser.add_argument("output", help="Tcl file of cells and connections")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--inserted", action="append", default=[], help="pattern of ports that the layout rewired, such as scan outputs")
    arguments = parser.parse_args()

    # Read the cells' functions and both netlists
    models = sorted(glob.glob(os.path.join(arguments.platform, "verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v")))
    directions = netlist.cell_directions(models)
    directions.update(macro_directions(arguments.platform))
    functions = cell_functions(arguments.platform)
    print(f"eco: reading {arguments.base}", flush=True)
    base = Design(arguments.base, directions, functions)
    print(f"eco: reading {arguments.changed}", flush=True)
    changed = Design(arguments.changed, directions, functions)

    # Simulate both netlists from the same random values at ports, registers and macros
    stimuli = {}
    generator = random.Random(arguments.seed)

    def stimulus(key):
        if key not in stimuli:
            stimuli[key] = generator.getrandbits(PATTERNS)
        return stimuli[key]
    base_value = simulate(base, stimulus)
    changed_value = simulate(changed, stimulus)
    table = {}
    base_signature = signatures(base, table)
    changed_signature = signatures(changed, table)
    base_by_value = {}
    for net, value in base_value.items():
        if base.driver.get(net):
            base_by_value.setdefault(value, []).append(net)
    base_by_signature = {}
    for net, signature in base_signature.items():
        if base.driver.get(net):
            base_by_signature.setdefault(signature, []).append(net)
    same = sum(1 for net, value in changed_value.items() if value in base_by_value)
    print(f"eco: {same} of {len(changed_value)} nets of the changed netlist have a net of equal value in the base")

    # Find the register, macro and port inputs whose function changed
    base_registers = base.registers()
    changed_registers = changed.registers()
    new_registers = sorted(changed_registers[key] for key in changed_registers if key not in base_registers)
    lost = sorted(base_registers[key] for key in base_registers if key not in changed_registers)
    if lost:
        raise SystemExit(f"eco: the changed netlist lacks {len(lost)} registers of the base, such as {lost[0]}")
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
            raise SystemExit(f"eco: {name} ({cell}) is new and is not a register")
        base_pins = base.cells[base_name][1]
        for pin, net in changed.inputs_of(name).items():
            if pin in CLOCK_PINS:
                continue
            if changed_value[net] != base_value[base_pins[pin]]:
                starts.append((net, base_name, pin))
    for bit, net in changed.outputs.items():
        if any(fnmatch.fnmatch(bit, pattern) for pattern in arguments.inserted):
            continue
        if changed_value[net] != base_value[base.outputs[bit]]:
            starts.append((net, "", bit))
    print(f"eco: {len(new_registers)} new registers, {len(starts)} register, macro and port inputs change")
    groups = {}
    for net, name, pin in starts:
        group = re.sub(r"\[\d+\]", "", register_key(name)) if name else re.sub(r"\[\d+\]", "", pin)
        groups[group] = groups.get(group, 0) + 1
    for group, count in sorted(groups.items()):
        print(f"eco:   {count} x {group}")

    # Look for patch points in the base: a net behind the changed inputs that,
    # given a new value, makes every register behind it load what the changed
    # netlist loads, and leaves the registers that do not change alone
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
            if depth >= SEARCH_DEPTH or not driver or not driver[0] or base.sequential(driver[0]):
                continue
            for input_net in base.inputs_of(driver[0]).values():
                if not input_net.startswith("1'b"):
                    frontier.append((input_net, depth + 1))
    print(f"eco: {len(candidates)} nets of the base lie behind the changed inputs", flush=True)

    def fanout(net):
        """Gates and register, macro or port pins that a base net reaches."""
        gates, pins = set(), set()
        stack = [net]
        while stack:
            current = stack.pop()
            for name, pin in base.loads.get(current, []):
                if name == "" or base.sequential(name):
                    pins.add((name, pin))
                elif name not in gates:
                    gates.add(name)
                    if len(gates) > FANOUT_LIMIT:
                        return None, None
                    cell, gate_pins = base.cells[name]
                    stack.extend(output for output_pin, output in gate_pins.items() if base.is_output(cell, output_pin))
        return sorted(gates, key=base.order.get), pins

    def pin_value(name, pin, value):
        return value[base.cells[name][1][pin] if name else base.outputs[pin]]

    def requirement(net):
        """The values that the net must take where it matters, or None."""
        gates, pins = fanout(net)
        if gates is None:
            return None
        outcomes = []
        for forced in (0, MASK):
            overlay = Overlay({net: forced}, base_value)
            for gate in gates:
                cell, gate_pins = base.cells[gate]
                for output_pin, output in gate_pins.items():
                    if base.is_output(cell, output_pin):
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

    # Nets of the changed netlist that can feed a patch point
    region = set()
    for net, name, pin in starts:
        stack = [(net, 0)]
        while stack:
            current, depth = stack.pop()
            if current in region:
                continue
            region.add(current)
            driver = changed.driver.get(current)
            if depth >= SEARCH_DEPTH or not driver or not driver[0]:
                continue
            if changed.sequential(driver[0]) and driver[0] not in new_registers:
                continue
            for input_pin, input_net in changed.inputs_of(driver[0]).items():
                if input_pin != "CLK" and not input_net.startswith("1'b"):
                    stack.append((input_net, depth + 1))

    def existing(net):
        """Base nets equal to a net of the changed netlist."""
        found = list(base_by_signature.get(changed_signature.get(net), []))
        value = changed_value[net]
        if not found and BALANCE <= bin(value).count("1") / PATTERNS <= 1 - BALANCE:
            found = list(base_by_value.get(value, []))
        found = [base_net for base_net in found
                 if base.driver[base_net][0] == "" or not base.sequential(base.driver[base_net][0])
                 or FLOP.match(base.cells[base.driver[base_net][0]][0])]
        return sorted(found, key=lambda base_net: driver_rank(base, base_net))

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
        """The cheapest net of the changed netlist with the required values."""
        best = None
        for net in region:
            value = changed_value[net]
            if value & zeros or ~value & ones:
                continue
            cost = copy_cost(net, set())
            if cost is not None and (best is None or cost < best[1]):
                best = (net, cost)
        return best

    requirements = {}
    for net in sorted(candidates, key=candidates.get):
        found = requirement(net)
        if found:
            requirements[net] = found
    print(f"eco: {len(requirements)} of them can take the change alone", flush=True)

    # Take patch points greedily, those that cover the most changed inputs first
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
        patches.append((net, new_source))
        remaining -= covered
        print(f"eco: patch point {net} ({base.driver[net][0] or 'port'}/{base.driver[net][1]}) takes {new_source}, "
              f"{cost} cells, for {len(covered)} changed inputs")
    for name, pin in sorted(remaining):
        print(f"eco: {name}/{pin} is patched at its own pin")

    # Move the loads of each patch point, and each remaining pin, to its new source
    moves = {}
    for net, new_source in patches:
        for name, pin in base.loads.get(net, []):
            moves[(name, pin)] = new_source
    for net, name, pin in starts:
        if (name, pin) in remaining:
            moves[(name, pin)] = net

    # Copy the cone of each new source that the base lacks
    copied = []
    sources = {}

    def source(net):
        if net in sources:
            return sources[net]
        if net.startswith("1'b"):
            raise SystemExit(f"eco: the changed netlist ties a pin to {net}, and the layout script makes no tie cells")
        found = existing(net)
        if found:
            name, pin = base.driver[found[0]]
            sources[net] = ["port", pin] if name == "" else ["driver", database_name(name), pin]
            return sources[net]
        name, pin = changed.driver[net]
        if name == "" or (changed.sequential(name) and name not in new_registers):
            raise SystemExit(f"eco: {net} has no equal in the base and starts at {name or pin}")
        sources[net] = ["new", net]
        copied.append(name)
        cell = changed.cells[name][0]
        for input_pin, input_net in changed.inputs_of(name).items():
            if not (input_pin == "CLK" and FLOP.match(cell)):
                source(input_net)
        return sources[net]

    for net in moves.values():
        source(net)
    for name in new_registers:
        source(changed.cells[name][1]["QN"])
    print(f"eco: {len(copied)} cells copied from the changed netlist, {len(new_registers)} of them registers, "
          f"{len(moves)} pins of the base moved")

    # Write the cells and connections for the layout script
    with open(arguments.output, "w") as out:
        out.write("# ECO patch list, written by scripts/eco_patch.py\n\n")
        out.write("set eco_registers {\n")
        for name in new_registers:
            out.write(f"  {tcl_list([database_name(name)])}\n")
        out.write("}\n\n")
        out.write("set eco_cells {\n")
        for name in copied:
            out.write(f"  {{{tcl_list([database_name(name), changed.cells[name][0]])}}}\n")
        out.write("}\n\n")
        out.write("set eco_pins {\n")
        for name in copied:
            cell, pins = changed.cells[name]
            for pin, net in sorted(pins.items()):
                if pin == "CLK" and FLOP.match(cell):
                    reference = ["clock"]
                elif changed.is_output(cell, pin):
                    reference = ["new", net]
                else:
                    reference = sources[net]
                out.write(f"  {{{tcl_list([database_name(name), pin])} {{{tcl_list(reference)}}}}}\n")
        out.write("}\n\n")
        out.write("set eco_moves {\n")
        for (name, pin), net in sorted(moves.items()):
            base_net = base.cells[name][1][pin] if name else base.outputs[pin]
            old_name, old_pin = base.driver[base_net]
            old = ["port", old_pin] if old_name == "" else ["driver", database_name(old_name), old_pin]
            target = ["port", pin] if name == "" else [database_name(name), pin]
            out.write("  {{" + tcl_list(target) + "} {" + tcl_list(old) + "} {" + tcl_list(sources[net]) + "}}\n")
        out.write("}\n")
    print(f"eco: wrote {arguments.output}")


if __name__ == "__main__":
    main()
