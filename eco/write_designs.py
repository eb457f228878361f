#!/usr/bin/env python3
"""ECO design descriptions"""

import json
import os

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
COPY = "build/eco/src/"
CASES = " +cases=" + COPY + "tests/cases"

# ECO step added to each run that has one
STEPS = {
    "workload": " +eco=workload" + CASES,
    "counts": " +eco=pruning" + CASES,
    "apb_errors": " +eco=window",
    "reset_core": " +eco=reset_core",
    "reset_apb": " +eco=reset_apb",
}

LEVELS = [
    ("design.json", "designs/eue_top_eco.json"),
    ("designs/eue_tile.json", "designs/eue_tile_eco.json"),
]


def eco_design(base):
    with open(os.path.join(REPOSITORY, base)) as stream:
        design = json.load(stream)

    # Point every source into the patched copy
    design["files"] = [COPY + path for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [COPY + path for path in bench["files"]]
    bench["inc"] = [COPY + "tb"] + [COPY + path for path in bench["inc"]]
    bench["data"] = bench["data"] + [COPY + "tests/cases"]
    design["model"] = COPY + design["model"]

    # Add the ECO steps
    runs = []
    for plusargs in bench["plusargs"]:
        test = plusargs.split()[0].split("=", 1)[1]
        runs.append(plusargs + STEPS.get(test, ""))
    bench["plusargs"] = runs
    return design


def convert(base, eco):
    design = eco_design(base)
    with open(os.path.join(REPOSITORY, eco), "w", newline="\n") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")
    print("write_designs: %s from %s" % (eco, base))


def main():
    for base, eco in LEVELS:
        convert(base, eco)


if __name__ == "__main__":
    main()
