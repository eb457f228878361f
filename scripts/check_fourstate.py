#!/usr/bin/python3
"""Four-state run of the first pass"""

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_scan_shift import MACRO_MODELS, write_cell_models  # noqa: E402

LEVELS = ["eue_top", "eue_tile", "eue_agg"]
BENCH = "tests/fourstate/eue_fourstate_tb.sv"


def netlist_files(build, stage):
    """Each level's netlist, the final one where every level has it."""
    if stage == "auto":
        stage = "6_final" if all(os.path.exists(f"{build}/{level}/6_final.v") for level in LEVELS) else "1_synth"
    return stage, [f"{build}/{level}/{stage}.v" for level in LEVELS]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", choices=["rtl", "netlist"])
    parser.add_argument("--build", default="build")
    parser.add_argument("--work", default="build/checks")
    parser.add_argument("--stage", default="auto", help="netlist stage: auto, 6_final or 1_synth")
    parser.add_argument("--case", default="tests/cases/small3")
    parser.add_argument("--files", nargs="*", help="design files instead of the level's own")
    arguments = parser.parse_args()

    work = os.path.join(arguments.work, f"fourstate_{arguments.design}")
    os.makedirs(work, exist_ok=True)

    # Collect the design files
    models = ["tb/models/eue_macro_watch_pkg.sv"] + [f"tb/models/{name}.sv" for name in MACRO_MODELS]
    if arguments.design == "rtl":
        models.append("tb/models/ICGx1_ASAP7_75t_R.sv")
    if arguments.files:
        files = arguments.files
    elif arguments.design == "rtl":
        files = [line.strip() for line in open("rtl/eue_top.f") if line.strip()]
    else:
        stage, files = netlist_files(arguments.build, arguments.stage)
        print(f"fourstate: reading the {stage} netlists")
    missing = [path for path in files + models + [BENCH] if not os.path.exists(path)]
    if missing:
        print(f"FAIL fourstate: missing {missing}")
        return 1
    if arguments.design == "netlist":
        cells = os.path.join(work, "cells.v")
        write_cell_models(cells)
        text = "".join(open(path).read() for path in files)
        physical = sorted(set(re.findall(r"^\s*((?:TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+)\s", text, flags=re.M)))
        with open(cells, "a") as handle:
            handle.writelines(f"module {cell};\nendmodule\n" for cell in physical)
        models.append(cells)
    filelist = os.path.join(work, "files.f")
    with open(filelist, "w") as handle:
        handle.write("\n".join(files + models + [BENCH]) + "\n")
    for path in files:
        print(f"fourstate: design file {path}")

    # Run the simulator
    log = os.path.join(work, "sim.log")
    if os.path.exists(log):
        os.remove(log)
    command = ["tools/fourstate.sh", filelist, log]
    if arguments.design == "netlist":
        command.append("netlist")
    command.append(f"+case={arguments.case}")
    result = subprocess.run(command)
    if not os.path.exists(log):
        print("FAIL fourstate: the simulator wrote no log")
        return 1

    # Judge the log
    text = open(log).read()
    unknown = re.findall(r"fourstate: unknown (?:control output|read data).*", text)
    summary = re.search(r"fourstate: (\d+) clock edges checked, (\d+) with an unknown control output", text)
    reads = re.search(r"fourstate: (\d+) register reads, (\d+) with unknown data", text)
    done = re.search(r"fourstate: STATUS done", text)
    passed = re.search(r"^fourstate: PASS$", text, flags=re.M)
    ok = (result.returncode == 0 and summary and int(summary.group(2)) == 0 and reads and int(reads.group(2)) == 0
          and done and passed and not unknown)
    if summary:
        print(f"fourstate: {summary.group(1)} edges checked, {summary.group(2)} with an unknown control output")
    if reads:
        print(f"fourstate: {reads.group(1)} register reads, {reads.group(2)} with unknown data")
    else:
        print("fourstate: no count of register reads in the log")
    for line in unknown[:5]:
        print(line)
    print(f"{'PASS' if ok else 'FAIL'} fourstate/{arguments.design}: simulator exit {result.returncode}, "
          f"pass {'done' if done else 'not done'}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
