# =============================================================================
# layer_cell_edit.py : a library cell edited on met1 only
# =============================================================================

# Run as: python3 layer_cell_edit.py BASE.gds TOP OUT.gds
# The base layers stay as they are, but a revision may not edit a library
# cell, so the layer check must refuse it.

import sys

import klayout.db as db

base, top_name, output = sys.argv[1:4]
layout = db.Layout()
layout.read(base)

cell = layout.cell("sky130_fd_sc_hd__inv_2")
if cell is None:
    sys.exit("cell case: no cell sky130_fd_sc_hd__inv_2")
cell.shapes(layout.layer(68, 20)).insert(db.DBox(0.2, 1.0, 0.4, 1.2).to_itype(layout.dbu))
print(f"cell case: met1 box added inside {cell.name}")

layout.write(output)
