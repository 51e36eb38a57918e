#!/usr/bin/env python3
"""Fill shapes for the kit's density rules, placed in the top cell of the sealed GDS."""

import argparse
import fnmatch
import sys
import time

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--keep-out", action="append", default=[], metavar="CELL=UM",
                    help="cell name pattern that no fill may cover on any layer, with its margin")
parser.add_argument("--out", required=True)
args = parser.parse_args()

VIA_PREFIX = "VIA_"
SEAL_BOUNDARY = (39, 4)
# The seal ring's metal ends 36.4 um inside the die edge.
EDGE_MARGIN = 45.0
# Activ and GatPoly fill stay this far from every cell outline, which the cells' NWell passes
# by up to 0.4 um.
CELL_MARGIN = 2.0

# Pads take no fill on any layer, and a bond pad keeps it clear of the 7 um of exit metal that
# the rule Pad.fR reads. An SRAM takes none on the layers that its own layout draws, but its
# abstract leaves Metal5 and the top metals to the router, and the Metal5 windows over the SRAM
# stacks stay under 25 % with the grid straps alone, so fill may cover it there.
KIT_KEEP_OUTS = [("sg13g2_IOPad*", 2.0, "all"), ("sg13g2_Corner", 2.0, "all"), ("sg13g2_Filler[0-9]*", 2.0, "all"),
                 ("bondpad_*", 10.0, "all"), ("RM_IHPSG13_*", 2.0, "drawn")]

# One tile of Activ fill with GatPoly fill across it, 0.2 um of end cap on either side.
FRONT_PITCH = (4.6, 4.8)
FRONT_SHAPES = [((1, 22), (0.5, 0.6, 4.1, 4.2)), ((5, 22), (1.0, 0.4, 3.6, 4.4))]
FRONT_KEEP = [((1, 0), 0.42), ((5, 0), 1.1), ((6, 0), 1.1), ((14, 0), 1.1), ((31, 0), 1.1)]
FRONT_LAYERS = {1, 5}

# Metal fill is laid in passes of boxes (width, height, x pitch, y pitch in um), large squares
# for the open areas and then small ones into the gaps between wires. Each pass fills a window
# at a time and lets every polygon of it take its own grid, which packs the gaps far better than
# one grid for the die. Space is to drawn metal, and the borders keep the passes apart.
# Metal1 and Metal2 take the dense squares because the SRAMs and pads leave them the least
# room, with gaps and spaces of 0.45 um against the kit's 0.42 um: with 0.6 and 0.5 um Metal2
# reached 34.5 % of the 2630 um die against its global minimum of 35 % (run 019). Metal5 takes
# sparse squares only, since it may also cover the SRAMs, and with the light ones it reached
# 58 % against its global limit of 60 %.
DENSE = [(3.6, 3.6, 4.05, 4.05), (1.0, 1.0, 1.45, 1.45)]
LIGHT = [(3.0, 3.0, 3.9, 3.9), (1.0, 1.0, 1.6, 1.6)]
SPARSE = [(2.6, 2.6, 3.9, 3.9)]
METALS = {
    "Metal1": (8, DENSE, 0.45),
    "Metal2": (10, DENSE, 0.45),
    "Metal3": (30, LIGHT, 0.5),
    "Metal4": (50, LIGHT, 0.5),
    "Metal5": (67, SPARSE, 0.5),
    "TopMetal1": (126, [(7.0, 7.0, 10.0, 10.0)], 3.5),
    "TopMetal2": (134, [(7.0, 7.0, 10.0, 10.0)], 3.5),
}
WINDOW = 200.0
ROUNDS = 2
DRAWING = 0
FILLER = 22
NO_FILL = 23

started = time.time()


def report(message):
    print(f"metal_fill: {message} ({time.time() - started:.0f} s)", flush=True)


layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"metal_fill: {args.gds} has no cell {args.top}")


def um(value):
    return round(value / layout.dbu)


def mm2(region):
    return region.area() * layout.dbu ** 2 / 1e6


seal = db.Region(top.shapes(layout.layer(*SEAL_BOUNDARY)))
if seal.is_empty():
    sys.exit("metal_fill: no seal ring boundary in the top cell; add the seal ring first")
inner = seal.sized(-um(EDGE_MARGIN))

# cell outlines, and the keep-outs with the layers that each blocks
keep_outs = list(KIT_KEEP_OUTS)
for entry in args.keep_out:
    pattern, _, margin = entry.partition("=")
    keep_outs.append((pattern, float(margin), "all"))
all_layers = FRONT_LAYERS | {number for number, _, _ in METALS.values()}
outlines, blocked, hidden, matched, scopes = db.Region(), {number: db.Region() for number in all_layers}, set(), set(), {}
for instance in top.each_inst():
    cell = instance.cell
    if cell.name.startswith(VIA_PREFIX):
        continue
    box = instance.bbox()
    outlines.insert(box)
    for pattern, margin, scope in keep_outs:
        if not fnmatch.fnmatchcase(cell.name, pattern):
            continue
        if cell.cell_index() not in scopes:
            drawn_here = {number for number in all_layers if not cell.bbox(layout.layer(number, DRAWING)).empty()}
            scopes[cell.cell_index()] = all_layers if scope == "all" else drawn_here
        for number in scopes[cell.cell_index()]:
            blocked[number].insert(box.enlarged(um(margin), um(margin)))
        matched.add(pattern)
        hidden.add(cell.cell_index())
unmatched = sorted({pattern for pattern, _, _ in keep_outs} - matched)
if unmatched:
    sys.exit(f"metal_fill: no cell matches the keep-out {', '.join(unmatched)}")
report(f"{outlines.count()} cells, {len(hidden)} kinds of them kept out")


def drawn(layer, box=None, depth=-1):
    """The layer's shapes, but for those inside kept-out cells, which no fill comes near."""
    index = layout.layer(*layer)
    shapes = top.begin_shapes_rec_touching(index, box) if box else top.begin_shapes_rec(index)
    shapes.unselect_cells(list(hidden))
    if depth >= 0:
        shapes.max_depth = depth
    region = db.Region(shapes)
    region.merge()
    return region


def fill_cell(name, shapes):
    cell = layout.create_cell(f"FILL_{name}")
    for layer, corners in shapes:
        cell.shapes(layout.layer(*layer)).insert(db.DBox(*corners))
    return cell


def filled(layer):
    return db.Region(top.begin_shapes_rec(layout.layer(*layer)))


# Activ and GatPoly, only outside every cell, so the top cell's own shapes are all that is near.
front = inner - outlines.sized(um(CELL_MARGIN)) - blocked[1] - blocked[5] - drawn((1, NO_FILL)) - drawn((5, NO_FILL))
for layer, space in FRONT_KEEP:
    front -= drawn(layer, depth=0).sized(um(space))
cell = fill_cell("ACTIV", FRONT_SHAPES)
top.fill_region(front, cell.cell_index(), db.Box(0, 0, um(FRONT_PITCH[0]), um(FRONT_PITCH[1])), seal.bbox().p1)
report(f"Activ {mm2(filled((1, FILLER))):.3f} mm2, GatPoly {mm2(filled((5, FILLER))):.3f} mm2 "
       f"in {mm2(front):.3f} mm2")

# metals, over cells too
area = inner.bbox()
step = um(WINDOW)
for name, (number, passes, space) in METALS.items():
    cells = []
    for at, (width, height, pitch_x, pitch_y) in enumerate(passes):
        left, bottom = (pitch_x - width) / 2, (pitch_y - height) / 2
        cells.append(fill_cell(f"{name.upper()}_{at}", [((number, FILLER), (left, bottom, left + width, bottom + height))]))
    base = inner - blocked[number] - drawn((number, NO_FILL))
    for x in range(area.left, area.right, step):
        for y in range(area.bottom, area.top, step):
            window = db.Box(x, y, x + step, y + step)
            local = base & db.Region(window)
            if local.is_empty():
                continue
            wires = drawn((number, DRAWING), window.enlarged(um(space), um(space)))
            for cell, (width, height, pitch_x, pitch_y) in zip(cells, passes):
                # Both borders of a box are equal, so the region shrunk by the space less the
                # border keeps the box the full space away. A border wider than the space must not
                # turn into a negative sizing, which would let thin wires vanish.
                shrink = um(max(0.0, space - (pitch_x - width) / 2))
                placed = db.Region(top.begin_shapes_rec_touching(layout.layer(number, FILLER), window))
                region = local - wires.sized(shrink) - placed.sized(shrink)
                for _ in range(ROUNDS):
                    rest = db.Region()
                    top.fill_region(region, cell.cell_index(), db.Box(0, 0, um(pitch_x), um(pitch_y)), None,
                                    rest, db.Vector(), None)
                    region = rest
                    if region.is_empty():
                        break
    report(f"{name} {mm2(filled((number, FILLER))):.3f} mm2")

save = db.SaveLayoutOptions()
save.format = "GDS2"
save.write_context_info = False
layout.write(args.out, save)
report(f"wrote {args.out}")
