import sys

import klayout.db as db
import klayout.lay as lay

# USAGE: layout_picture.py BOXES.txt OUT.png
boxes_file, out_png = sys.argv[1], sys.argv[2]

STYLE = {
    "die": (0x000000, 0, "die"),
    "tap": (0xb0b0b0, 1, "taps"),
    "cell": (0x3a78c3, 1, "standard cells"),
    "repeater": (0x16a085, 0, "repeater stations"),
    "clock": (0x8e44ad, 0, "clock tree"),
    "trunk": (0xff00ff, 0, "clock trunk and taps"),
    "macro": (0xc0392b, 1, "macros"),
    "pin": (0xe6a100, 1, "pins"),
}

MARKED = {"repeater", "clock", "trunk"}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(STYLE)}

with open(boxes_file) as handle:
    for line in handle:
        kind, *numbers = line.split()
        x0, y0, x1, y1 = (float(value) for value in numbers)
        box = db.DBox(x0, y0, x1, y1)
        if kind == "die":
            marked_size = max(x1 - x0, y1 - y0) / 250
        # Buffers of the clock and the stations are a few um wide, so they are drawn at least a
        # 250th of the die across to show at the picture's scale.
        if kind in MARKED:
            box = box.enlarged(max(0.0, (marked_size - box.width()) / 2),
                               max(0.0, (marked_size - box.height()) / 2))
        if kind == "die":
            top.shapes(layers[kind]).insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y0), db.DPoint(x1, y1),
                                                      db.DPoint(x0, y1), db.DPoint(x0, y0)], 0.4))
        else:
            top.shapes(layers[kind]).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(False)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "picture"
view.clear_layers()
for order, (kind, (color, dither, name)) in enumerate(STYLE.items()):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{order + 1}/0@{index + 1}"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = dither
    properties.name = name
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()

bbox = view.active_cellview().cell.dbbox()
width = 1600
height = max(200, int(width * bbox.height() / bbox.width()))
view.save_image(out_png, width, height)
print(f"wrote {out_png} ({width} x {height})")
