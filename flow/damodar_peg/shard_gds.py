# Copy of the shard's GDS for the top's merge, without the cells that the merge takes elsewhere
import sys

import pya


# klayout -r drops the message of sys.exit("...") and returns 0, so the message is printed and the
# status given as a number.
def fail(message):
    print(f"shard_gds: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def content(layout, cell):
    shapes = []
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        info = (info.layer, info.datatype)
        for shape in cell.shapes(layer).each():
            if shape.is_text():
                shapes.append((info, str(shape.text)))
            elif shape.is_box() or shape.is_polygon() or shape.is_path() or shape.is_simple_polygon():
                shapes.append((info, str(shape.polygon)))
            else:
                shapes.append((info, str(shape)))
    instances = [
        (inst.cell.name, str(inst.dcplx_trans), inst.na, inst.nb, str(inst.da), str(inst.db))
        for inst in cell.each_inst()
    ]
    return sorted(shapes), sorted(instances)


# top as the merge builds it, from the variables that klayout's -rd options give
tech = pya.Technology()
tech.load(tech_file)
top = pya.Layout()
top.read(in_def, tech.load_layout_options)
top_index = top.cell(design_name).cell_index()
for cell in top.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_") and not cell.name.endswith("_DEF_FILL"):
        cell.clear()
for name in in_files.split():
    top.read(name)

shard = pya.Layout()
shard.read(shard_file)
if shard.dbu != top.dbu:
    fail(f"{shard_file} has a database unit of {shard.dbu} um, the top {top.dbu} um")
if len(shard.top_cells()) != 1:
    fail(f"{shard_file} has top cells {' '.join(c.name for c in shard.top_cells())}")
shard_top = shard.top_cell()

# Cells that the kit's GDS or the top's DEF vias already define are emptied in the copy, so that
# the merge, which adds same-named cells together, keeps their shapes once. Each must be identical
# to the cell that takes its place, or the shard's own layout would change.
shared = []
different = []
for cell in shard.each_cell():
    if cell.cell_index() == shard_top.cell_index():
        continue
    other = top.cell(cell.name)
    if other is None or other.is_empty():
        continue
    if content(shard, cell) == content(top, other):
        shared.append(cell)
    else:
        different.append(cell.name)
if different:
    fail(f"{len(different)} cells of {shard_file} differ from the ones that the merge takes from the kit "
         f"or the top's DEF: {' '.join(sorted(different))}")

for cell in shared:
    cell.clear()
shard.write(out_file)
vias = sorted(cell.name for cell in shared if cell.name.startswith("VIA_"))
print(f"shard_gds: {len(shared)} of the {shard.cells()} cells of {shard_file} are identical to the merge's own "
      f"and emptied in {out_file}, {len(vias)} of them vias: {' '.join(vias)}")
