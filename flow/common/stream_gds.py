# Stream a routed DEF to GDS with the layouts of its cells and macros merged in
#
# $PYTHON_EXE flow/common/stream_gds.py DEF GDS MAP --lef TECH.lef CELLS.lef ... --gds CELLS.gds ...

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("gds_file")
parser.add_argument("map_file")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
args = parser.parse_args()

# Cells and macros come from their own GDS, and the LEF only places them. A cell that no GDS
# holds would stream as an empty box, so it stops the run.
libraries = []
for path in args.gds:
    library = db.Layout()
    library.read(path)
    libraries.append(library)

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = args.map_file
config.lef_files = args.lef
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.macro_layouts = libraries
config.produce_lef_pins = True

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

children = [layout.cell(index) for index in top.each_child_cell()]
missing = sorted(cell.name for cell in children if cell.is_ghost_cell() or cell.is_empty())
if missing:
    sys.exit(f"stream_gds: no layout for {', '.join(missing)}")

# Without timestamps, a layout built again from the same files streams to the same bytes
written = db.SaveLayoutOptions()
written.gds2_write_timestamps = False
layout.write(args.gds_file, written)
print(f"stream_gds: {top.name} written to {args.gds_file}, {len(children)} cells and vias under it")
