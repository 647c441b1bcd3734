# Hand-off GDS, checked for the named cell and for doubled leaf cells, then copied
import argparse
from collections import Counter
import shutil
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--cell", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--copy-to", required=True)
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.gds)
cell = layout.cell(arguments.cell)
if cell is None:
    sys.exit(f"gds_check: FAIL: {arguments.gds} has no cell {arguments.cell}")

# Shapes are counted through the hierarchy, since a merged block may hold only instances.
shapes = 0
for layer in layout.layer_indexes():
    iterator = cell.begin_shapes_rec(layer)
    while not iterator.at_end():
        shapes += 1
        iterator.next()
box = cell.dbbox()
if shapes == 0 or box.empty():
    sys.exit(f"gds_check: FAIL: cell {arguments.cell} in {arguments.gds} is empty")

placements = sum(parent.inst().size() for parent in cell.each_parent_inst())

# A merge that takes one library cell from two files stacks every one of its shapes twice. Some of
# the kit's cells repeat a pin label, so a cell counts only when every shape in it is doubled.
doubled = []
for each in layout.each_cell():
    if each.child_cells() or each.is_empty():
        continue
    counts = Counter(
        (layer, str(shape)) for layer in layout.layer_indexes() for shape in each.shapes(layer).each()
    )
    if min(counts.values()) >= 2:
        doubled.append(each.name)

top_cells = [top.name for top in layout.top_cells()]
empty_cells = sorted(each.name for each in layout.each_cell() if each.is_empty())
lines = [
    f"gds {arguments.gds}",
    f"top cells: {' '.join(top_cells)}",
    f"cell {arguments.cell}: {shapes} shapes through its hierarchy, "
    f"{cell.child_instances()} instances, {box.width():.3f} x {box.height():.3f} um",
    f"placements of {arguments.cell}: {placements}",
    f"empty cells: {' '.join(empty_cells) if empty_cells else 'none'}",
    f"leaf cells with every shape twice: {len(doubled)} {' '.join(sorted(doubled))}".rstrip(),
]
with open(arguments.report, "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))
if doubled:
    sys.exit(f"gds_check: FAIL: {len(doubled)} leaf cells in {arguments.gds} hold every shape twice, "
             f"such as {' '.join(sorted(doubled)[:4])}")

shutil.copyfile(arguments.gds, arguments.copy_to)
