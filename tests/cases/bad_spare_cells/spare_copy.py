#!/usr/bin/env python3
"""Bad copies of a final layout for the spare check"""

import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("edit", choices=["removed", "floating"])
    parser.add_argument("target", help="a spare instance to remove, or INSTANCE/PIN to leave floating")
    parser.add_argument("def_file")
    parser.add_argument("netlist")
    parser.add_argument("out", help="folder for the copy's 6_final.def and 6_final.v")
    arguments = parser.parse_args()
    layout = open(arguments.def_file).read()
    verilog = open(arguments.netlist).read()
    name, _, pin = arguments.target.partition("/")
    nets = re.search(r"^NETS \d+ ;\n.*?^END NETS", layout, re.M | re.S)
    statement = re.search(rf"^\s*\w+ {re.escape(name)} \(.*?\);\n", verilog, re.M | re.S)
    if nets is None or statement is None:
        print(f"case: {name} or the NETS section is missing")
        return 1
    before, section, after = layout[:nets.start()], nets.group(0), layout[nets.end():]

    # Take the spare out of the components, the nets and the netlist
    if arguments.edit == "removed":
        component = re.compile(rf"^\s+- {re.escape(name)} \S+ [^;]*;\n", re.M)
        before, found = component.subn("", before)
        if found != 1:
            print(f"case: {name} is not a component of {arguments.def_file}")
            return 1
        before = re.sub(r"^COMPONENTS (\d+) ;", lambda m: f"COMPONENTS {int(m.group(1)) - 1} ;", before, flags=re.M)
        section = re.sub(rf" ?\( {re.escape(name)} \S+ \)", "", section)
        body = ""
        print(f"case: {name} removed")

    # Disconnect one input pin in both views
    else:
        connection = f"( {name} {pin} )"
        if connection not in section:
            print(f"case: {connection} is on no net of {arguments.def_file}")
            return 1
        section = section.replace(" " + connection, "").replace(connection, "")
        body, found = re.subn(rf"\.{re.escape(pin)}\([^()]*\)", f".{pin}()", statement.group(0))
        if found != 1:
            print(f"case: {name} has no pin {pin} in {arguments.netlist}")
            return 1
        print(f"case: {name}/{pin} left floating")

    os.makedirs(arguments.out, exist_ok=True)
    open(os.path.join(arguments.out, "6_final.def"), "w").write(before + section + after)
    open(os.path.join(arguments.out, "6_final.v"), "w").write(verilog[:statement.start()] + body + verilog[statement.end():])
    print(f"case: wrote {arguments.out}/6_final.def and 6_final.v")
    return 0


if __name__ == "__main__":
    sys.exit(main())
