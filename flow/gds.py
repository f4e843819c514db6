#!/usr/bin/env python3
# ==============================================================
# gds.py
# Routed DEF merged with the cell layouts
# ==============================================================

import argparse
import os
import sys

import klayout.db as kdb


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file of the kit")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the standard cells")
parser.add_argument("--blocks", nargs="*", default=[], help="masters drawn from their LEF")
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# --------------------------------------------------------------
# Reader set-up
# --------------------------------------------------------------

technology = kdb.Technology()
technology.load(args.tech)
options = technology.load_layout_options
config = options.lefdef_config

# The technology names its LEF relative to the DEF's folder, and a DEF read from elsewhere then loses
# its vias with only a warning, so every LEF is given by its full path.
config.lef_files = [os.path.abspath(path) for path in args.lef]
config.macro_layout_files = [os.path.abspath(path) for path in args.cells]
config.read_lef_with_def = False

# --------------------------------------------------------------
# Merge
# --------------------------------------------------------------

layout = kdb.Layout()
layout.read(args.def_file, options)

top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds: no cell {args.top} in {args.def_file}")

blocks = set(args.blocks)
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and cell.name not in blocks:
        empty.append(cell.name)
if empty:
    sys.exit(f"gds: {len(empty)} cells have no layout, first {sorted(empty)[:5]}")

extra = [cell.name for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
for name in extra:
    layout.cell(name).prune_cell()

layout.write(args.out)

# --------------------------------------------------------------
# Summary
# --------------------------------------------------------------

drawn = sum(1 for index in top.called_cells() if not layout.cell(index).is_empty())
print(f"gds: {args.out}, top {args.top}, {len(top.called_cells())} cells of which {drawn} drawn, "
      f"{top.child_instances()} instances, blocks from LEF: {', '.join(sorted(blocks)) or 'none'}")
