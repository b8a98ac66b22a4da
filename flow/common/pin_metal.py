# Pin shapes drawn on their metal too

# The stream carries the design's pins on datatype 251 alone. Wires that reach a pin from
# outside the cell, and the trace of the metal, see datatype 0, so every pin shape is
# copied there.
import klayout.db as db

layout = db.Layout()
layout.read(input)
top = layout.top_cell()

copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 251:
        continue
    metal = layout.layer(info.layer, 0)
    shapes = top.shapes(index)
    for shape in shapes.each():
        if shape.is_text():
            continue
        top.shapes(metal).insert(shape)
        copied += 1

layout.write(output)
print(f"pin shapes copied to their metal: {copied}")
