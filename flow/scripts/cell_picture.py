#!/usr/bin/env python3
"""Picture of the placed cells from a DEF: macros and pads, logic, spare clusters and decaps."""

import argparse
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", default=[], help="cell sizes; repeat")
parser.add_argument("--out", required=True)
parser.add_argument("--spares", default="spare_", help="name prefix of the spare cells")
args = parser.parse_args()

# cell sizes from the LEFs
sizes = {}
for name in args.lef:
    macro = None
    for line in open(name, errors="replace"):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))

# placed components
units = 1000.0
placed = []
die = None
in_components = False
pending = ""
for line in open(args.def_file, errors="replace"):
    if line.startswith("UNITS DISTANCE MICRONS"):
        units = float(line.split()[3])
    elif line.startswith("DIEAREA"):
        numbers = [float(value) for value in re.findall(r"-?\d+", line)]
        die = [value / units for value in numbers[:4]]
    elif line.startswith("COMPONENTS"):
        in_components = True
    elif line.startswith("END COMPONENTS"):
        in_components = False
    elif in_components:
        pending += " " + line.strip()
        if not pending.rstrip().endswith(";"):
            continue
        match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", pending)
        pending = ""
        if match:
            name, master, x, y, orient = match.groups()
            placed.append((name, master, float(x) / units, float(y) / units, orient))

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("cells")
kinds = {"macro": 1, "logic": 2, "spare": 3, "decap": 4, "fill": 5}
layer = {kind: layout.layer(number, 0) for kind, number in kinds.items()}

for name, master, x, y, orient in placed:
    if master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    if name.startswith(args.spares):
        kind = "spare"
    elif master.startswith("sg13g2_decap"):
        kind = "decap"
    elif master.startswith("sg13g2_fill"):
        kind = "fill"
    elif master.startswith("sg13g2_") and height < 4.0:
        kind = "logic"
    else:
        kind = "macro"
    box = db.DBox(x, y, x + width, y + height)
    if kind == "macro":
        top.shapes(layer[kind]).insert(db.DPath([box.p1, db.DPoint(box.left, box.top), box.p2,
                                                 db.DPoint(box.right, box.bottom), box.p1], 2.0))
    else:
        top.shapes(layer[kind]).insert(box)
if die:
    top.shapes(layer["macro"]).insert(db.DPath([db.DPoint(die[0], die[1]), db.DPoint(die[0], die[3]),
                                                db.DPoint(die[2], die[3]), db.DPoint(die[2], die[1]),
                                                db.DPoint(die[0], die[1])], 4.0))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell_by_name("cells"), index)
colours = {"macro": 0x404040, "logic": 0xa0a0a0, "spare": 0xd01010, "decap": 0x50a0e0, "fill": 0xf0f0f0}
for kind, number in kinds.items():
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/0@{index + 1}"
    props.fill_color = colours[kind]
    props.frame_color = colours[kind]
    props.dither_pattern = 0
    props.name = kind
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(args.out, 1200, 1200)
