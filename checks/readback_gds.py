import argparse
import sys

import klayout.db


parser = argparse.ArgumentParser()
parser.add_argument("views")
parser.add_argument("level")
parser.add_argument("--cells", nargs="*", default=[])
args = parser.parse_args()

findings = []
path = f"{args.views}/{args.level}/{args.level}.gds"
layout = klayout.db.Layout()
try:
    layout.read(path)
except Exception as error:
    print(f"FAIL {args.level}: {args.level}.gds cannot be read: {error}")
    sys.exit(1)

# one top cell, named after the level
tops = [cell.name for cell in layout.top_cells()]
if tops != [args.level]:
    findings.append(f"{args.level}.gds has the top cells {', '.join(tops) or 'none'}, not {args.level} alone")
top = layout.cell(args.level)
if top is not None:
    box = top.dbbox()
    print(f"{args.level}.gds: top cell {args.level}, {box.width():.3f} x {box.height():.3f} um, "
          f"{layout.cells()} cells")
    if box.empty():
        findings.append(f"top cell {args.level} is empty")

# partitions, placed in the top and not empty
for name in args.cells:
    cell = layout.cell(name)
    if cell is None:
        findings.append(f"{args.level}.gds has no cell {name}")
        continue
    placed = sum(1 for _ in cell.each_parent_inst())
    print(f"{args.level}.gds: cell {name}, {placed} placements, "
          f"{cell.dbbox().width():.3f} x {cell.dbbox().height():.3f} um")
    if cell.is_empty() or cell.dbbox().empty():
        findings.append(f"cell {name} in {args.level}.gds is empty")
    if not placed:
        findings.append(f"cell {name} is not placed in {args.level}.gds")

for finding in findings:
    print(f"FAIL {args.level}: {finding}")
if findings:
    sys.exit(1)
print(f"readback_gds {args.level}: clean")
