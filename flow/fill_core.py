import os
import sys
import time

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from fill_pattern import KEEPOUT, fill_front_end, outline_keepout

DIE_AREA = pya.LayerInfo(189, 4)

start = time.time()
layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu

# DIE
# The chip's fill stops KEEPOUT short of the core's outline and the core's
# own fill stops KEEPOUT inside it, so the two never meet.
die = pya.Region()
die_index = layout.find_layer(DIE_AREA)
if die_index is not None:
    die.insert(top.shapes(die_index))
if die.is_empty():
    die.insert(top.bbox())

# FILL
# Standard cells, fill cells and SRAMs all keep their own front end, so fill
# goes only where no instance lies: the core's margin and the macro halos.
free = die.sized(-round(KEEPOUT / dbu)) - outline_keepout(top)
coarse, medium = fill_front_end(top, free)
print(f"fill_core: {coarse} coarse and {medium} medium Activ and GatPoly units in {top.name}, "
      f"{time.time() - start:.0f} s")

layout.write(output)
