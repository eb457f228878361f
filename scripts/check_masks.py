#!/usr/bin/env python3
"""Mask layers that differ between two GDS files"""

import argparse
import os
import re
import sys
import time

import klayout.db as db

PURPOSES = {"drawing": "", "pin": ".pin", "PIN": ".pin", "label": ".label", "net": ".net", "blockage": ".blockage"}

failures = []


def report(ok, name, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
    if not ok:
        failures.append(name)


def layer_names(platform):
    """ASAP7 names of layer/datatype pairs, from the kit's KLayout layer properties and technology."""
    names = {}
    properties = open(os.path.join(platform, "KLayout", "asap7.lyp")).read()
    for block in re.findall(r"<properties>(.*?)</properties>", properties, re.S):
        name = re.search(r"<name>\s*\d+\s*/\s*\d+\s+(.*?)</name>", block)
        source = re.search(r"<source>(\d+)/(\d+)@", block)
        if not (name and source):
            continue
        words = name.group(1).split()
        if words[-1] in PURPOSES and len(words) > 1:
            label = "_".join(words[:-1]) + PURPOSES[words[-1]]
        else:
            label = "_".join(words)
        names[(int(source.group(1)), int(source.group(2)))] = label
    technology = open(os.path.join(platform, "KLayout", "asap7.lyt")).read()
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", technology):
        names.setdefault((int(layer), int(datatype)), name)
    return names


def read_layout(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    return layout, tops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--allow", nargs="*", default=[], help="layers that may differ, such as V1 M2 (any datatype) or M2.pin")
    parser.add_argument("--expect-change", action="store_true", help="fail when no layer differs")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    arguments = parser.parse_args()

    missing = [path for path in (arguments.before, arguments.after) if not os.path.exists(path)]
    if missing:
        print(f"FAIL inputs: missing {missing}")
        return 1
    try:
        names = layer_names(arguments.platform)
    except OSError as error:
        print(f"FAIL layer names: {error}")
        return 1

    # Read both files and match their top cells
    started = time.time()
    print(f"masks: before {arguments.before}", flush=True)
    before, before_tops = read_layout(arguments.before)
    print(f"masks: after {arguments.after}", flush=True)
    after, after_tops = read_layout(arguments.after)
    top_names = ([cell.name for cell in before_tops], [cell.name for cell in after_tops])
    report(len(before_tops) == 1 and top_names[0] == top_names[1], "top cell",
           f"{top_names[0]} before, {top_names[1]} after")
    report(abs(before.dbu - after.dbu) < 1e-12, "database unit", f"{before.dbu} um before, {after.dbu} um after")
    if failures:
        print(f"masks: {len(failures)} failed")
        return 1
    before_top, after_top = before_tops[0], after_tops[0]

    # XOR each layer over the whole hierarchy
    # Deep mode keeps the cells' own shapes hierarchical, so that a tile's
    # hundred thousand cell instances are compared once per cell and context.
    pairs = sorted({(info.layer, info.datatype) for layout in (before, after) for info in
                    (layout.get_info(index) for index in layout.layer_indexes())})
    store = db.DeepShapeStore()
    store.threads = arguments.threads
    print(f"masks: XOR of {len(pairs)} layers in deep mode with {arguments.threads} threads", flush=True)
    differing = []
    for layer, datatype in pairs:
        regions = []
        for layout, top in ((before, before_top), (after, after_top)):
            index = layout.find_layer(layer, datatype)
            regions.append(db.Region(top.begin_shapes_rec(index), store) if index is not None else db.Region())
        difference = regions[0] ^ regions[1]
        count = difference.count()
        name = names.get((layer, datatype), f"{layer}/{datatype}")
        if count:
            area = difference.area() * before.dbu * before.dbu
            differing.append((name, layer, datatype, count, area))
            print(f"masks: {name} ({layer}/{datatype}) {count} shapes differ, {area:.4f} um2", flush=True)
        else:
            print(f"masks: {name} ({layer}/{datatype}) same", flush=True)

    # Judge the layers that differ
    allowed = set(arguments.allow)
    for name, layer, datatype, count, area in differing:
        inside = name in allowed or name.split(".")[0] in allowed
        report(inside, f"layer {name}", f"{count} shapes, {area:.4f} um2 differ on {layer}/{datatype}"
                                        + ("" if inside else ", outside the allowed layers"))
    touched = [name for name, *_ in differing]
    print(f"masks: {len(touched)} of {len(pairs)} layers differ: {' '.join(touched) or 'none'}")
    if arguments.expect_change:
        report(bool(touched), "change", f"{len(touched)} layers differ, a change expected")
    elif not touched:
        report(True, "layers", "no layer differs")

    print(f"masks: {len(failures)} failed in {time.time() - started:.0f} s" + (f": {', '.join(failures[:10])}" if failures else ""))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
