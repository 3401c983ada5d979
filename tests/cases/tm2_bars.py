import sys

import klayout.db as kdb

# Two TopMetal2 bars, each 10 x 100 um, 3 um apart (TM2.bR asks for 5 um),
# and a third bar 6 um above them, which keeps the rule.
layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_bars")
layer = layout.layer(134, 0)

for bottom in (0.0, 13.0, 29.0):
    top.shapes(layer).insert(kdb.DBox(0.0, bottom, 100.0, bottom + 10.0))

layout.write(sys.argv[1])
