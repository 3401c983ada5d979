import os
import sys
import time

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from fill_pattern import KEEPOUT, fill_front_end, outline_keepout

EDGE_SEAL = pya.LayerInfo(39, 0)
SEAL_BOUNDARY = pya.LayerInfo(39, 4)  # the whole die, not the ring
SEAL_SPACE = 4.9
NO_METAL_FILLER = pya.LayerInfo(160, 0)

start = time.time()
layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu

# SEAL RING
# Fill goes only inside the ring, as the kit's own filler does, and keeps
# the 4.9 um that Seal.b asks of drawn Activ. The ring's layers leave slots
# between them, so only the largest space that they enclose is the die.
seal_index = layout.find_layer(EDGE_SEAL)
seal_cells = set()
ring = pya.Region()
for inst in top.each_inst():
    if seal_index is not None and not inst.cell.bbox(seal_index).empty():
        seal_cells.add(inst.cell_index)
        for index in layout.layer_indexes():
            if not layout.get_info(index).is_equivalent(SEAL_BOUNDARY):
                ring.insert(inst.cell.begin_shapes_rec(index), inst.cplx_trans)
if ring.is_empty():
    sys.exit(f"{input}: no seal ring in {top.name}")
ring.merge()
pieces = sorted((ring.holes() - ring).each_merged(), key=lambda piece: piece.area())
inside_ring = pya.Region(pieces[-1]).sized(-round(SEAL_SPACE / dbu))

# KEEP-OUTS
# A block's layout can still be empty (the core before its own flow has
# run), so its outline is taken from its abstract as well. An empty block
# also gets NoMetFiller over it, because the kit's metal fill would
# otherwise cover the block and collide with the metal that sign-off draws
# from its abstract.
blocked = outline_keepout(top, skip=seal_cells)
no_metal_fill = top.shapes(layout.layer(NO_METAL_FILLER))
block_lefs = blocks.split() if "blocks" in globals() else []
for lef in block_lefs:
    name = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            name = words[1]
        elif words[:1] == ["ORIGIN"] and (float(words[1]), float(words[2])) != (0.0, 0.0):
            sys.exit(f"{lef}: {name} has its origin off its lower left corner")
        elif words[:1] == ["SIZE"] and name and layout.has_cell(name):
            outline = pya.DBox(0, 0, float(words[1]), float(words[3])).to_itype(dbu)
            for inst in top.each_inst():
                if inst.cell.name == name:
                    widened = pya.Region(outline).transformed(inst.cplx_trans).sized(round(KEEPOUT / dbu))
                    blocked.insert(widened)
                    if inst.cell.is_empty() or inst.cell.bbox().empty():
                        no_metal_fill.insert(widened)

# FILL
coarse, medium = fill_front_end(top, inside_ring - blocked)
print(f"fill_chip: {coarse} coarse and {medium} medium Activ and GatPoly units in {top.name}, "
      f"{time.time() - start:.0f} s")

layout.write(output)
