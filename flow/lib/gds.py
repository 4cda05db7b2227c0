# Run as: klayout -zz -r flow/lib/gds.py -rd tech=LYT -rd lefs="..." -rd cells="..." -rd def=DEF -rd top=NAME -rd out=GDS
# [-rd empty=REGEX]
import os
import re
import sys

import pya

# DEF WITH THE CELLS' ABSTRACTS
# LEF files are given with full paths, since the reader counts others from the DEF's folder.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(globals()["def"], options)
top_cell = layout.cell(top)

# CELL LAYOUTS
# Each abstract is emptied and filled from the cell libraries and block layouts; via cells stay as the DEF made them.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for stream in cells.split():
    layout.read(stream)

allowed = re.compile(globals().get("empty") or "^$")
missing = []
for index in top_cell.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.startswith("VIA_") and not allowed.match(cell.name):
        missing.append(cell.name)
if missing:
    print("gds: no layout for " + " ".join(sorted(missing)))
    sys.exit(1)

# TOP CELL ALONE
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(top_cell)
result.write(out)
print(f"gds: {out}, {len(list(result.each_cell()))} cells")
