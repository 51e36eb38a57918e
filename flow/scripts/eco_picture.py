#!/usr/bin/env python3
"""Pictures of the ECO's GDS with its new cells marked."""

import argparse

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--layers", required=True, help="the kit's layer properties (.lyp)")
parser.add_argument("--cells", required=True, help="new cells, as the ECO stage lists them")
parser.add_argument("--out", required=True)
parser.add_argument("--detail", required=True)
args = parser.parse_args()

FILL_PURPOSE = 22
# A cell is a few microns wide, so each mark is drawn at least this size to show on the die.
MARK_UM = 14.0
MARGIN_UM = 40.0

boxes = []
with open(args.cells) as lines:
    for line in lines:
        if line.startswith("#") or not line.strip():
            continue
        x0, y0, x1, y1 = (float(value) for value in line.split()[2:6])
        boxes.append(db.DBox(x0, y0, x1, y1))
if not boxes:
    raise SystemExit(f"{args.cells} lists no cells")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(args.gds, True)
view.load_layer_props(args.layers)
view.max_hier()

# Fill would hide the design under a uniform pattern.
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    node.visible = node.source_datatype != FILL_PURPOSE
    layers.next()

marks = []
for box in boxes:
    grow_x = max(0.0, (MARK_UM - box.width()) / 2)
    grow_y = max(0.0, (MARK_UM - box.height()) / 2)
    mark = lay.Marker(view)
    mark.set(box.enlarged(grow_x, grow_y))
    mark.color = 0xff0000
    mark.frame_color = 0xff0000
    mark.line_width = 3
    mark.dither_pattern = 0
    marks.append(mark)

view.zoom_fit()
view.save_image(args.out, 1600, 1600)

# the region of the new cells
region = db.DBox()
for box in boxes:
    region += box
region = region.enlarged(MARGIN_UM, MARGIN_UM)
view.zoom_box(region)
width = 1600
height = max(400, min(3200, round(width * region.height() / region.width())))
view.save_image(args.detail, width, height)
print(f"eco picture: {len(boxes)} new cells marked, detail {region}")
