# =============================================================================
# spare_access_covered.py : a met1 box laid over the first free spare output
# =============================================================================

# Deliberate bad input for the spare access check: spare_access_covered.py
# GDS PINS TOP OUT writes a copy of the GDS with met1 over that output.

import sys
import klayout.db as db

gds, pins_file, top_name, out = sys.argv[1:]
layout = db.Layout()
layout.read(gds)
with open(pins_file) as handle:
    name, x1, y1, x2, y2 = handle.readline().split()
top = layout.cell(top_name)
top.shapes(layout.layer(68, 20)).insert(db.DBox(float(x1), float(y1), float(x2), float(y2)))
layout.write(out)
print(f"spare_access_covered: met1 over {name}")
