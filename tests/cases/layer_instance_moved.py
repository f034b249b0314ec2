# =============================================================================
# layer_instance_moved.py : one cell moved, which the layer check refuses
# =============================================================================

# Run as: python3 layer_instance_moved.py BASE.gds TOP OUT.gds
# The first logic cell of the top moves by one placement site.

import sys

import klayout.db as db

base, top_name, output = sys.argv[1:4]
layout = db.Layout()
layout.read(base)
top = layout.cell(top_name)

physical = ("fill", "decap", "tap", "diode")
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("sky130_fd_sc_hd__") and not any(kind in name for kind in physical):
        break
else:
    sys.exit("instance case: no logic cell in the top")
print(f"instance case: {instance.cell.name} at {instance.dtrans} moved by 0.46 um")
instance.transform(db.Trans(db.Vector(int(round(0.46 / layout.dbu)), 0)))

layout.write(output)
