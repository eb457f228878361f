#!/usr/bin/env python3
"""Bad copies of a GDS for the mask check"""

import argparse
import re
import sys

import klayout.db as db

LOGIC = re.compile(r"^(INV|BUF|NAND|NOR|AOI|OAI|AO|OA|XOR|XNOR)\w*_ASAP7")
SUPPLIES = {"VDD", "VSS"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("edit", choices=["moved-cell", "m1-shape"])
    parser.add_argument("good")
    parser.add_argument("copy")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.good)
    top = layout.top_cell()
    site = round(0.054 / layout.dbu)

    # Move the lowest, leftmost logic cell one site to the right
    if arguments.edit == "moved-cell":
        cells = [instance for instance in top.each_inst() if LOGIC.match(instance.cell.name)]
        if not cells:
            print(f"case: no logic cell in {arguments.good}")
            return 1
        chosen = min(cells, key=lambda instance: (instance.trans.disp.y, instance.trans.disp.x))
        print(f"case: {chosen.cell.name} at {chosen.trans.disp.x * layout.dbu:.3f}, "
              f"{chosen.trans.disp.y * layout.dbu:.3f} um moved by {site * layout.dbu:.3f} um")
        chosen.transform(db.Trans(db.Vector(site, 0)))

    # Shift the first M1 signal shape of the top cell up by a quarter of a site
    else:
        index = layout.find_layer(19, 0)
        shapes = list(top.shapes(index).each()) if index is not None else []
        signals = [shape for shape in shapes if shape.property(1) not in SUPPLIES]
        if not shapes:
            print(f"case: no M1 shape in the top cell of {arguments.good}")
            return 1
        chosen = (signals or shapes)[0]
        print(f"case: M1 shape {chosen} of net {chosen.property(1)} moved up by {site // 4 * layout.dbu:.4f} um")
        chosen.transform(db.Trans(db.Vector(0, site // 4)))

    layout.write(arguments.copy)
    print(f"case: wrote {arguments.copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
