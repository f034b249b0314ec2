# =============================================================================
# layer_li1_added.py : one li1 shape that the layer check refuses
# =============================================================================

# Run as: python3 layer_li1_added.py BASE.gds TOP OUT.gds

import sys

import klayout.db as db

base, top_name, output = sys.argv[1:4]
layout = db.Layout()
layout.read(base)
top = layout.cell(top_name)

pad = db.DBox(100.0, 100.0, 100.34, 100.34).to_itype(layout.dbu)
top.shapes(layout.layer(67, 20)).insert(pad)
print(f"li1 case: li1 box {pad.to_dtype(layout.dbu)} added to {top_name}")

layout.write(output)
