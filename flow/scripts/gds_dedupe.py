# ==============================================================================
# gds_dedupe.py : shared library cells of a merged GDS drawn once
# ==============================================================================

# Usage: klayout -zz -r flow/scripts/gds_dedupe.py -rd gds=X.gds -rd block=Y.gds -rd name=BLOCK
#
# The flow's GDS merge adds the shapes of every read cell to the cell of the
# same name. The partition's GDS carries the standard cells and vias that it
# uses, so in the top's GDS those cells held their shapes twice, and
# sign-off found the partition not drawn as in its library. Every cell that
# the block's GDS defines, other than the block, is drawn again from the
# block's GDS alone. The file is rewritten in place.

import sys
import klayout.db as db

layout = db.Layout()
layout.read(gds)
source = db.Layout()
source.read(block)
if layout.cell(name) is None or source.cell(name) is None:
    sys.exit(f"no cell {name} in {gds} or {block}")
if layout.dbu != source.dbu:
    sys.exit(f"database units differ: {layout.dbu} and {source.dbu}")

redrawn = 0
for cell in source.each_cell():
    if cell.name == name:
        continue
    target = layout.cell(cell.name)
    if target is None:
        continue
    target.clear_shapes()
    for layer in source.layer_indexes():
        if cell.shapes(layer).is_empty():
            continue
        info = source.get_info(layer)
        target.shapes(layout.layer(info.layer, info.datatype)).insert(cell.shapes(layer))
    redrawn += 1
if redrawn == 0:
    sys.exit(f"no cell of {block} found in {gds}")

layout.write(gds)
print(f"{gds}: {redrawn} cells drawn again from {block}")
