import sys

import klayout.db as db
import klayout.lay as lay

boxes, colours, image = sys.argv[1], sys.argv[2], sys.argv[3]
palette = dict(line.split() for line in open(colours).read().splitlines() if line.strip() and not line.startswith("#"))

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}
for line in open(boxes):
    group, *corners = line.split()
    x0, y0, x1, y1 = (float(value) for value in corners)
    if group not in layers:
        layers[group] = layout.layer(len(layers) + 1, 0, group)
    top.shapes(layers[group]).insert(db.DBox(x0, y0, x1, y1))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
# die first, flops last, so that the stages stand out over the logic
order = ["die", "logic", "macro"] + [group for group in layers if group not in ("die", "logic", "macro")]
for group in order:
    if group not in layers:
        continue
    node = lay.LayerPropertiesNode()
    node.source = f"{layout.get_info(layers[group]).layer}/0@{index + 1}"
    node.fill_color = int(palette.get(group, "888888"), 16)
    node.frame_color = node.fill_color
    node.dither_pattern = 0 if group not in ("die",) else 1
    node.name = group
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
# the longer side of the die gets the given size in pixels
size = int(sys.argv[4]) if len(sys.argv) > 4 else 600
die = top.dbbox()
scale = size / max(die.width(), die.height())
view.save_image(image, max(1, round(die.width() * scale)) + 8, max(1, round(die.height() * scale)) + 8)
