#!/usr/bin/env python3
"""Merge a routed DEF with the GDS of its cells into one GDS file (KLayout)."""

import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
parser.add_argument("--top", required=True, help="name of the design's top cell")
parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) with the layer map")
parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cell and block LEFs")
parser.add_argument("--gds", action="append", default=[], help="GDS of the cells and blocks")
parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
parser.add_argument("--out", required=True, help="GDS file to write")
args = parser.parse_args()

# Reader settings
# The .lyt names its LEF files relative to the DEF's folder, and a via whose
# LEF is not found is dropped with only a warning. The LEFs are therefore
# given here with full paths, and the vias are checked below.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
config = options.lefdef_config
layer_map = config.layer_map.to_string()
config.lef_files = [os.path.abspath(path) for path in args.lef]
config.read_lef_with_def = False
# Cells are placed as empty references by name, which the GDS files fill.
config.macro_resolution_mode = 2
options.lefdef_config = config

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds_merge: the DEF has no cell {args.top}")

# Vias of the routing
# Every via that the DEF's wiring names must have come in as a cell of its
# own (VIA_NAME), before the cells' GDS files bring cuts of their own.
ROUTE_WORDS = {"NEW", "RECT", "MASK", "VIRTUAL", "STYLE", "SHAPE", "TAPER", "TAPERRULE"}
used_vias = set()
in_wiring = False
with open(args.def_file) as text:
    for line in text:
        if re.match(r"\s*(SPECIALNETS|NETS)\b", line):
            in_wiring = True
        elif re.match(r"\s*END\s+(SPECIALNETS|NETS)\b", line):
            in_wiring = False
        elif in_wiring:
            used_vias.update(word for word in re.findall(r"\)\s+([A-Za-z]\w*)", line) if word not in ROUTE_WORDS)
lost = sorted(name for name in used_vias
              if not layout.has_cell(f"VIA_{name}") or layout.cell(f"VIA_{name}").is_empty())
if not used_vias or lost:
    sys.exit(f"gds_merge: vias of the DEF are missing from the layout: {lost[:5] or 'the DEF names none'}")

# A cell that several files hold, such as a kit cell inside a block's GDS,
# keeps the layout of the first file read.
cell_options = db.LoadLayoutOptions()
cell_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for path in args.gds:
    layout.read(path, cell_options)

# Cells without a layout
allowed = re.compile(args.allow_empty) if args.allow_empty else None
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_ghost_cell() or (cell.is_empty() and cell.child_cells() == 0):
        if allowed and allowed.fullmatch(cell.name):
            continue
        empty.append(cell.name)
if empty:
    sys.exit(f"gds_merge: {len(empty)} cells have no layout, first {sorted(empty)[:5]}")

# Only the design and what it calls
for index in list(layout.each_top_cell()):
    if index != top.cell_index():
        layout.delete_cell_rec(index)

# No time stamps, so that the same layout gives the same file
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(args.out, save_options)
print(f"gds_merge: {args.out}, top {args.top}, {len(list(top.called_cells()))} cells, {len(used_vias)} kinds of via")
