# Run as: klayout -zz -r stream.py -rd top_gds=GDS -rd top=NAME -rd blocks="BLOCK.gds ..."
#   -rd empty=REGEX -rd out=GDS
import re
import sys

import pya

layout = pya.Layout()
layout.read(top_gds)
top_cells = layout.cells()


def same_layout(cell, other):
    # Leaf cells of one name are taken as one when they hold the same shapes
    # on the same layers, as the kit's cells and the technology's vias do.
    if cell.child_cells() or other.child_cells():
        return False
    if cell.bbox() != other.bbox():
        return False
    for index in cell.layout().layer_indexes():
        other_index = other.layout().find_layer(cell.layout().get_info(index))
        count = cell.shapes(index).size()
        if count and (other_index is None or other.shapes(other_index).size() != count):
            return False
    return True


# HARDENED BLOCKS
# Each block's GDS fills the empty cell of its name. Its kit cells and vias
# are shared with the top where they match, and any other cell that shares
# a name with one of the top's is renamed after the block, so that neither
# layout changes the other's.
for path in blocks.split():
    block = pya.Layout()
    block.read(path)
    if block.dbu != layout.dbu:
        print("stream: %s has a database unit of %g, the top %g" % (path, block.dbu, layout.dbu))
        sys.exit(1)
    block_top = block.top_cell()
    target = layout.cell(block_top.name)
    if target is None or not target.is_empty():
        print("stream: the top has no empty cell %s for %s" % (block_top.name, path))
        sys.exit(1)

    mapping = {block_top.cell_index(): target.cell_index()}
    copied = [block_top]
    for index in block_top.called_cells():
        cell = block.cell(index)
        existing = layout.cell(cell.name)
        if existing is not None and same_layout(cell, existing):
            mapping[index] = existing.cell_index()
            continue
        name = cell.name if existing is None else "%s_%s" % (block_top.name, cell.name)
        mapping[index] = layout.add_cell(name)
        copied.append(cell)

    for cell in copied:
        new = layout.cell(mapping[cell.cell_index()])
        for index in block.layer_indexes():
            new.shapes(layout.layer(block.get_info(index))).insert(cell.shapes(index))
        for instance in cell.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = mapping[instance.cell_index]
            new.insert(array)

# CHECKS
allowed = re.compile(empty) if empty else None
missing = []
for cell in layout.each_cell():
    if cell.is_empty() and not (allowed and allowed.match(cell.name)):
        missing.append(cell.name)
orphans = [cell.name for cell in layout.each_cell() if cell.name != top and cell.parent_cells() == 0]
if missing or orphans:
    print("stream: cells without layout: %s; orphan cells: %s" % (missing, orphans))
    sys.exit(1)

layout.write(out)
print("stream: %s with %d cells, %d of them added from %d blocks" % (out, layout.cells(),
      layout.cells() - top_cells, len(blocks.split())))
