#!/usr/bin/env python3
"""Views check: the GDS of each level read back and compared with its abstract (KLayout)."""

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--views", required=True, help="folder of the hand-off views")
parser.add_argument("--report", required=True, help="report of this session")
args = parser.parse_args()

# Cells that each level's top cell must hold, with their counts
CONTENTS = {
    "ttr_tile": {},
    "ttr_top": {"ttr_tile": 8, "fakeram7_64x256": 4},
}

lines = []
results = []


def verdict(passed, item, detail):
    results.append(passed)
    lines.append(f"{'PASS' if passed else 'FAIL'} {item}: {detail}")
    print(lines[-1])


def lef_size(path):
    """SIZE of the macro in an abstract, in microns."""
    with open(path) as handle:
        match = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", handle.read(), re.M)
    return (float(match.group(1)), float(match.group(2))) if match else None


for level, contents in CONTENTS.items():
    item = f"GDS {level}"
    path = f"{args.views}/{level}.gds"
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        verdict(False, item, f"read failed: {error}")
        continue
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        verdict(False, item, f"top cells {', '.join(tops) or 'none'}, not {level}")
        continue
    top = layout.cell(level)

    # Outline against the abstract
    # The abstract's SIZE is the die, and every shape of the layout must lie
    # within it.
    box = top.dbbox()
    size = lef_size(f"{args.views}/{level}.lef")
    problems = []
    if size is None:
        problems.append("no SIZE in the abstract")
    elif box.left < -0.001 or box.bottom < -0.001 or box.right > size[0] + 0.001 or box.top > size[1] + 0.001:
        problems.append(f"shapes reach {box.right:.3f} by {box.top:.3f} um outside the {size[0]} by {size[1]} um die")

    counts = {}
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        counts[name] = counts.get(name, 0) + instance.size()
    for name, expected in contents.items():
        if counts.get(name, 0) != expected:
            problems.append(f"{counts.get(name, 0)} instances of {name}, not {expected}")
    tile = layout.cell("ttr_tile") if level == "ttr_top" else None
    if tile is not None and tile.bbox().empty():
        problems.append("the tile cell is empty")

    held = "".join(f", {counts.get(name, 0)} {name}" for name in contents)
    detail = f"{layout.cells()} cells, {box.width():.3f} by {box.height():.3f} um{held}"
    verdict(not problems, item, "; ".join(problems) if problems else detail)

failed = not results or not all(results)
lines.append(f"END {'FAIL' if failed else 'PASS'}")
with open(args.report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
sys.exit(1 if failed else 0)
