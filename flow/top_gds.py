"""Stream the routed top to GDS with the layouts of its cells and slices.

Run by KLayout in batch mode with -rd def_file=, lyt=, lefs= (space separated),
gds= (space separated), allow_empty= (a regular expression) and out_file=.
"""
import os
import re
import sys

import pya

names = globals()
def_file = names["def_file"]
lefs = names["lefs"].split()
layouts = names["gds"].split()
allow_empty = re.compile(names.get("allow_empty") or "^$")

tech = pya.Technology()
tech.load(names["lyt"])
options = tech.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# the cells read from LEF give way to their own layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in layouts:
    layout.read(path)

missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.startswith("VIA") and not allow_empty.search(cell.name):
        missing.append(cell.name)
# KLayout's batch mode returns 0 from sys.exit, so the process is ended by hand
if missing:
    print(f"no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}", file=sys.stderr)
    sys.stderr.flush()
    os._exit(1)

out = pya.Layout()
out.dbu = layout.dbu
out_top = out.create_cell(top.name)
out_top.copy_tree(top)
out.write(names["out_file"])
print(f"wrote {names['out_file']}: {len(list(out_top.each_inst()))} instances in {out_top.name}")
