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

for gds_file in gds_files:
    layout.read(gds_file)
    print(f"GDS: merged {gds_file}")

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
