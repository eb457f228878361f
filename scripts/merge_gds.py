"""GDS merge"""

import argparse
import fnmatch
import glob
import os
import re
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' layouts.")
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--lef", action="append", default=[], help="LEF of a macro or partition")
    parser.add_argument("--gds", action="append", default=[], help="GDS of a partition, merged in place of its ghost cell")
    parser.add_argument("--black-box", action="append", default=[], help="cell name pattern allowed to stay empty")
    return parser.parse_args()


def reader_options(platform, lef_files, cell_gds):
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + lef_files

    # Read no LEF that happens to lie beside the DEF, and take every cell
    # from a GDS, so that no LEF obstruction turns into metal.
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.macro_layout_files = cell_gds
    options.lefdef_config = config
    return options


def partition_places(def_file, names):
    """{instance: (x, y)} in DEF units of the components whose cell is one of names, and the DEF's units a micron."""
    places = {}
    microns = 1000
    units = re.compile(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)")
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(def_file) as text:
        for line in text:
            found = units.match(line)
            if found:
                microns = int(found.group(1))
            match = pattern.match(line)
            if match and match.group(2) in names:
                places[match.group(1)] = (int(match.group(3)), int(match.group(4)))
    return places, microns


def main():
    arguments = parse_arguments()
    platform = arguments.platform
    cell_lef = sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    cell_gds = [path for path in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
                if "SRAM" not in path]

    # Stream the DEF with the standard cells' layouts
    print(f"merge: reading {arguments.def_file}")
    layout = db.Layout()
    layout.read(arguments.def_file, reader_options(platform, cell_lef + arguments.lef, cell_gds))
    top = layout.top_cell()

    # Fill each partition's cell from its own GDS and keep the cells already there
    for path in arguments.gds:
        print(f"merge: reading {path}")
        options = db.LoadLayoutOptions()
        options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
        layout.read(path, options)

    # Put each partition where the DEF places it. The DEF reader mirrors a
    # partition about its origin without moving it back into its box, because
    # the partition's layout is not known yet when the DEF is read.
    partitions = {os.path.basename(os.path.dirname(os.path.abspath(path))) for path in arguments.gds}
    places, def_microns = partition_places(arguments.def_file, partitions)
    def_units = layout.dbu
    for instance in top.each_inst():
        if instance.cell.name not in partitions:
            continue
        box = instance.bbox()
        name = instance.property("NAME") or instance.property(1)
        wanted = places.get(name) if name else None
        if wanted is None:
            print(f"merge: no DEF place for an instance of {instance.cell.name}", file=sys.stderr)
            return 1
        shift = db.Vector(round(wanted[0] / def_microns / def_units) - box.left,
                          round(wanted[1] / def_microns / def_units) - box.bottom)
        if shift != db.Vector(0, 0):
            print(f"merge: {name} moved by {shift.x * def_units:.3f}, {shift.y * def_units:.3f} um to its DEF place")
            instance.transform(db.Trans(shift))

    # Drop the partitions' own top-level leftovers and report what stays empty
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.delete_cell_rec(cell.cell_index())
    empty = sorted(layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_empty())
    unexpected = [name for name in empty
                  if not any(fnmatch.fnmatch(name, pattern) for pattern in arguments.black_box)]
    for name in empty:
        print(f"merge: {name} has no layout and stays a black box")
    if unexpected:
        print(f"merge: no layout for {', '.join(unexpected)}", file=sys.stderr)
        return 1

    layout.write(arguments.gds_file)
    print(f"merge: wrote {arguments.gds_file}, top cell {top.name}, {len(list(top.each_child_cell()))} child cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
