# The partitions in a top's GDS must be the partitions handed off with it:
# each cell's own shapes and placements, compared with the top cell of the
# partition's GDS, and the number of times that the top places it.
# Run by klayout -zz -rd gds=TOP.gds -rd design=TOP -rd partitions="NAME:GDS:COUNT ..." -r
import hashlib
import sys

import pya


def digest(cell):
    layout = cell.layout()
    lines = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            lines.append(f"{info.layer}/{info.datatype} {shape}")
    for instance in cell.each_inst():
        lines.append(f"{instance.cell.name} {instance.cplx_trans} {instance.size()}")
    lines.sort()
    return hashlib.sha256("\n".join(lines).encode()).hexdigest(), len(lines)


top_layout = pya.Layout()
top_layout.read(gds)
top = top_layout.cell(design)
failed = 0
if top is None:
    print(f"FAIL gds {design}: {gds} has no cell {design}")
    sys.exit(1)

for entry in partitions.split():
    name, path, count = entry.split(":")
    cell = top_layout.cell(name)
    if cell is None:
        print(f"FAIL gds {design}: {gds} has no cell {name}")
        failed += 1
        continue
    placed = sum(instance.size() for instance in top.each_inst() if instance.cell.name == name)
    own_layout = pya.Layout()
    own_layout.read(path)
    own = own_layout.cell(name)
    if own is None:
        print(f"FAIL gds {design}: {path} has no cell {name}")
        failed += 1
        continue
    merged, merged_count = digest(cell)
    expected, expected_count = digest(own)
    if placed != int(count):
        print(f"FAIL gds {design}: {name} placed {placed} times, {count} expected")
        failed += 1
    if merged_count == 0 or merged != expected:
        print(f"FAIL gds {design}: {name} in {gds} ({merged_count} shapes and placements) "
              f"is not the cell of {path} ({expected_count})")
        failed += 1
    else:
        print(f"PASS gds {design}: {name} placed {placed} times, {merged_count} shapes and placements as in {path}")

sys.exit(1 if failed else 0)
