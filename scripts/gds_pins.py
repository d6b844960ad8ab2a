# ============================================================================
# gds_pins.py : copy GDS pin shapes onto drawn metal
# ============================================================================

import pya

# Pin datatype 16 and drawn datatype 20 of li1 and met1 to met5
PIN = 16
DRAWN = 20
METALS = [67, 68, 69, 70, 71, 72]

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
copied = 0
for metal in METALS:
    pins = layout.find_layer(metal, PIN)
    if pins is None:
        continue
    drawn = layout.layer(metal, DRAWN)
    for shape in top.shapes(pins).each():
        if shape.is_box() or shape.is_polygon():
            top.shapes(drawn).insert(shape)
            copied += 1
layout.write(output)
print(f"gds pins: {copied} shapes copied to datatype {DRAWN}")
