#!/usr/bin/python3
"""Clock spread between registers across partition boundaries"""

import argparse
import csv
import os
import sys

LIMIT_PS = 40.0
CORNERS = ["slow", "fast"]
TILES = ["u_tile0", "u_tile1", "u_tile2", "u_tile3"]
LEVEL_OF = {"u_tile0": "eue_tile", "u_tile1": "eue_tile", "u_tile2": "eue_tile", "u_tile3": "eue_tile", "u_agg": "eue_agg"}

failures = []


def report(ok, name, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


def read_table(path, columns):
    with open(path) as handle:
        rows = list(csv.DictReader((line for line in handle if not line.startswith("#")), delimiter="\t"))
    if not rows:
        raise ValueError(f"{path} has no rows")
    missing = [column for column in columns if column not in rows[0]]
    if missing:
        raise ValueError(f"{path} lacks columns {missing}")
    return rows


def from_flat(path, corner):
    """Launch and capture clock arrivals of every boundary path of flat timing."""
    rows = read_table(path, ["from", "to", "from_side", "to_side", "launch_clock_ps", "capture_clock_ps"])
    worst = {}
    for row in rows:
        key = " / ".join(sorted([row["from_side"], row["to_side"]]))
        skew = float(row["capture_clock_ps"]) - float(row["launch_clock_ps"])
        if key not in worst or abs(skew) > abs(worst[key][0]):
            worst[key] = (skew, row["from"], row["to"])
    for key, (skew, start, end) in sorted(worst.items()):
        report(abs(skew) <= LIMIT_PS, f"skew/{corner}/{key}", f"{skew:+.1f} ps from {start} to {end} (limit {LIMIT_PS:.0f} ps)")
    return bool(worst)


def from_levels(build, corner):
    """Arrivals composed from each level's own clock report."""
    tables = {}
    for level in ("eue_tile", "eue_agg", "eue_top"):
        path = os.path.join(build, level, "reports", f"clock_arrival_{corner}.tsv")
        if not os.path.exists(path):
            raise FileNotFoundError(path)
        print(f"skew: reading {path}")
        tables[level] = read_table(path, ["pin", "arrival_ps", "peer"])

    # Add each partition copy's own arrival to the top's arrival at its clock pin
    block_clock = {row["pin"].split("/")[0]: float(row["arrival_ps"]) for row in tables["eue_top"] if row["peer"] == "clock"}
    groups = {}
    for instance, level in LEVEL_OF.items():
        if instance not in block_clock:
            raise ValueError(f"the top report gives no clock arrival at {instance}/clk")
        peers = ["top"] + (["u_agg"] if instance in TILES else TILES)
        for row in tables[level]:
            for peer in peers:
                key = " / ".join(sorted([instance, peer]))
                groups.setdefault(key, []).append((block_clock[instance] + float(row["arrival_ps"]), f"{instance}/{row['pin']}"))
    for row in tables["eue_top"]:
        if row["peer"] not in ("clock", "-"):
            key = " / ".join(sorted(["top", row["peer"]]))
            groups.setdefault(key, []).append((float(row["arrival_ps"]), row["pin"]))
    for key, members in sorted(groups.items()):
        low, high = min(members), max(members)
        spread = high[0] - low[0]
        report(spread <= LIMIT_PS, f"skew/{corner}/{key}", f"spread {spread:.1f} ps, {low[1]} to {high[1]} (limit {LIMIT_PS:.0f} ps)")
    return bool(groups)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", default="build/checks/flat", help="folder of the flat timing tables")
    parser.add_argument("--build", default="build")
    parser.add_argument("--mode", default="func")
    arguments = parser.parse_args()

    for corner in CORNERS:
        flat = os.path.join(arguments.flat, f"boundary_{arguments.mode}_{corner}.tsv")
        try:
            if os.path.exists(flat):
                print(f"skew: reading {flat}")
                found = from_flat(flat, corner)
            else:
                print(f"skew: no flat table {flat}, composing the levels' clock reports")
                found = from_levels(arguments.build, corner)
        except (OSError, ValueError, KeyError) as error:
            report(False, f"skew/{corner}", f"cannot run: {error}")
            continue
        if not found:
            report(False, f"skew/{corner}", "no boundary registers found")
    print(f"skew: {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
