# ----------------------------------------------------------------------
# image.py
# Placement picture of one level
# ----------------------------------------------------------------------

import os
import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, image_file = sys.argv[1], sys.argv[2]

# ======================================================================
# Shapes by kind
# ======================================================================

# Each line of the list is "kind x0 y0 x1 y1" in database units.
colours = {
    "die": 0x000000,
    "logic": 0xb4b4b4,
    "flop": 0x4f81bd,
    "buffer": 0x9bbb59,
    "tap": 0xe0e0e0,
    "macro": 0xc0504d,
    "block": 0xf2c59b,
    "pin": 0x000000,
}
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(colours)}
with open(boxes_file) as handle:
    for line in handle:
        kind, *corners = line.split()
        box = db.Box(*(int(value) for value in corners))
        if kind == "die":
            top.shapes(layers[kind]).insert(db.Path([box.p1, db.Point(box.left, box.top), box.p2,
                                                     db.Point(box.right, box.bottom), box.p1], 200))
        else:
            top.shapes(layers[kind]).insert(box)

# ======================================================================
# Picture
# ======================================================================

shapes_file = os.path.splitext(image_file)[0] + ".oas"
layout.write(shapes_file)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(shapes_file, False)
view.clear_layers()
for number, (kind, colour) in enumerate(colours.items()):
    props = lay.LayerProperties()
    props.source = f"{number}/0"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
view.max_hier()

# About 1600 pixels along the longer side
extent = top.dbbox()
view.zoom_box(extent.enlarged(1.0, 1.0))
scale = 1600.0 / max(extent.width(), extent.height())
view.save_image(image_file, int(extent.width() * scale), int(extent.height() * scale))
os.remove(shapes_file)
