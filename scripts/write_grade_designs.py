#!/usr/bin/env python3
"""Design descriptions of a speed grade, or of another implementation of the ECO revision"""

import argparse
import importlib.util
import json
import os

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Each grade level starts from the ECO revision's description of that level
LEVELS = {
    "eue_tile": "designs/eue_tile.json",
    "eue_agg": "designs/eue_agg.json",
    "eue_top": "design.json",
}


def load_eco():
    spec = importlib.util.spec_from_file_location("write_designs", os.path.join(REPOSITORY, "eco", "write_designs.py"))
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("grade", help="grade name, such as 900")
    parser.add_argument("--period-ns", type=float, required=True, help="core clock period of the grade")
    parser.add_argument("--sdc-grade", help="the grade whose period file the design reads, if not its own, such as 800")
    args = parser.parse_args()
    eco = load_eco()

    for level, base in LEVELS.items():
        design = eco.eco_design(base)

        # Run the core clock at the grade's period
        for clock in design["clocks"]:
            if clock["port"] == "clk":
                clock["period_ns"] = args.period_ns
                clock["target_ns"] = args.period_ns
        design["flow"]["sdc"] = ["constraints/grade_%s.sdc" % (args.sdc_grade or args.grade), "constraints/%s_func.sdc" % level]

        path = "designs/%s_%s.json" % (level, args.grade)
        with open(os.path.join(REPOSITORY, path), "w", newline="\n") as stream:
            json.dump(design, stream, indent=2)
            stream.write("\n")
        print("write_grade_designs: %s from %s" % (path, base))


if __name__ == "__main__":
    main()
