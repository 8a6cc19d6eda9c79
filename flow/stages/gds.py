# GDS stream-out

# Run as: klayout -zz -rd def_file=DEF -rd stream_list=LIST -rd layer_tech=LYT
#   -rd allow_empty=REGEX -rd out_file=GDS -r gds.py
import re
import sys

import pya

# LEF and GDS files, one a line, as the finish stage listed them
lef_files = []
gds_files = []
with open(stream_list) as handle:
    for line in handle:
        kind, path = line.split()
        (lef_files if kind == "lef" else gds_files).append(path)

# Read the routed DEF with the kit's layer map and the LEF it was made with.
# Cells stay empty here and take their layout from the GDS below.
technology = pya.Technology()
technology.load(layer_tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.macro_resolution_mode = 2
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"GDS: read {def_file}, top cell {top.name}")

block_cells = set()
for gds_file in gds_files:
    layout.read(gds_file)
    print(f"GDS: merged {gds_file}")
    if "/platforms/" not in gds_file:
        block = pya.Layout()
        block.read(gds_file)
        block_cells |= {cell.name for cell in block.top_cells()}

# Put each hardened block where the DEF places it. Its cell was empty while
# the DEF was read, so a mirrored copy (u_bank0, FS) came out one block height
# below its place.
with open(def_file) as handle:
    text = handle.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
block_insts = [inst for inst in top.each_inst() if inst.cell.name in block_cells]
moves = []
for name in block_cells:
    for match in re.finditer(rf"- (\S+) {re.escape(name)} \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text):
        x = int(match.group(2)) / units
        y = int(match.group(3)) / units
        for inst in block_insts:
            box = inst.dbbox()
            if inst.cell.name != name or abs(box.left - x) > 1e-3 or abs(box.bottom - y) < 1e-3:
                continue
            if abs(box.top - y) > 1e-3:
                continue
            moves.append((inst, y - box.bottom, match.group(1), name, x, y))

# Move them once every instance has been read, because moving an instance
# while the cell's instances are walked left the walk without an end
for inst, shift, inst_name, name, x, y in moves:
    inst.transform(pya.DTrans(0, shift))
    print(f"GDS: moved {inst_name} ({name}) to {x:.3f} {y:.3f}")

# Every cell but the fake SRAMs must have a layout
empty = [
    cell.name
    for cell in layout.each_cell()
    if cell.is_empty() and not re.fullmatch(allow_empty, cell.name)
]
if empty:
    print(f"GDS: cells without a layout: {' '.join(sorted(empty))}")
    sys.exit(1)

layout.write(out_file)
print(f"GDS: wrote {out_file}")
