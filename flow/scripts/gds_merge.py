#!/usr/bin/env python3
"""GDS of the final DEF with the kit's layouts."""

import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
parser.add_argument("--gds", action="append", required=True)
parser.add_argument("--map", required=True, help="the kit's LEF/DEF layer map")
parser.add_argument("--black-box", action="append", default=[], help="macro with no layout")
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# A black box's outline goes on the kit cells' own boundary layer, which no deck takes for a
# device or a metal.
BOUNDARY = (189, 4)
LABEL_PURPOSE = 25
VIA_PREFIX = "VIA_"


def digest(cell, known):
    """Equal for two cells with the same shapes and the same placements of equal cells."""
    if cell.name not in known:
        layout = cell.layout()
        shapes = {(info.layer, info.datatype, shape.text_string if shape.is_text() else str(shape.polygon))
                  for index, info in zip(layout.layer_indexes(), layout.layer_infos()) for shape in cell.shapes(index).each()}
        below = {(digest(child.cell, known), str(place)) for child in cell.each_inst() for place in child.cell_inst.each_cplx_trans()}
        known[cell.name] = hash(frozenset(shapes | below))
    return known[cell.name]


# DEF with its LEF views
config = db.LEFDEFReaderConfiguration()
config.map_file = args.map
# The reader takes a relative LEF path from the folder of the DEF.
config.lef_files = [os.path.abspath(lef) for lef in args.lef]
config.read_lef_with_def = False
config.dbu = 0.001
# The fill script tells the via cells from the design's cells by this prefix.
config.via_cellname_prefix = VIA_PREFIX
options = db.LoadLayoutOptions()
options.lefdef_config = config
options.warn_level = 1
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds_merge: {args.def_file} has no cell {args.top}")

# Empty every macro cell that the LEF views drew, so that the library layouts fill it. A black
# box gets only its outline, from its LEF size and origin.
macros, outlines = set(), {}
for lef in args.lef:
    with open(lef) as file:
        text = file.read()
    for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        macros.add(name)
        if name in args.black_box:
            width, height = map(float, re.search(r"\bSIZE\s+(\S+)\s+BY\s+(\S+)", body).groups())
            origin = re.search(r"\bORIGIN\s+(\S+)\s+(\S+)", body)
            left, bottom = (-float(origin[1]), -float(origin[2])) if origin else (0.0, 0.0)
            outlines[name] = db.DBox(left, bottom, left + width, bottom + height)
for cell in [layout.cell(index) for index in top.each_child_cell()]:
    if cell.name in macros:
        cell.clear()
        cell.ghost_cell = True

# library layouts
read_options = db.LoadLayoutOptions()
read_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for path in args.gds:
    library = db.Layout()
    library.read(path)
    here, there = {}, {}
    for cell in library.each_cell():
        ours = layout.cell(cell.name)
        if ours is not None and not ours.is_ghost_cell() and digest(ours, here) != digest(cell, there):
            sys.exit(f"gds_merge: {path} has another {cell.name} than an earlier library")
    layout.read(path, read_options)

# Drop the library cells that the design does not use.
for cell in [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
    layout.prune_cell(cell.cell_index(), -1)

# black boxes
boundary = layout.layer(*BOUNDARY)
for name, box in outlines.items():
    cell = layout.cell(name)
    cell.ghost_cell = False
    cell.shapes(boundary).insert(box)
    for child in top.each_inst():
        if child.cell_index == cell.cell_index():
            print(f"gds_merge: {name} is a black box with only its outline, at {child.dbbox()}")

missing = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
if missing:
    sys.exit(f"gds_merge: no layout for {', '.join(sorted(missing))}")

# Every port needs a label on its pin shape, or LVS cannot name the net.
with open(args.def_file) as file:
    text = file.read()
pins_section = text[text.find("\nPINS "):text.find("\nEND PINS")]
ports = set(re.findall(r"^\s*-\s+(\S+)\s+\+\s+NET", pins_section, re.M))
labels = set()
for index, info in zip(layout.layer_indexes(), layout.layer_infos()):
    if info.datatype == LABEL_PURPOSE:
        drawn = db.Region(top.shapes(layout.layer(info.layer, 0)))
        for shape in top.shapes(index).each(db.Shapes.STexts):
            if drawn.interacting(db.Region(shape.text.bbox().enlarged(1))).is_empty():
                sys.exit(f"gds_merge: the label {shape.text_string} has no metal under it")
            labels.add(shape.text_string)
unlabelled = sorted(ports - labels)
if unlabelled:
    sys.exit(f"gds_merge: ports without a label: {', '.join(unlabelled)}")
print(f"gds_merge: {len(ports)} ports labelled, {sum(1 for _ in top.each_inst())} instances, "
      f"{len(list(layout.each_cell()))} cells")

save = db.SaveLayoutOptions()
save.format = "GDS2"
save.write_context_info = False
layout.write(args.out, save)
