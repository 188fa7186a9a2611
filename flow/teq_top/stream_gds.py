"""Stream a routed DEF to GDS with the layout of every cell and hardened block merged in."""

import argparse
import os
import re
import sys
import tempfile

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
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the blocks, then of the cells")
    parser.add_argument("--map", required=True, help="layer map of the kit")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Routed design, with the LEF views standing in for its cells. The reader takes relative
    # LEF paths from the DEF's folder.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.map_file = args.map
    config.produce_cell_outlines = False
    layout = db.Layout()
    layout.read(args.def_path, options)
    top = layout.top_cell()
    macros = macro_names(args.lef)
    used = {layout.cell(index).name for index in top.each_child_cell()} & macros

    # The design's own via cells get its name as a prefix, so that a block's vias of the same
    # name stay apart from them.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and cell.name not in macros:
            cell.name = f"{top.name}_{cell.name}"

    # Each layout replaces the LEF views of its cells, and the first file to draw a cell keeps
    # its name. The SRAMs' files share the names of inner cells whose contents differ, so a
    # later file's cell of a name already drawn gets the name of its file as a suffix. A hardened
    # block comes first, so that it stays exactly as its own GDS has it.
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    drawn = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        suffix = os.path.splitext(os.path.basename(path))[0]
        for cell in library.each_cell():
            if cell.name in drawn:
                cell.name = f"{cell.name}_{suffix}"
        drawn.update(cell.name for cell in library.each_cell())
        with tempfile.NamedTemporaryFile(suffix=".gds", dir=os.path.dirname(os.path.abspath(args.out))) as renamed:
            library.write(renamed.name)
            layout.read(renamed.name, merge)

    missing = sorted(used - drawn)
    if missing:
        sys.exit(f"stream_gds: no layout for {', '.join(missing)}")

    # Only the design's own tree is written, without the unused cells of the libraries
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(top.name).copy_tree(top)
    # Without timestamps, a layout built again from the same files streams to the same bytes
    written = db.SaveLayoutOptions()
    written.gds2_write_timestamps = False
    result.write(args.out, written)
    print(f"stream_gds: {args.out} with {len(used)} kinds of cell, {result.cells()} cells in all")


if __name__ == "__main__":
    main()
