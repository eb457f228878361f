#!/usr/bin/python3
"""Static IR drop shared out between the levels"""

import argparse
import hashlib
import json
import os
import re
import sys

LIMITS_PCT = {"eue_tile": 0.6, "eue_agg": 0.6, "eue_top": 2.4}
TOTAL_PCT = 3.0


def stale_inputs(report, build):
    """Layout files whose hash in the report differs from the file now in the build folder."""
    stale = []
    for name, digest in report.get("inputs", {}).items():
        if not name.endswith("6_final.def") or not name.startswith("build/"):
            continue
        path = os.path.join(build, name[len("build/"):])
        if not os.path.exists(path):
            stale.append(f"{path} is missing")
        elif hashlib.sha256(open(path, "rb").read()).hexdigest() != digest:
            stale.append(f"{path} has changed")
    return stale


def level_drop(report):
    """Worst static drop of a level's sign-off run, in percent of the supply."""
    if "ir" in report.get("not_run", []):
        raise ValueError("the run did not reach its ir check")
    figures = report.get("figures", {})
    if "ir_drop_pct" in figures:
        return float(figures["ir_drop_pct"]), "figure ir_drop_pct"
    check = report.get("checks", {}).get("ir")
    if not check:
        raise ValueError("no ir check and no ir_drop_pct figure")
    if "ir_drop_pct" in check.get("figures", {}):
        return float(check["figures"]["ir_drop_pct"]), "ir check figure"
    values = []
    for item in check.get("items", []):
        values += [float(value) for value in re.findall(r"([\d.]+)\s*%", item.get("text", ""))]
    if not values:
        raise ValueError(f"the ir check ({check.get('status')}) gives no drop")
    return max(values), "ir check items"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", default="build/signoff")
    parser.add_argument("--build", help="build folder whose final layouts the reports must match")
    arguments = parser.parse_args()

    drops, failures = {}, 0
    for level, limit in LIMITS_PCT.items():
        path = os.path.join(arguments.signoff, level, "report.json")
        if not os.path.exists(path):
            print(f"FAIL ir/{level}: cannot run: {path} does not exist, so no whole sign-off run of {level} is there")
            failures += 1
            continue
        try:
            report = json.load(open(path))
            stale = stale_inputs(report, arguments.build) if arguments.build else []
            if stale:
                raise ValueError(f"the run is of an earlier layout: {'; '.join(stale)}")
            drop, source = level_drop(report)
        except (ValueError, KeyError, json.JSONDecodeError) as error:
            print(f"FAIL ir/{level}: cannot run: {path}: {error}")
            failures += 1
            continue
        drops[level] = drop
        ok = drop <= limit
        print(f"{'PASS' if ok else 'FAIL'} ir/{level}: {drop:.3f}% from {source} (limit {limit}%)")
        failures += 0 if ok else 1

    # A cell inside a partition sees the top's drop and its partition's own
    if len(drops) == len(LIMITS_PCT):
        worst = max(drops["eue_tile"], drops["eue_agg"])
        total = drops["eue_top"] + worst
        ok = total <= TOTAL_PCT
        print(f"{'PASS' if ok else 'FAIL'} ir/total: top {drops['eue_top']:.3f}% + worst partition {worst:.3f}% = {total:.3f}% (limit {TOTAL_PCT}%)")
        failures += 0 if ok else 1
    else:
        print("FAIL ir/total: cannot run: not every level has a drop")
        failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
