import os
import sys

import pya

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from fill_pattern import FILLER

# GDS layer numbers of the kit's metals that can carry fill
METALS = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5", 126: "TopMetal1"}

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
if round(layout.dbu * 1000, 6) != 1:
    print(f"FILL FAIL: {input} has a database unit of {layout.dbu} um, not 1 nm")
    sys.exit(1)

total = 0
with open(output, "w") as listing:
    for number, name in METALS.items():
        index = layout.find_layer(number, FILLER)
        if index is None:
            continue
        count = 0
        for shape in top.begin_shapes_rec(index).each():
            polygon = shape.shape().polygon.transformed(shape.trans())
            if polygon.is_box():
                pieces = [polygon]
            else:
                pieces = polygon.decompose_trapezoids(pya.Polygon.TD_simple)
            for piece in pieces:
                if not piece.is_box():
                    print(f"FILL FAIL: a {name} fill shape at {piece.bbox()} is not rectilinear")
                    sys.exit(1)
                box = piece.bbox()
                listing.write(f"{name} {box.left} {box.bottom} {box.right} {box.top}\n")
                count += 1
        print(f"FILL shapes {name} {count}")
        total += count

if total == 0:
    print(f"FILL FAIL: no metal fill (datatype {FILLER}) in {input}")
    sys.exit(1)
print(f"FILL shapes total {total}")
