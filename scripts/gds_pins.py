# Block pins of the streamed GDS drawn as metal
# Run in KLayout: klayout -b -rd input=GDS -rd output=GDS -r gds_pins.py
# The DEF streamer puts the top cell's pin shapes on the pin datatype (251) alone, so that a
# wire ending on a pin stops short of metal there. Each pin shape is copied to its metal layer.

import sys

import pya

PIN_DATATYPE = 251
METAL_DATATYPE = 0

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()

copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != PIN_DATATYPE:
        continue
    metal = layout.layer(info.layer, METAL_DATATYPE)
    for shape in top.shapes(index).each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            top.shapes(metal).insert(shape)
            copied += 1

if copied == 0:
    print("no pin shapes found in the top cell of " + input)
    sys.exit(1)

layout.write(output)
print("%d pin shapes of %s copied to their metal layers in %s" % (copied, top.name, output))
