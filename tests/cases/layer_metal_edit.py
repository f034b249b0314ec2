# =============================================================================
# layer_metal_edit.py : met1 and met2 edits that the layer check passes
# =============================================================================

# Run as: python3 layer_metal_edit.py BASE.gds TOP OUT.gds
# A new met1 strap with a met1-met2 via on it, and one met2 shape of the
# top moved by a track, as a metal revision may do.

import sys

import klayout.db as db

base, top_name, output = sys.argv[1:4]
layout = db.Layout()
layout.read(base)
top = layout.cell(top_name)
met1 = layout.layer(68, 20)
met2 = layout.layer(69, 20)

strap = db.DBox(100.0, 100.0, 104.0, 100.14).to_itype(layout.dbu)
top.shapes(met1).insert(strap)
via = layout.cell("VIA_M1M2_PR")
if via is None:
    sys.exit("metal case: no cell VIA_M1M2_PR")
top.insert(db.CellInstArray(via.cell_index(), db.Trans(strap.center().to_v())))

shape = next(iter(top.shapes(met2).each()))
print(f"metal case: met1 strap {strap.to_dtype(layout.dbu)} with a via, met2 shape {shape} moved")
shape.transform(db.Trans(db.Vector(int(round(0.46 / layout.dbu)), 0)))

layout.write(output)
