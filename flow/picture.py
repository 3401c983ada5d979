import re
import pya

dbu = 0.01
view = pya.LayoutView()
index = view.create_layout(True)
layout = view.cellview(index).layout()
layout.dbu = dbu
top = layout.create_cell("core")
view.cellview(index).cell = top


def box(x0, y0, x1, y1):
    return pya.Box(round(x0 / dbu), round(y0 / dbu), round(x1 / dbu), round(y1 / dbu))


def add_layer(number, name, fill, frame, dither=0, width=1):
    layer = layout.layer(number, 0, name)
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0@{index + 1}"
    node.name = name
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    node.width = width
    view.insert_layer(view.end_layers(), node)
    return layer


# LAYERS
# Density bands from pale to dark, then outlines, macros, pins and labels.
bands = [0.2, 0.4, 0.6, 0.8, 1.0]
band_colors = [0xdcecf7, 0xa6cde9, 0x5fa3d3, 0x2a6fb0, 0x0b3c7d]
density_layers = [add_layer(10 + i, f"density to {int(100 * limit)}%", color, color)
                  for i, (limit, color) in enumerate(zip(bands, band_colors))]
outline = add_layer(1, "outline", 0xffffff, 0x000000, dither=1, width=2)
macros = add_layer(2, "macros", 0xb0b0b0, 0x404040, dither=0, width=2)
pins = add_layer(3, "pins", 0xd62728, 0xd62728)
labels = add_layer(4, "labels", 0x000000, 0x000000)

pin_groups = {}
die = None
for line in open(data):
    fields = line.split()
    kind = fields[0]
    if kind in ("die", "core"):
        x0, y0, x1, y1 = map(float, fields[1:5])
        top.shapes(outline).insert(box(x0, y0, x1, y1))
        if kind == "die":
            die = (x0, y0, x1, y1)
    elif kind == "bin":
        size = float(fields[1])
    elif kind == "density":
        column, row, value = int(fields[1]), int(fields[2]), float(fields[3])
        band = next((i for i, limit in enumerate(bands) if value <= limit), len(bands) - 1)
        top.shapes(density_layers[band]).insert(
            box(column * size, row * size, (column + 1) * size, (row + 1) * size))
    elif kind == "macro":
        name = fields[1]
        x0, y0, x1, y1 = map(float, fields[2:6])
        top.shapes(macros).insert(box(x0, y0, x1, y1))
        match = re.search(r"g_bank\\?\[(\d+)\\?\]", name)
        label = f"bank {match.group(1)}" if match else name.split(".")[1].replace("u_", "")
        top.shapes(labels).insert(pya.Text(label, round((x0 + x1) / 2 / dbu), round((y0 + y1) / 2 / dbu)))
    elif kind == "pin":
        name = fields[1]
        x0, y0, x1, y1 = map(float, fields[2:6])
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        top.shapes(pins).insert(box(x - 8, y - 8, x + 8, y + 8))
        pin_groups.setdefault(re.sub(r"\[\d+\]$", "", name), []).append((x, y))

# GLOBAL ROUTE OVERFLOW
# Optional: the router's congestion report, one box per overflowing cell.
if "congestion" in globals() and congestion:
    overflow = add_layer(5, "routing overflow", 0xe31a1c, 0xe31a1c)
    pattern = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    for match in pattern.finditer(open(congestion).read()):
        top.shapes(overflow).insert(box(*map(float, match.groups())))

# One label for each group of pins, inside the edge next to them. Labels on
# the north and south edges are staggered in three depths, since the pins
# there stand closer than their names are long.
x0, y0, x1, y1 = die
placed = []
for group, points in pin_groups.items():
    x = sum(p[0] for p in points) / len(points)
    y = sum(p[1] for p in points) / len(points)
    placed.append((min(y - y0, y1 - y), x, y, group))
staggered = {}
for _, x, y, group in sorted(placed, key=lambda entry: entry[1]):
    if y > y0 + 40 and y < y1 - 40:
        x = min(max(x, x0 + 70), x1 - 70)
    else:
        side = "north" if y > (y0 + y1) / 2 else "south"
        depth = 30 + 35 * (staggered.setdefault(side, 0) % 3)
        staggered[side] += 1
        y = y1 - depth if side == "north" else y0 + depth
    text = pya.Text(group, round(x / dbu), round(y / dbu))
    text.halign = pya.Text.HAlignCenter
    top.shapes(labels).insert(text)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.set_config("text-lazy-rendering", "false")
view.max_hier()
view.zoom_box(pya.DBox(x0 - 40, y0 - 40, x1 + 40, y1 + 40))
width = 1600
height = round(width * (y1 - y0 + 80) / (x1 - x0 + 80))
view.save_image(out, width, height)
