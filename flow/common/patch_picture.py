import pya

# CELLS
# New cells in red over the released ones in grey, with the macros' outlines.
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("patch")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(("macro", "released", "new"), 1)}
area = None
with open(boxes) as stream:
    for line in stream:
        kind, *values = line.split()
        box = pya.DBox(*[float(value) for value in values])
        if kind == "area":
            area = box
        else:
            top.shapes(layers[kind]).insert(box)
if area is None:
    raise SystemExit(f"patch_picture: {boxes} gives no area")

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()
for kind, colour in (("macro", 0x9fc5e8), ("released", 0xb0b0b0), ("new", 0xd01010)):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layers[kind] + 1}/0"
    properties.source_layer_index = layers[kind]
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(area)
height = int(int(width) * area.height() / area.width())
view.save_image(picture, int(width), height)
print(f"patch_picture: wrote {picture}")
