# =============================================================================
# gds_merge.py : final DEF and cell layouts into one GDS
# =============================================================================

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gds", action="append", default=[], help="cell and macro layouts")
parser.add_argument("--allow-empty", default="", help="cells that may have no layout (regular expression)")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# =============================================================================
# Design and cells
# =============================================================================

technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options

# The technology file names its LEF relative to a folder of its own, so the
# files are given here in full to keep the vias.
libraries = []
for path in args.gds:
    library = db.Layout()
    library.read(path)
    libraries.append(library)
config = options.lefdef_config
config.lef_files = args.lef
config.read_lef_with_def = False
config.macro_layouts = libraries
config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"{args.def_file} holds no cell {args.top}")

# =============================================================================
# Pins
# =============================================================================

# Pin shapes stand on the pin datatype alone. A copy on the drawn datatype
# makes them real metal, so the wires of the level above meet them in full.
DRAWN, PIN = 0, 251
copied = 0
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.datatype != PIN or top.shapes(index).is_empty():
        continue
    drawn = layout.layer(info.layer, DRAWN)
    top.shapes(drawn).insert(top.shapes(index))
    copied += top.shapes(index).size()
print(f"pin shapes copied to drawn metal: {copied}")

# =============================================================================
# Checks
# =============================================================================

allowed = re.compile(args.allow_empty) if args.allow_empty else None
empty = []
for cell in top.each_child_cell():
    child = layout.cell(cell)
    if child.bbox().empty() and not (allowed and allowed.fullmatch(child.name)):
        empty.append(child.name)
if empty:
    sys.exit(f"{len(empty)} cells have no layout: {' '.join(sorted(empty)[:10])}")

# Cells of the libraries that the design does not place are dropped.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

layout.write(args.out)
print(f"wrote {args.out}: {len(list(top.each_child_cell()))} cells under {args.top}")
