#!/usr/bin/env python3
"""Merged geometry of chosen layers in two GDS files, compared by XOR.

The mask comparison fingerprints the drawn shapes, so a shape removed inside another of the same
layer shows as a change although the mask, the union of the shapes, stays the same. This script
merges each chosen layer of both files over the whole hierarchy and reports the XOR. Exits 1
when any layer differs, when a layer is empty in both files, or when a file or its top cell is
missing.
"""

import argparse
import os
import sys

import klayout.db as db


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--top", required=True)
    parser.add_argument("--layer", action="append", required=True, help="NAME=LAYER/DATATYPE")
    parser.add_argument("--report", required=True)
    return parser.parse_args()


def load(path, top):
    if not os.path.exists(path):
        sys.exit(f"mask_xor: {path} does not exist")
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(top)
    if cell is None:
        sys.exit(f"mask_xor: {path} has no cell {top}")
    return layout, cell


def main():
    args = parse_args()
    before, before_top = load(args.before, args.top)
    after, after_top = load(args.after, args.top)
    lines = [f"mask_xor: before {args.before}", f"mask_xor: after {args.after}"]
    failed = False
    for entry in args.layer:
        name, numbers = entry.split("=", 1)
        number, datatype = (int(value) for value in numbers.split("/", 1))
        first = db.Region(before_top.begin_shapes_rec(before.layer(number, datatype)))
        second = db.Region(after_top.begin_shapes_rec(after.layer(number, datatype)))
        first.merge()
        second.merge()
        difference = first ^ second
        area = difference.area() * before.dbu * before.dbu
        if first.is_empty() and second.is_empty():
            verdict = "FAIL: empty in both files"
        elif difference.is_empty():
            verdict = "equal"
        else:
            box = difference.bbox().to_dtype(before.dbu)
            verdict = f"FAIL: {difference.count()} polygons differ, {area:.4f} um2, within {box}"
        failed = failed or verdict != "equal"
        lines.append(f"{name} {number}/{datatype}: {first.count()} merged polygons before, {second.count()} after: {verdict}")
    lines.append("mask_xor: " + ("FAIL" if failed else "PASS"))
    text = "\n".join(lines) + "\n"
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
