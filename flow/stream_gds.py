# klayout -zz -rd def_file=DEF -rd gds=OUT -rd tech=LYT -rd lefs="LEF ..." -rd cells="GDS ..."
#   -rd allow_empty=REGEXP -r stream_gds.py
import re
import sys

import pya

names = ["def_file", "gds", "tech", "lefs", "cells", "allow_empty"]
missing = [name for name in names if name not in globals()]
if missing:
    sys.exit("stream_gds: missing -rd " + ", ".join(missing))

# the LEF paths are given whole, because the .lyt counts its own from the DEF's folder
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# cells take their layout from the library GDS; vias and fill that the DEF made stay
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cells.split():
    layout.read(path)

streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(top.name).copy_tree(top)

empty = [cell.name for cell in streamed.each_cell()
         if cell.is_empty() and cell.name != top.name and not re.fullmatch(allow_empty, cell.name)]
if empty:
    sys.exit("stream_gds: no layout for " + " ".join(sorted(empty)))
streamed.write(gds)
print("stream_gds: wrote %s, %d cells" % (gds, streamed.cells()))
