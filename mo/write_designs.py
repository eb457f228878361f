#!/usr/bin/env python3
"""Metal-only change design descriptions"""

import importlib.util
import json
import os

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SP_COPY = "build/sp/src/"
COPY = "build/mo/src/"
CASES = COPY + "tests/cases"

# The revision-3 steps that each bench run adds, after the ECO steps
STEPS = {
    "workload": "+mo=workload",
    "apb_errors": "+mo=window",
    "reset_core": "+mo=reset_core",
    "reset_apb": "+mo=reset_apb",
    "reset_both": "+mo=features",
    "scan_start": "+mo=cleared",
}

# The changed tile and the top that holds it
LEVELS = {
    "eue_tile": "designs/eue_tile.json",
    "eue_top": "design.json",
}


def load_sp():
    spec = importlib.util.spec_from_file_location("write_designs", os.path.join(REPOSITORY, "sp", "write_designs.py"))
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def into_copy(value):
    if isinstance(value, str):
        return value.replace(SP_COPY, COPY)
    if isinstance(value, list):
        return [into_copy(item) for item in value]
    if isinstance(value, dict):
        return {key: into_copy(item) for key, item in value.items()}
    return value


def mo_design(sp, eco, base):
    design = into_copy(sp.sp_design(eco, base))
    runs = []
    for plusargs in design["bench"]["plusargs"]:
        words = plusargs.split()
        test = words[0].split("=", 1)[1]
        if test in STEPS:
            words = [word for word in words if not word.startswith("+cases=")]
            words.append(STEPS[test])
            if test in ("workload", "reset_both"):
                words.append("+cases=" + CASES)
            elif any(word.startswith("+cases=") for word in plusargs.split()):
                words.append("+cases=" + CASES)
        elif "+cases=" in plusargs:
            words = [word if not word.startswith("+cases=") else "+cases=" + CASES for word in words]
        runs.append(" ".join(words))
    design["bench"]["plusargs"] = runs

    # Every path must now lie in the changed copy, or outside both copies
    text = json.dumps(design)
    if SP_COPY in text or "build/eco/src/" in text:
        raise SystemExit("write_designs: %s still names another copy" % base)
    return design


def main():
    sp = load_sp()
    eco = sp.load_eco()
    for level, base in LEVELS.items():
        design = mo_design(sp, eco, base)
        path = "designs/%s_mo.json" % level
        with open(os.path.join(REPOSITORY, path), "w", newline="\n") as stream:
            json.dump(design, stream, indent=2)
            stream.write("\n")
        print("write_designs: %s from %s" % (path, base))


if __name__ == "__main__":
    main()
