#!/usr/bin/env python3
"""Rotated macro case for the floorplan check."""

import os
import re
import subprocess
import sys

root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
level = sys.argv[1] if len(sys.argv) > 1 else "eue_tile"
build = sys.argv[2] if len(sys.argv) > 2 else os.path.join(root, "build")
placed = os.path.join(build, level, "6_place.def")
rotated = os.path.join(build, level, "reports", "rotated_macro.def")

# Turn the first mirrored macro of a facing pair back to R0
text = open(placed).read()
match = re.search(r"^(\s+- (\S+) fake\S+ \+ FIXED \( -?\d+ -?\d+ \) )FN ", text, re.M)
if match is None:
    print(f"case: no mirrored macro in {placed}")
    sys.exit(1)
print(f"case: {match.group(2)} turned from MY to R0")
os.makedirs(os.path.dirname(rotated), exist_ok=True)
open(rotated, "w").write(text[:match.start()] + match.group(1) + "N " + text[match.end():])

# Run the check, which must fail on the pair
check = subprocess.run([sys.executable, os.path.join(root, "scripts", "check_floorplan.py"), level,
                        "--build", build, "--def", rotated], capture_output=True, text=True)
failed = [line for line in check.stdout.splitlines() if line.startswith("FAIL")]
print("\n".join(failed))
if check.returncode != 0 and any("facing" in line and match.group(2) in line for line in failed):
    print("case: the check fails on the rotated macro, as it must")
    sys.exit(0)
print(f"case: the check returned {check.returncode} without flagging {match.group(2)}")
sys.exit(1)
