# Run as: klayout -zz -r stream.py -rd tech=LYT -rd def_file=DEF -rd top=NAME
#   -rd lefs="TECH.lef CELLS.lef ..." -rd cells="CELLS.gds ..." -rd empty=REGEX -rd out=GDS
import re
import sys

import pya

# LAYOUT FROM THE DEF
# The LEF files are given with absolute paths, because the technology file
# counts its own from the DEF's folder and would lose the vias elsewhere.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)

# The DEF reader fills each cell with its LEF view. Those are emptied, so that
# the kit's own layouts take their place; the vias of the DEF stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

for path in cells.split():
    layout.read(path)

# PIN SHAPES
# The reader puts the block's pins on datatype 251 alone. They are copied to
# the drawn layer, so that a wire of the top that ends on a pin meets metal.
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == 251:
        drawn = layout.layer(info.layer, 0)
        top_cell.shapes(drawn).insert(top_cell.shapes(index))

# TOP CELL AND ITS TREE ALONE
stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(top).copy_tree(top_cell)

allowed = re.compile(empty) if empty else None
missing = []
for cell in stream.each_cell():
    if cell.is_empty() and not (allowed and allowed.match(cell.name)):
        missing.append(cell.name)
orphans = [cell.name for cell in stream.each_cell() if cell.name != top and cell.parent_cells() == 0]
if missing or orphans:
    print("stream: cells without layout: %s; orphan cells: %s" % (missing, orphans))
    sys.exit(1)

stream.write(out)
print("stream: %s with %d cells" % (out, stream.cells()))
