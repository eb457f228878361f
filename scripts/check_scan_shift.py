#!/usr/bin/python3
"""Scan shift simulation of a stitched netlist"""

import argparse
import glob
import os
import random
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

PASS_THROUGH = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINVDC)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
PARTITIONS = {"eue_top": ["eue_tile", "eue_agg"]}
CLOCKS = ["clk", "pclk"]
SHIFT_HALF_NS = 5
MACRO_MODELS = ["fakeram_256x64", "fakeram7_256x32", "fakeram7_128x64", "fakeram_256x128"]

failures = []


def report(ok, name, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
    if not ok:
        failures.append(name)


def write_cell_models(path):
    """Copy the kit's RVT cell models for every threshold, timing blocks replaced by plain wires."""
    source = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    files = sorted(glob.glob(os.path.join(source, "asap7sc7p5t_*_RVT_TT_*.v")))
    if not files:
        raise FileNotFoundError(f"no ASAP7 cell models in {source}")
    primitives, modules = {}, []
    for name in files:
        text = open(name).read()
        for body in re.findall(r"^primitive\b.*?^endprimitive\b", text, flags=re.S | re.M):
            primitives.setdefault(body.split("(")[0].split()[1], body)
        for body in re.findall(r"^module\b.*?^endmodule\b", text, flags=re.S | re.M):
            body = re.sub(r"\bspecify\b.*?\bendspecify\b", "", body, flags=re.S)
            delayed = sorted(set(re.findall(r"\bdelayed_(\w+?)\b(?!__)", body)))
            delayed = [pin for pin in delayed if not pin.endswith("__bar")]
            assigns = "".join(f"\tassign delayed_{pin} = {pin};\n" for pin in delayed)
            body = body.replace("endmodule", assigns + "endmodule")
            modules.append(body)
    with open(path, "w") as out:
        out.write("`timescale 1ns/10ps\n")
        out.write("\n".join(primitives.values()) + "\n")
        for body in modules:
            for vt in ("R", "L", "SL"):
                out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", body) + "\n")
    return files


class Tracer:
    def __init__(self, flat):
        self.flat = flat
        self.clock_source = {}
        self.top_ports = {flat.find(bit): bit for bit in flat.top.port_bits()}

    def cell(self, index):
        return self.flat.leaves[index][1]

    def output_net(self, index, pin):
        return self.flat.find(self.flat.leaves[index][2][pin])

    def follow(self, net, parity, ports):
        """Scan inputs and scan outputs that a net reaches through buffers and inverters."""
        found, stack, seen = [], [(self.flat.find(net), parity)], set()
        while stack:
            net, parity = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in ports:
                found.append(("port", ports[net], parity))
            for index, pin in self.flat.loads.get(net, []):
                cell = self.cell(index)
                if pin == "SI":
                    found.append(("flop", index, parity))
                elif PASS_THROUGH.match(cell) and pin == "A":
                    stack.append((self.output_net(index, "Y"), parity))
                elif INVERTER.match(cell) and pin == "A":
                    stack.append((self.output_net(index, "Y"), parity ^ 1))
        return found

    def clock_of(self, net):
        """The port or cell that a clock pin's net comes from."""
        net = self.flat.find(net)
        path = []
        source = None
        while source is None:
            if net in self.clock_source:
                source = self.clock_source[net]
                break
            path.append(net)
            drivers = self.flat.drivers.get(net, [])
            if not drivers:
                source = self.top_ports.get(net, f"undriven net {net}")
                break
            index, _ = drivers[0]
            path_name, cell, pins = self.flat.leaves[index]
            if PASS_THROUGH.match(cell) or INVERTER.match(cell):
                net = self.flat.find(pins["A"])
            elif CLOCK_GATE.match(cell):
                net = self.flat.find(pins["CLK"])
            else:
                source = f"{path_name} ({cell})"
        for step in path:
            self.clock_source[step] = source
        return source

    def chain(self, start, ports):
        """Flops from one scan input to the scan output that it reaches."""
        flops, parity, net, seen = [], 0, start, set()
        while True:
            found = self.follow(net, parity, ports)
            flop_hits = [item for item in found if item[0] == "flop"]
            port_hits = [item for item in found if item[0] == "port"]
            if len(flop_hits) + len(port_hits) != 1:
                names = [self.flat.leaves[item[1]][0] if item[0] == "flop" else item[1] for item in found]
                return flops, None, parity, f"{len(found)} scan loads after {len(flops)} flops: {names[:4]}"
            kind, target, parity = found[0]
            if kind == "port":
                return flops, target, parity, None
            if target in seen:
                return flops, None, parity, "the chain loops"
            seen.add(target)
            flops.append(target)
            pins = self.flat.leaves[target][2]
            if "QN" in pins:
                net, parity = pins["QN"], parity ^ 1
            elif "Q" in pins:
                net = pins["Q"]
            else:
                return flops, None, parity, f"{self.flat.leaves[target][0]} has no connected output"


def write_bench(path, top, chains, total_cycles):
    ports = []
    for name in top.ports:
        direction = top.directions.get(name)
        width = len(top.bits(name))
        ports.append((name, direction, width))
    lines = ["`timescale 1ns/10ps", "module scan_shift_tb;"]
    for name, direction, width in ports:
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"  {kind} [{width - 1}:0] {name};")
    lines.append(f"  reg [{chains - 1}:0] pattern [0:{total_cycles - 1}];")
    lines.append("  integer cycle, out;")
    connections = ",\n".join(f"    .{name}({name})" for name, _, _ in ports)
    lines.append(f"  {top.name} dut (\n{connections}\n  );")
    lines.append("  initial begin")
    lines.append('    $readmemb("pattern.mem", pattern);')
    lines.append('    out = $fopen("scan_out.txt", "w");')
    for name, direction, width in ports:
        if direction == "input" and name not in ("scan_in",):
            value = f"{width}'d1" if name == "scan_en" else f"{width}'d0"
            lines.append(f"    {name} = {value};")
    lines.append(f"    for (cycle = 0; cycle < {total_cycles}; cycle = cycle + 1) begin")
    lines.append("      scan_in = pattern[cycle];")
    lines.append(f"      #{SHIFT_HALF_NS - 1};")
    lines.append('      $fwrite(out, "%b\\n", scan_out);')
    clocks = [name for name in CLOCKS if name in top.ports]
    lines.append("      #1;")
    lines.extend(f"      {name} = 1;" for name in clocks)
    lines.append(f"      #{SHIFT_HALF_NS};")
    lines.extend(f"      {name} = 0;" for name in clocks)
    lines.append("    end")
    lines.append("    $fclose(out);")
    lines.append('    $display("scan: shift done after %0d cycles", cycle);')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def best_lag(pattern_bits, seen_bits):
    """The length and inversion that explain the output, if any."""
    for lag in range(max(0, len(seen_bits) - 32)):
        for invert in (0, 1):
            if all(seen_bits[j] == str(pattern_bits[j - lag] ^ invert) for j in range(lag, len(seen_bits))):
                return lag, invert
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--build", default="build")
    parser.add_argument("--work", default="build/checks")
    parser.add_argument("--netlist", nargs="*", help="netlist files instead of the level's own")
    parser.add_argument("--bits", type=int, default=64, help="pattern bits compared on each chain")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    level = arguments.level
    work = os.path.join(arguments.work, f"scan_{level}")
    os.makedirs(work, exist_ok=True)

    # Pick the netlists
    files = arguments.netlist
    if not files:
        files = [os.path.join(arguments.build, name, "6_final.v") for name in [level] + PARTITIONS.get(level, [])]
    for path in files:
        if not os.path.exists(path):
            report(False, "netlist", f"cannot run: {path} does not exist")
            return 1
        print(f"scan: reading {path}", flush=True)

    # Read and flatten the design
    cells = os.path.join(work, "cells.v")
    model_files = write_cell_models(cells)
    project = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    macros = [os.path.join(project, "tb", "models", f"{name}.sv") for name in MACRO_MODELS]
    watch = os.path.join(project, "tb", "models", "eue_macro_watch_pkg.sv")
    try:
        modules = netlist.read_modules(files)
        directions = netlist.cell_directions(model_files + macros)
    except netlist.NetlistError as error:
        report(False, "netlist", str(error))
        return 1
    if level not in modules:
        report(False, "netlist", f"module {level} is not in {files}")
        return 1
    top = modules[level]
    # Give cells without function, such as taps and fill, an empty model
    physical = sorted({cell for module in modules.values() for cell, _, _ in module.instances
                       if re.match(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7", cell)})
    with open(cells, "a") as handle:
        handle.writelines(f"module {cell};\nendmodule\n" for cell in physical)
    flat = netlist.Flat(modules, level, directions)
    print(f"scan: {len(flat.leaves)} leaf cells in {level}", flush=True)

    # Trace every chain
    scan_in = top.bits("scan_in")
    scan_out = top.bits("scan_out")
    out_ports = {flat.find(bit): bit for bit in scan_out}
    tracer = Tracer(flat)
    lengths, parities = {}, {}
    for index, bit in enumerate(reversed(scan_in)):
        flops, end, parity, problem = tracer.chain(bit, out_ports)
        name = f"chain/{index}"
        if problem:
            report(False, name, f"trace from {bit} stops: {problem}")
            continue
        expected = f"scan_out[{index}]"
        if end != expected:
            report(False, name, f"{bit} reaches {end}, not {expected}")
            continue
        if not flops:
            report(False, name, f"{bit} reaches {end} through no flop")
            continue
        clocks = {}
        for flop in flops:
            source = tracer.clock_of(flat.leaves[flop][2].get("CLK", "unconnected"))
            clocks[source] = clocks.get(source, 0) + 1
        inverted = "inverted" if parity else "not inverted"
        report(len(clocks) == 1, name, f"{len(flops)} flops, {inverted}, clocks {clocks}")
        lengths[index], parities[index] = len(flops), parity

    if len(lengths) != len(scan_in):
        report(False, "trace", f"{len(scan_in) - len(lengths)} of {len(scan_in)} chains not traced, so not simulated")
        if not lengths:
            return 1

    # Build the pattern and the bench
    chains = len(scan_in)
    total = max(lengths.values()) + arguments.bits
    generator = random.Random(arguments.seed)
    pattern = [[generator.randint(0, 1) for _ in range(total)] for _ in range(chains)]
    with open(os.path.join(work, "pattern.mem"), "w") as handle:
        for cycle in range(total):
            handle.write("".join(str(pattern[chain][cycle]) for chain in reversed(range(chains))) + "\n")
    write_bench(os.path.join(work, "scan_shift_tb.v"), top, chains, total)

    # Simulate the shift
    print(f"scan: simulating {total} shift cycles at {2 * SHIFT_HALF_NS} ns", flush=True)
    compile_command = ["iverilog", "-g2012", "-o", "scan_shift.vvp", "-s", "scan_shift_tb", "scan_shift_tb.v",
                       "cells.v"] + [os.path.abspath(path) for path in files + [watch] + macros]
    result = subprocess.run(compile_command, cwd=work, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-3000:] + result.stderr[-3000:])
        report(False, "simulation", "the simulator could not compile the netlist")
        return 1
    output = os.path.join(work, "scan_out.txt")
    if os.path.exists(output):
        os.remove(output)
    result = subprocess.run(["vvp", "-n", "scan_shift.vvp"], cwd=work, capture_output=True, text=True)
    print(result.stdout.strip()[-500:])
    if result.returncode != 0 or not os.path.exists(output):
        print(result.stderr[-3000:])
        report(False, "simulation", f"the simulation ended with {result.returncode}")
        return 1
    rows = open(output).read().split()
    if len(rows) != total or any(len(row) != chains for row in rows):
        report(False, "simulation", f"{len(rows)} rows of output for {total} cycles")
        return 1

    # Compare each chain after its length
    for chain, length in sorted(lengths.items()):
        seen = [row[chains - 1 - chain] for row in rows]
        expected = [str(pattern[chain][cycle - length] ^ parities[chain]) for cycle in range(length, total)]
        misses = sum(1 for a, b in zip(seen[length:], expected) if a != b)
        detail = f"{total - length} bits after {length} cycles, {misses} mismatches"
        if misses:
            fit = best_lag(pattern[chain], seen)
            detail += f"; the output fits a length of {fit[0]}, inverted {fit[1]}" if fit else "; no length fits"
        report(misses == 0, f"shift/{chain}", detail)

    print(f"scan: {len(failures)} failures in {level}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
