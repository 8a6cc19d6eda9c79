# Hand-off GDS check

# Run as: klayout -zz -rd top_gds=GDS -rd top_name=CELL -rd partitions="NAME=GDS ..."
#   -rd allow_empty=REGEX -rd report=FILE -r handoff_gds.py
import os
import re
import sys
from collections import Counter

import pya


# Count the placements of a cell in the top, through every level
def placements(cell):
    if cell.cell_index() not in known:
        total = 0
        for parent in cell.each_parent_inst():
            total += placements(layout.cell(parent.parent_cell_index())) * parent.child_inst().size()
        known[cell.cell_index()] = total
    return known[cell.cell_index()]


# Shapes and placements of one cell, without the cells below it
def content(cell):
    found = Counter()
    source = cell.layout()
    for index in source.layer_indexes():
        layer = source.get_info(index).to_s()
        for shape in cell.shapes(index).each():
            found[(layer, str(shape))] += 1
    for instance in cell.each_inst():
        found[("instance", instance.cell.name, str(instance.trans), instance.size())] += 1
    return found


# Read the top. The stream-out keeps the kit's unused cells as further top
# cells, so the top is found by its name.
layout = pya.Layout()
layout.read(top_gds)
top = layout.cell(top_name)
if top is None:
    print(f"Handoff: FAIL, {top_gds} has no cell {top_name}")
    sys.exit(1)
print(f"Handoff: read {top_gds}, top cell {top.name}")
known = {top.cell_index(): 1}
failed = False
lines = []

# List the cells without layout
for cell in layout.each_cell():
    if not cell.is_empty():
        continue
    count = placements(cell)
    allowed = re.fullmatch(allow_empty, cell.name) is not None
    lines.append(f"{cell.name} {count} {'black box' if allowed else 'EMPTY'}")
    if allowed:
        print(f"Handoff: {cell.name} is a black box, placed {count} times")
    else:
        print(f"Handoff: FAIL, {cell.name} has no layout, placed {count} times")
    failed |= not allowed

# Compare each partition in the top with its own GDS
for entry in partitions.split():
    name, path = entry.split("=", 1)
    shown = os.path.relpath(path, os.path.dirname(report))
    block = pya.Layout()
    block.read(path)
    inside = layout.cell(name)
    own = block.cell(name)
    if inside is None or own is None:
        print(f"Handoff: FAIL, {top_gds} or {path} has no cell {name}")
        failed = True
        continue
    count = placements(inside)
    unmatched = content(own)
    unmatched.subtract(content(inside))
    unmatched = sorted(key for key, number in unmatched.items() if number)
    if unmatched:
        print(f"Handoff: FAIL, {name} in the top differs from {path} in {len(unmatched)} shapes or placements, "
              f"first {unmatched[0]}")
        lines.append(f"{name} {count} DIFFERS from {shown}")
        failed = True
    else:
        print(f"Handoff: {name}, placed {count} times, equals {path}")
        lines.append(f"{name} {count} same as {shown}")

    # Compare the cells below it. The stream-out merges the kit cells and
    # vias again with each partition's GDS, so the top can hold their shapes
    # more than once. That is noted, and any other difference fails.
    repeated = []
    for index in own.each_child_cell():
        below = block.cell(index)
        copy = layout.cell(below.name)
        if copy is None or set(content(copy)) != set(content(below)):
            print(f"Handoff: FAIL, cell {below.name} below {name} differs in the top")
            failed = True
        elif sum(content(copy).values()) != sum(content(below).values()):
            repeated.append(below.name)
    if repeated:
        print(f"Handoff: note, the top holds the shapes of {len(repeated)} cells below {name} "
              f"more than once, such as {repeated[0]}")
        lines.append(f"{name} cells with repeated shapes in the top: {len(repeated)}")

with open(report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
if failed:
    sys.exit(1)
