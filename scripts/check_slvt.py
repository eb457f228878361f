#!/usr/bin/python3
"""SLVT share of each level"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

LIMIT_PCT = 32.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="+")
    parser.add_argument("--build", default="build")
    parser.add_argument("--netlist", help="netlist file to read instead, for one level")
    arguments = parser.parse_args()

    failures = 0
    for level in arguments.levels:
        # Pick the final netlist, else the synthesized one
        final = os.path.join(arguments.build, level, "6_final.v")
        synth = os.path.join(arguments.build, level, "1_synth.v")
        path = arguments.netlist or (final if os.path.exists(final) else synth)
        if not os.path.exists(path):
            print(f"FAIL slvt/{level}: no netlist ({final} or {synth})")
            failures += 1
            continue
        if path == synth and not arguments.netlist:
            print(f"slvt: note: {final} does not exist yet, reading the synthesized netlist {synth}")
        print(f"slvt: reading {path}")

        # Count the level's own standard cells by threshold
        try:
            modules = netlist.read_modules([path])
        except netlist.NetlistError as error:
            print(f"FAIL slvt/{level}: {error}")
            failures += 1
            continue
        if level not in modules:
            print(f"FAIL slvt/{level}: module {level} is not in {path}")
            failures += 1
            continue
        cells = [cell for cell in netlist.count_cells(level, modules) if "_ASAP7_75t_" in cell and not PHYSICAL.match(cell)]
        if not cells:
            print(f"FAIL slvt/{level}: no standard cells in {path}")
            failures += 1
            continue
        slvt = sum(1 for cell in cells if cell.endswith("_SL"))
        share = 100.0 * slvt / len(cells)
        ok = share <= LIMIT_PCT
        print(f"{'PASS' if ok else 'FAIL'} slvt/{level}: {slvt} of {len(cells)} cells SLVT, {share:.1f}% (limit {LIMIT_PCT:.0f}%)")
        failures += 0 if ok else 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
