#!/usr/bin/python3
"""Spare flops out of a netlist for an equivalence proof"""

import argparse
import re
import sys

SPARE_FLOP = re.compile(r"^\\?spare_\w+_flop_\d+$")
TIE_NET = re.compile(r"^\\?spare_\w+_low$")


def statements(text):
    """Split a module body into statements, each with its own text."""
    return [part + ";" for part in text.split(";")[:-1]] + [text.split(";")[-1]]


def instance_of(statement):
    """The cell, name and pin connections of an instance statement, or None."""
    match = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*;\s*$", statement, re.S)
    if not match or match.group(1) in {"module", "input", "output", "wire", "assign", "inout"}:
        return None
    pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3)))
    return match.group(1), match.group(2), pins


def found_instance(statement):
    return instance_of(statement) is not None


def main():
    parser = argparse.ArgumentParser(description="Leave the unused spare flops of a netlist unread and name the used ones after their registers.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--pair", help="file of lines 'spare_flop register', for spare flops that a change uses")
    arguments = parser.parse_args()

    pairs = {}
    if arguments.pair:
        for line in open(arguments.pair):
            words = line.split()
            if len(words) == 2 and not line.startswith("#"):
                pairs[words[0]] = words[1]

    text = open(arguments.netlist).read()
    parts = statements(text)

    # Find the spare flops, and the scan net that each passes on
    unused = {}
    used = {}
    for index, part in enumerate(parts):
        found = instance_of(part)
        if not found or not SPARE_FLOP.match(found[1]):
            continue
        cell, name, pins = found
        bare = name.lstrip("\\")
        if bare in pairs:
            used[index] = (name, pairs.pop(bare))
        elif TIE_NET.match(pins.get("D", "")):
            unused[index] = (pins.get("SI"), pins.get("QN"))
        else:
            sys.exit(f"unread_spares: {bare} has D on {pins.get('D')} and no register to pair with")
    if pairs:
        sys.exit(f"unread_spares: no spare flop {sorted(pairs)[0]} in {arguments.netlist}")

    # Pass each chain around the unused flops, at every pin that reads their scan
    # nets (hold buffers as well as the next flop), so that nothing reads them
    bypass = {output: source for source, output in unused.values() if output}
    for output in list(bypass):
        source = bypass[output]
        while source in bypass:
            source = bypass[source]
        bypass[output] = source
    result = []
    for index, part in enumerate(parts):
        if index in unused:
            continue
        if index in used:
            name, register = used[index]
            escaped = "\\" + register + " " if re.search(r"[^\w]", register) else register
            part = part.replace(name + " ", escaped, 1) if name.startswith("\\") else re.sub(
                r"(\s)" + re.escape(name) + r"(\s*\()", r"\1" + escaped.replace("\\", "\\\\") + r"\2", part, count=1)
        if bypass and found_instance(part):
            part = re.sub(r"\.(\w+)\(\s*([^()]*?)\s*\)", lambda match: "." + match.group(1) + "(" + bypass.get(match.group(2), match.group(2)) + ")", part)
        result.append(part)
    open(arguments.output, "w").write("".join(result))
    print(f"unread_spares: {len(unused)} unused spare flops left unread, {len(used)} named after their registers")


if __name__ == "__main__":
    main()
