import argparse

import klayout.db as db

# The flow streams a block's pins on the pin datatype alone, and a top that routes onto such a pin can
# stop its wire at the pin's edge. Each pin shape is drawn in metal too.
PIN_DATATYPE = 16
DRAWN_DATATYPE = 20

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.source)
top = layout.top_cell()

copied = 0
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.datatype != PIN_DATATYPE:
        continue
    drawn = layout.layer(info.layer, DRAWN_DATATYPE)
    for shape in top.shapes(index).each():
        top.shapes(drawn).insert(shape)
        copied += 1

layout.write(arguments.target)
print(f"{copied} pin shapes copied to datatype {DRAWN_DATATYPE} in {arguments.target}")
