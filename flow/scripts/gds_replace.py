# ==============================================================================
# gds_replace.py : one block of a merged GDS drawn anew
# ==============================================================================

# Usage: klayout -zz -r flow/scripts/gds_replace.py -rd gds=X.gds -rd block=Y.gds -rd name=BLOCK -rd out=Z.gds
#
# The block's cell is emptied and filled again from the block's GDS, and
# cells that no longer hang below the top are dropped. Reading the block's
# GDS adds its shapes to the library cells of the same name as well, so
# gds_dedupe.py must run on the result.

import sys
import klayout.db as db

layout = db.Layout()
layout.read(gds)
if layout.cell(name) is None:
    sys.exit(f"no cell {name} in {gds}")
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"{gds} has {len(tops)} top cells")
top = tops[0].cell_index()

layout.cell(name).clear()
layout.read(block)
if layout.cell(name).child_instances() == 0 and layout.cell(name).is_empty():
    sys.exit(f"{block} draws nothing in {name}")

dropped = 0
for cell in layout.top_cells():
    if cell.cell_index() != top:
        layout.prune_cell(cell.cell_index(), -1)
        dropped += 1

layout.write(out)
print(f"{out}: {name} drawn from {block}, {dropped} unused cells dropped")
