"""Stream a routed DEF to GDS with the layout of every cell and hardened block merged in."""

import argparse
import os
import re
import sys

import klayout.db as db


def macro_names(lef_paths):
    names = set()
    for path in lef_paths:
        with open(path) as lef:
            names.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and blocks")
    parser.add_argument("--map", required=True, help="layer map of the kit")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Routed design, with the LEF views standing in for its cells
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    # The reader takes relative LEF paths from the DEF's folder
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.map_file = args.map
    config.produce_cell_outlines = False
    layout = db.Layout()
    layout.read(args.def_path, options)
    top = layout.top_cell()

    # Via cells of the design get a prefix, so that a block's own via cells of the same name
    # can't replace them in the merge.
    macros = macro_names(args.lef)
    used = {layout.cell(index).name for index in top.each_child_cell()}
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and cell.name not in macros:
            cell.name = f"{top.name}_{cell.name}"

    # Layouts of the cells replace the LEF views, each cell wholly
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    drawn = set()
    for path in args.gds:
        source = db.Layout()
        source.read(path)
        drawn.update(cell.name for cell in source.each_cell())
        layout.read(path, merge)

    missing = sorted((used & macros) - drawn)
    if missing:
        sys.exit(f"stream_gds: no layout for {', '.join(missing)}")

    # Only the design's own tree is written, without the unused cells of the libraries
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(top.name).copy_tree(top)
    result.write(args.out)
    print(f"stream_gds: {args.out} with {len(used & macros)} kinds of cell, {result.cells()} cells in all")


if __name__ == "__main__":
    main()
