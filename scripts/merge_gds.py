"""GDS merge"""

import argparse
import fnmatch
import glob
import os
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
