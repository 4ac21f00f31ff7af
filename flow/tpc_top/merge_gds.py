#!/usr/bin/env python3
# Top GDS merge

import argparse
import fnmatch
import os
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description="Stream the top's DEF and merge the layouts of its cells and macros.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--gds", nargs="*", default=[])
    parser.add_argument("--layer-map", required=True, help="the kit's KLayout technology file")
    parser.add_argument("--allow-empty", nargs="*", default=["fakeram*", "fakeregfile*"],
                        help="cells that may stay without a layout of their own")
    return parser.parse_args()


def main():
    arguments = parse_arguments()

    # read the DEF with the kit's layer map and the LEFs given here, since
    # the technology file's own LEF paths count from the DEF's folder
    technology = db.Technology()
    technology.load(arguments.layer_map)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in arguments.lefs]
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.top_cell()
    print(f"merge: {arguments.def_file}, top cell {top.name}, {layout.cells()} cells")

    # empty every cell that the LEFs made, so that only the GDS fills them
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()

    # merge each layout; cells of the same name take its shapes
    for path in arguments.gds:
        layout.read(path)
        print(f"merge: read {path}")

    # every instantiated cell must now hold shapes, except those allowed
    missing = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA"):
            continue
        if cell.parent_cells() == 0:
            continue
        if cell.is_empty() and cell.child_cells() == 0:
            missing.append(cell.name)
    allowed = [name for name in missing if any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.allow_empty)]
    faults = [name for name in missing if name not in allowed]
    for name in allowed:
        print(f"merge: {name} has no layout and stays an empty cell")
    for name in faults:
        print(f"merge: FAIL {name} has no layout")

    # drop the cells that nothing instantiates, then write
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.delete_cell_rec(cell.cell_index())
    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    layout.write(arguments.output)
    print(f"merge: wrote {arguments.output}")
    if faults:
        sys.exit(f"merge: {len(faults)} cells have no layout")


if __name__ == "__main__":
    main()
