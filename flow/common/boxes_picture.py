import sys

import pya


# The viewer exits with 0 on a SystemExit that carries a message, so a
# failure prints its message and exits with 1.
def fail(message):
    print(f"boxes_picture: {message}", file=sys.stderr)
    sys.exit(1)


# KINDS
# Drawn in this order, each over the ones before it. Clusters are outlined
# only, so that the cells inside them still show. The supply palette is a
# close view of rails, straps and feeds over light cells and signal wires.
PALETTES = {
    "cells": (
        ("macro", 0x9fc5e8, True),
        ("released", 0xb0b0b0, True),
        ("cell", 0xb0b0b0, True),
        ("decap", 0xa8d8a0, True),
        ("new", 0xd01010, True),
        ("spare", 0xd01010, True),
        ("cluster", 0xd01010, False),
        ("wire", 0x1030c0, True),
        # threshold voltages
        ("rvt", 0xb0b0b0, True),
        ("lvt", 0x1f4fd8, True),
        ("slvt", 0xd01010, True),
        ("block", 0x404040, False),
    ),
    "supplies": (
        ("macro", 0xd8e4f0, True),
        ("cell", 0xeeeeee, True),
        ("signal", 0xc4c4c4, True),
        ("vdd", 0xd04040, True),
        ("vss", 0x3060c0, True),
        ("vdd_strap", 0xe89090, False),
        ("vss_strap", 0x90b0e0, False),
        ("stack", 0x404040, True),
        ("feed", 0x10a010, True),
    ),
}
palette_name = globals().get("palette", "cells")
if palette_name not in PALETTES:
    fail(f"no palette {palette_name}")
PALETTE = PALETTES[palette_name]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {kind: layout.layer(number, 0) for number, (kind, _, _) in enumerate(PALETTE, 1)}
area = None
with open(boxes) as stream:
    for line in stream:
        kind, *values = line.split()
        box = pya.DBox(*[float(value) for value in values])
        if kind == "area":
            area = box
        elif kind in layers:
            top.shapes(layers[kind]).insert(box)
        else:
            fail(f"{boxes} names an unknown kind {kind}")
if area is None:
    fail(f"{boxes} gives no area")

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()
for kind, colour, filled in PALETTE:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layers[kind] + 1}/0"
    properties.source_layer_index = layers[kind]
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if filled else 1
    properties.width = 1 if filled else 2
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(area)
height = int(int(width) * area.height() / area.width())
view.save_image(picture, int(width), height)
print(f"boxes_picture: wrote {picture}")
