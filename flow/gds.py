import argparse
import os
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the cells and macros")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# the LEF files are named here in full, so the vias of the routing are kept
# wherever the DEF lies
technology = kdb.Technology()
technology.load(args.tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(name) for name in args.lef]
lefdef.read_lef_with_def = False
lefdef.macro_layout_files = [os.path.abspath(name) for name in args.cells]
lefdef.macro_resolution_mode = 2

layout = kdb.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# every placed cell must come from a GDS file, not from a placeholder
used = {inst.cell.name for inst in top.each_inst()}
empty = sorted(name for name in used if layout.cell(name).bbox().empty())
if empty:
    sys.exit(f"gds: no layout for {len(empty)} cells, such as {empty[0]}")

# the decks read pins on datatype 20, the LEF/DEF reader writes them on 16
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == 16 and not top.shapes(index).is_empty():
        target = layout.layer(info.layer, 20)
        top.shapes(target).insert(top.shapes(index))
        copied += top.shapes(index).size()

layout.write(args.out)
print(f"gds: {args.out}, top {top.name}, {len(used)} kinds of cells, {copied} pin shapes copied to datatype 20")
