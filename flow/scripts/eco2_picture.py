#!/usr/bin/env python3
"""Pictures of the ECO's GDS with the used spares and the new branches marked."""

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco2_wiring  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--layers", required=True, help="the kit's layer properties (.lyp)")
parser.add_argument("--cells", required=True, help="used spares, as the ECO stage lists them")
parser.add_argument("--branches", required=True, help="DEF of the branch routing session")
parser.add_argument("--out", required=True)
parser.add_argument("--detail", required=True)
args = parser.parse_args()

FILL_PURPOSE = 22
# a cell or a wire is far below a pixel of the whole die, so each mark has a least size
MARK_UM = 14.0
WIRE_UM = 3.0
MARGIN_UM = 25.0

cells = []
registers = []
for line in open(args.cells):
    if line.strip():
        x0, y0, x1, y1 = (float(value) for value in line.split()[2:6])
        (cells if line.startswith("spare_") else registers).append(db.DBox(x0, y0, x1, y1))
if not cells:
    raise SystemExit(f"{args.cells} lists no spare cells")

wires = []
branches = eco2_wiring.DefNets(args.branches)
for name in branches.nets:
    if not name.startswith("eco2_"):
        continue
    _, paths, _ = branches.routing(name)
    for path in paths:
        for element in eco2_wiring.parse_path(path):
            if element.kind == "segment":
                (x1, y1), (x2, y2) = element.points
                wires.append(db.DBox(min(x1, x2) / 1000, min(y1, y2) / 1000, max(x1, x2) / 1000, max(y1, y2) / 1000))
if not wires:
    raise SystemExit(f"{args.branches} holds no branch wiring")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(args.gds, True)
view.load_layer_props(args.layers)
view.max_hier()

# fill would hide the design under a uniform pattern
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    node.visible = node.source_datatype != FILL_PURPOSE
    layers.next()


def mark(box, least, color):
    grow_x = max(0.0, (least - box.width()) / 2)
    grow_y = max(0.0, (least - box.height()) / 2)
    marker = lay.Marker(view)
    marker.set(box.enlarged(grow_x, grow_y))
    marker.color = color
    marker.frame_color = color
    marker.line_width = 2
    marker.dither_pattern = 0
    return marker


marks = [mark(box, WIRE_UM, 0x0050ff) for box in wires] + [mark(box, MARK_UM, 0xff0000) for box in cells] \
    + [mark(box, MARK_UM, 0x00a000) for box in registers]
view.zoom_fit()
view.save_image(args.out, 1600, 1600)

region = db.DBox()
for box in cells + registers + wires:
    region += box
region = region.enlarged(MARGIN_UM, MARGIN_UM)
marks = [mark(box, 0.4, 0x0050ff) for box in wires] + [mark(box, 0.0, 0xff0000) for box in cells] \
    + [mark(box, 0.0, 0x00a000) for box in registers]
view.zoom_box(region)
width = 1600
height = max(400, min(3200, round(width * region.height() / region.width())))
view.save_image(args.detail, width, height)
print(f"eco2 picture: {len(cells)} used spares (red), {len(registers)} registers (green) and {len(wires)} branch "
      f"segments (blue) marked, detail {region}")
