import sys

import klayout.db as kdb

# Two transistor gates of 0.2 um2, each with a 200 x 0.4 um Metal2 wire on
# its poly (ratio 400 against 200). The second gate also has a 1 um2 diode,
# which joins the wire only through Metal3, so the kit's deck passes it and
# the strict copy does not.
layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_gates")
layers = {name: layout.layer(number, 0) for name, number in
          (("activ", 1), ("gatpoly", 5), ("cont", 6), ("metal1", 8), ("metal2", 10),
           ("via1", 19), ("via2", 29), ("metal3", 30))}


def box(name, x0, y0, x1, y1):
    top.shapes(layers[name]).insert(kdb.DBox(x0, y0, x1, y1))


for y in (0.0, 20.0):
    # Gate and its contacted poly
    box("activ", 0.0, y, 2.0, y + 1.0)
    box("gatpoly", 0.9, y - 0.5, 1.1, y + 2.2)
    box("gatpoly", 0.7, y + 1.6, 1.3, y + 2.2)
    box("cont", 0.92, y + 1.82, 1.08, y + 1.98)
    box("metal1", 0.7, y + 1.6, 1.3, y + 2.2)
    box("via1", 0.905, y + 1.805, 1.095, y + 1.995)
    box("metal2", 0.7, y + 1.7, 200.7, y + 2.1)

# Diode beside the second wire's far end
y = 20.0
box("activ", 199.0, y + 4.0, 200.0, y + 5.0)
box("cont", 199.42, y + 4.42, 199.58, y + 4.58)
box("metal1", 199.2, y + 4.2, 199.8, y + 4.8)
box("via1", 199.405, y + 4.405, 199.595, y + 4.595)
box("metal2", 199.2, y + 4.2, 199.8, y + 4.8)
box("via2", 199.405, y + 4.405, 199.595, y + 4.595)
box("metal3", 199.2, y + 1.7, 199.8, y + 4.8)
box("via2", 199.405, y + 1.805, 199.595, y + 1.995)

layout.write(sys.argv[1])
