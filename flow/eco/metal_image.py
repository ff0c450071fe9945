#!/usr/bin/env python3
"""Picture of a metal change: the wires that differ from the base layout and the spares that it took."""
import sys

import klayout.db as db
import klayout.lay as lay

before, after, taken, out = sys.argv[1:5]

# Changed wires
# Each routing and via layer of the change against the base, widened by 60 database units so that a short
# jog still shows at the picture's scale.
base = db.Layout()
base.read(before)
view = lay.LayoutView()
view.load_layout(after)
layout = view.active_cellview().layout()
top = layout.top_cell()
base_top = base.cell(top.name)
changed = db.Region()
for number in (21, 20, 25, 30, 35, 40, 45, 50):
    index = layout.find_layer(number, 0)
    base_index = base.find_layer(number, 0)
    region = db.Region(top.begin_shapes_rec(index)) if index is not None else db.Region()
    base_region = db.Region(base_top.begin_shapes_rec(base_index)) if base_index is not None else db.Region()
    changed += region ^ base_region
top.shapes(layout.layer(251, 0)).insert(changed.sized(60))

# Taken spares
spares = layout.layer(250, 0)
for line in open(taken):
    fields = line.split()
    if fields and fields[0] == "taken":
        x, y = float(fields[4]), float(fields[5])
        top.shapes(spares).insert(db.DBox(x - 0.3, y - 0.3, x + 0.9, y + 0.6))

# Gates in grey, changed wires in yellow, taken spares in red
view.max_hier()
view.clear_layers()
for number, color in ((7, 0x404040), (251, 0xffd000), (250, 0xff2020)):
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/0"
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(out, 1600, 1080)
print(f"wrote {out}: {changed.area() * layout.dbu ** 2:.1f} um2 of changed wire and via")
