#!/usr/bin/env python3
# ============================================================================
# gds.py: merge the routed DEF with the kit's cell layouts
# ============================================================================

import argparse
import sys

import klayout.db as db

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--top", default="tgs")
args = parser.parse_args()

# ----------------------------------------------------------------------------
# Routed design
# ----------------------------------------------------------------------------

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = args.map
lefdef.lef_files = args.lef
lefdef.read_lef_with_def = False
lefdef.produce_pins = True
lefdef.produce_lef_pins = True
lefdef.produce_labels = True

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds: no cell {args.top} in {args.def_file}")

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------

# The cells read from LEF hold only their pins and obstructions. They are
# emptied, and the kit's layouts are read into them by name.
abstracts = set()
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        abstracts.add(cell.name)
        cell.clear()

for path in args.gds:
    layout.read(path)

# Fill and tie-off cells of the kit may be empty; every other cell must have
# taken a layout.
empty = sorted(name for name in abstracts
               if layout.cell(name).is_empty() and not name.startswith("sg13g2_fill"))
if empty:
    sys.exit("gds: no layout for " + ", ".join(empty))

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

# Reading the kit's files may add top cells that the design never uses.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

layout.write(args.out)
used = len([cell for cell in layout.each_cell()])
print(f"gds: {args.out} with {used} cells, top {args.top}")
