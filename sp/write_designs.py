#!/usr/bin/env python3
"""Spare-cell design descriptions"""

import importlib.util
import json
import os

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
ECO_COPY = "build/eco/src/"
COPY = "build/sp/src/"
TIES = COPY + "rtl/eue_revision_ties.sv"
MODELS = ["sp/models/TIEHIx1_ASAP7_75t_R.sv", "sp/models/TIELOx1_ASAP7_75t_R.sv"]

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


def add_ties(files, models=()):
    # Place the ties after the write-back stage, as the file lists do
    stages = [index for index, path in enumerate(files) if path == COPY + "rtl/eue_tile_writeback.sv"]
    if not stages:
        raise SystemExit("write_designs: no write-back stage in the file list")
    return files[:stages[-1] + 1] + [TIES] + list(models) + files[stages[-1] + 1:]


def sp_design(eco, base):
    design = into_copy(eco.eco_design(base))
    if design["top"] != "eue_agg":
        design["files"] = add_ties(design["files"])
    else:
        # The aggregator's bench carries the tiles, whose tie cells it must model
        design["bench"]["files"] = add_ties(design["bench"]["files"], MODELS)
    design["flow"]["sdc"] = ["constraints/grade_800.sdc", "constraints/%s_func.sdc" % design["top"]]

    # Every path must now lie in the spare-cell copy, or outside both copies
    text = json.dumps(design)
    if ECO_COPY in text:
        raise SystemExit("write_designs: %s still names %s" % (base, ECO_COPY))
    return design


def main():
    eco = load_eco()
    for level, base in LEVELS.items():
        design = sp_design(eco, base)
        path = "designs/%s_sp.json" % level
        with open(os.path.join(REPOSITORY, path), "w", newline="\n") as stream:
            json.dump(design, stream, indent=2)
            stream.write("\n")
        print("write_designs: %s from %s" % (path, base))


if __name__ == "__main__":
    main()
