# ============================================================================
# gds_pin_list.py : pin labels and shapes of a GDS top cell
# ============================================================================

import pya

# Label, pin and drawn datatypes of met1 to met5
METALS = {68: "met1", 69: "met2", 70: "met3", 71: "met4", 72: "met5"}
LABEL = 5
PIN = 16
DRAWN = 20

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
rows = []
for number, name in METALS.items():
    labels = layout.find_layer(number, LABEL)
    if labels is None:
        continue
    pins = layout.find_layer(number, PIN)
    drawn = layout.find_layer(number, DRAWN)
    for text in top.shapes(labels).each():
        if not text.is_text():
            continue
        point = pya.Point(text.text_pos.x, text.text_pos.y)
        box = None
        if pins is not None:
            for shape in top.shapes(pins).each_touching(pya.Box(point, point)):
                box = shape.bbox()
                break
        copied = 0
        if box is not None and drawn is not None:
            copied = sum(1 for shape in top.shapes(drawn).each_touching(box) if shape.bbox() == box)
        corners = "none" if box is None else " ".join(f"{value * layout.dbu:.3f}" for value in (box.left, box.bottom, box.right, box.top))
        rows.append(f"{text.text_string} {name} {corners} {'drawn' if copied else 'undrawn'}")

# One line a label: name, layer, pin box in um, drawn copy
with open(output, "w") as channel:
    channel.write(f"top {top.name}\n")
    for row in sorted(rows):
        channel.write(row + "\n")
print(f"gds pin list: {len(rows)} labels")
