#!/usr/bin/env python3
"""Cuts of the top cell's vias against the cuts inside the kit's pads, SRAMs and the PHY.

The sign-off command takes the kit's macros and pads as black boxes and reads no cut inside a
pad, so a via that the layout puts onto a macro's or a pad's pin can overlap or crowd the cell's
own cuts unseen. For each cut layer this check merges the cuts of the top cell's via cells and
those of the macro and pad cells, and fails on any overlap and on any pair closer than the
layer's minimum cut space.

Run with the Python that has the klayout module. Exits 1 on any clash, and when a cut layer has
no cut at all on either side, which would mean a wrong layer number or an empty layout.
"""

import argparse
import sys

import klayout.db as db

# layer, datatype, minimum space of the cuts in um (the kit's rules V1.b to V4.b, TV1.b, TV2.b)
CUT_LAYERS = {"Via1": (19, 0, 0.22), "Via2": (29, 0, 0.22), "Via3": (49, 0, 0.22), "Via4": (66, 0, 0.22),
              "TopVia1": (125, 0, 0.42), "TopVia2": (133, 0, 1.06)}
MACRO_PREFIXES = ("RM_IHPSG13", "sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner", "bondpad_", "csi_dphy_rx")
VIA_PREFIX = "VIA_"
EXAMPLES = 4


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", required=True)
    return parser.parse_args()


def main():
    args = parse_args()
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"cut_clash: no cell {args.top} in {args.gds}")
    dbu = layout.dbu
    lines = [f"cut_clash: {args.gds}, top {args.top}"]
    failed = False
    for name, (number, datatype, space) in CUT_LAYERS.items():
        index = layout.layer(number, datatype)
        own = db.Region()
        grid = db.Region()
        for instance in top.each_inst():
            cell_name = instance.cell.name
            if cell_name.startswith(MACRO_PREFIXES):
                target = own
            elif cell_name.startswith(VIA_PREFIX):
                target = grid
            else:
                continue
            shapes = db.Region(instance.cell.begin_shapes_rec(index))
            if shapes.is_empty():
                continue
            for trans in instance.cell_inst.each_cplx_trans():
                target.insert(shapes.transformed(trans))
        grid.merge()
        own.merge()
        overlap = grid & own
        close = grid.separation_check(own, int(round(space / dbu)))
        places = ["({:.3f}, {:.3f})".format(box.center().x * dbu, box.center().y * dbu)
                  for box in [edge_pair.bbox() for edge_pair in close.each()][:EXAMPLES]]
        status = "ok"
        if grid.is_empty() or own.is_empty():
            status = "FAIL: no cuts on one side"
            failed = True
        elif overlap.count() or close.count():
            status = "FAIL"
            failed = True
        lines.append(f"{name}: {grid.count()} via cuts, {own.count()} cell cuts, {overlap.count()} overlapping, "
                     f"{close.count()} pairs closer than {space} um{' at ' + '; '.join(places) if places else ''}: {status}")
    lines.append("cut_clash: " + ("FAIL" if failed else "PASS"))
    text = "\n".join(lines) + "\n"
    with open(args.report, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
