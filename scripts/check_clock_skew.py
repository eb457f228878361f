#!/usr/bin/python3
"""Clock spread across partition boundaries"""

import argparse
import csv
import os
import sys

LIMIT_PS = 40.0
CORNERS = ["slow", "fast"]
COLUMNS = ["pin", "side", "peer", "arrival_ps"]

failures = []


def report(ok, name, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


def read_registers(path):
    """Clock arrival at each boundary register, with its side and the side it talks to."""
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise ValueError(f"{path} has no rows")
    missing = [column for column in COLUMNS if column not in rows[0]]
    if missing:
        raise ValueError(f"{path} lacks columns {missing}")
    registers = []
    for number, row in enumerate(rows, 2):
        try:
            arrival = float(row["arrival_ps"])
        except (TypeError, ValueError):
            raise ValueError(f"{path} line {number} has no arrival: {row}") from None
        if row["side"] == row["peer"]:
            raise ValueError(f"{path} line {number} gives the same side twice: {row['pin']}")
        registers.append((row["side"], row["peer"], arrival, row["pin"]))
    return registers


def judge(path, mode, corner):
    """Spread of the registers on either side of each boundary."""
    groups = {}
    for side, peer, arrival, pin in read_registers(path):
        key = " / ".join(sorted([side, peer]))
        groups.setdefault(key, []).append((arrival, pin, side))
    for key, members in sorted(groups.items()):
        low, high = min(members), max(members)
        sides = {side for _, _, side in members}
        spread = high[0] - low[0]
        detail = (f"spread {spread:.1f} ps over {len(members)} registers, {low[0]:.1f} ps at {low[1]} "
                  f"to {high[0]:.1f} ps at {high[1]} (limit {LIMIT_PS:.0f} ps)")
        if len(sides) < 2:
            report(False, f"skew/{mode}/{corner}/{key}", f"registers on one side only: {detail}")
            continue
        report(spread <= LIMIT_PS, f"skew/{mode}/{corner}/{key}", detail)
    return len(groups)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", default="build/checks/flat", help="folder of the flat timing tables")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    arguments = parser.parse_args()

    for mode in arguments.modes:
        for corner in CORNERS:
            path = os.path.join(arguments.flat, f"registers_{mode}_{corner}.tsv")
            if not os.path.exists(path):
                report(False, f"skew/{mode}/{corner}", f"cannot run: no register table {path} from flat timing")
                continue
            print(f"skew: reading {path}")
            try:
                if not judge(path, mode, corner):
                    report(False, f"skew/{mode}/{corner}", "no boundary registers found")
            except (OSError, ValueError) as error:
                report(False, f"skew/{mode}/{corner}", f"cannot run: {error}")
    print(f"skew: {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
