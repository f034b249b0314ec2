# =============================================================================
# gds_pins.py : pin shapes of the top cell copied to drawing metal
# =============================================================================

# Run as: klayout -b -r gds_pins.py -rd input=IN.gds -rd output=OUT.gds
# The flow streams the block's pins on the pin datatype alone, where the
# top's wires find no metal to land on. Each pin shape of the top cell is
# copied onto the drawing datatype of its layer.

import pya

PIN_DATATYPE = 16
DRAWING_DATATYPE = 20
METALS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()

copied = 0
for name, number in METALS.items():
    pin_layer = layout.find_layer(number, PIN_DATATYPE)
    if pin_layer is None:
        continue
    drawing_layer = layout.layer(number, DRAWING_DATATYPE)
    shapes = top.shapes(pin_layer)
    for shape in shapes.each():
        top.shapes(drawing_layer).insert(shape)
        copied += 1
    print(f"gds_pins: {name}, {shapes.size()} pin shapes")

if copied == 0:
    raise SystemExit("gds_pins: no pin shape in the top cell")
layout.write(output)
print(f"gds_pins: {copied} pin shapes copied to datatype {DRAWING_DATATYPE}")
