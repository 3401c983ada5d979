import sys

import klayout.db as kdb

TOPMETAL2 = (134, 0)
WIDE_UM = 5.0      # a line counts as wide above this width
SPACE_UM = 5.0     # TM2.bR
RUN_UM = 50.0      # parallel run above which TM2.bR applies


def fail(message):
    print(f"tm2_spacing: {message}")
    sys.exit(2)


def parallel_run(pair, dbu):
    first = pair.first
    second = pair.second
    if first.dy() == 0 and second.dy() == 0:
        low = max(min(first.x1, first.x2), min(second.x1, second.x2))
        high = min(max(first.x1, first.x2), max(second.x1, second.x2))
        return max(high - low, 0) * dbu
    if first.dx() == 0 and second.dx() == 0:
        low = max(min(first.y1, first.y2), min(second.y1, second.y2))
        high = min(max(first.y1, first.y2), max(second.y1, second.y2))
        return max(high - low, 0) * dbu
    return min(first.length(), second.length()) * dbu


# INPUT
# Run as "python3 tm2_spacing.py FILE" or "klayout -b -r tm2_spacing.py -rd gds=FILE".
path = globals().get("gds") or (sys.argv[1] if len(sys.argv) > 1 else None)
if not path:
    fail("no GDS file given")

layout = kdb.Layout()
try:
    layout.read(path)
except RuntimeError as error:
    fail(f"cannot read {path}: {error}")

top = layout.top_cell()
if top is None:
    fail(f"{path} has no top cell")
layer = layout.find_layer(*TOPMETAL2)
if layer is None:
    fail(f"{path} has no TopMetal2 layer {TOPMETAL2[0]}/{TOPMETAL2[1]}")

metal = kdb.Region(top.begin_shapes_rec(layer))
metal.merge()
if metal.is_empty():
    fail(f"{path} has no TopMetal2 shapes")

# WIDE LINES
# An opening by half the width keeps only the parts wider than 5 um.
half = round(WIDE_UM / 2 / layout.dbu)
wide = metal.sized(-half).sized(half)

# SPACING
# Every TopMetal2 edge is held to every wide edge that faces it, where their
# projections overlap by more than 50 um. Shielding is off, because each wide
# line lies on its own copy in the other input and would hide every pair. A
# pair is then found from both sides and counted once.
space = round(SPACE_UM / layout.dbu)
run = round(RUN_UM / layout.dbu) + 1
pairs = metal.separation_check(wide, space, False, kdb.Region.Projection, None, run, None, False)

unique = {}
for pair in pairs.each():
    ends = sorted([(pair.first.x1, pair.first.y1, pair.first.x2, pair.first.y2),
                   (pair.first.x2, pair.first.y2, pair.first.x1, pair.first.y1),
                   (pair.second.x1, pair.second.y1, pair.second.x2, pair.second.y2),
                   (pair.second.x2, pair.second.y2, pair.second.x1, pair.second.y1)])
    unique.setdefault(tuple(ends), pair)

# REPORT
count = 0
for pair in unique.values():
    box = pair.bbox()
    centre_x = (box.left + box.right) / 2 * layout.dbu
    centre_y = (box.bottom + box.top) / 2 * layout.dbu
    print(f"TM2.bR at ({centre_x:.2f}, {centre_y:.2f}) um: "
          f"space {pair.distance() * layout.dbu:.3f} um, "
          f"parallel run {parallel_run(pair, layout.dbu):.1f} um")
    count += 1

print(f"tm2_spacing: {path} top cell {top.name}, "
      f"{metal.count()} TopMetal2 polygons, {wide.count()} wide, {count} violations")
sys.exit(1 if count else 0)
