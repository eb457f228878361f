#!/usr/bin/env python3
"""Low-power design descriptions"""

import importlib.util
import json
import os

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
ECO_COPY = "build/eco/src/"
COPY = "build/lp/src/"
GATE = COPY + "rtl/eue_sram_clock_gate.sv"

# Each level starts from the ECO revision's description of that level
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


def into_copy(value):
    if isinstance(value, str):
        return value.replace(ECO_COPY, COPY)
    if isinstance(value, list):
        return [into_copy(item) for item in value]
    if isinstance(value, dict):
        return {key: into_copy(item) for key, item in value.items()}
    return value


def add_gate(files):
    # Place the gate after the last SRAM wrapper, as the file lists do
    wrappers = [index for index, path in enumerate(files) if path.startswith(COPY + "rtl/eue_sram_")]
    if not wrappers:
        raise SystemExit("write_designs: no SRAM wrapper in the file list")
    return files[:wrappers[-1] + 1] + [GATE] + files[wrappers[-1] + 1:]


def lp_design(eco, base):
    design = into_copy(eco.eco_design(base))
    design["files"] = add_gate(design["files"])
    design["flow"]["sdc"] = ["constraints/grade_800.sdc", "constraints/%s_func.sdc" % design["top"]]

    # Every path must now lie in the low-power copy, or outside both copies
    text = json.dumps(design)
    if ECO_COPY in text:
        raise SystemExit("write_designs: %s still names %s" % (base, ECO_COPY))
    return design


def main():
    eco = load_eco()
    for level, base in LEVELS.items():
        design = lp_design(eco, base)
        path = "designs/%s_lp.json" % level
        with open(os.path.join(REPOSITORY, path), "w", newline="\n") as stream:
            json.dump(design, stream, indent=2)
            stream.write("\n")
        print("write_designs: %s from %s" % (path, base))


if __name__ == "__main__":
    main()
