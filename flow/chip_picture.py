import pya

# LAYERS
# Drawn metal only. Fill (datatype 22) is left out, since it would cover the
# picture.
LAYERS = [
    ("Metal2", 10, 0, 0x4060c0),
    ("Metal3", 30, 0, 0x40a040),
    ("Metal4", 50, 0, 0xc0a020),
    ("Metal5", 67, 0, 0xc06020),
    ("TopMetal1", 126, 0, 0x9030c0),
    ("TopMetal2", 134, 0, 0xd03030),
    ("Passiv", 9, 0, 0x202020),
    ("EdgeSeal", 39, 0, 0x808080),
    ("boundary", 189, 4, 0x000000),
]

view = pya.LayoutView()
view.load_layout(gds)
view.max_hier()
view.clear_layers()
for name, layer, datatype, colour in LAYERS:
    props = pya.LayerPropertiesNode()
    props.source = f"{layer}/{datatype}@1"
    props.name = name
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 1 if layer in (39, 189) else 5
    view.insert_layer(view.end_layers(), props)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(out, 1500, 1210)
