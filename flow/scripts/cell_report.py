#!/usr/bin/env python3
"""Cells and area per unit of a flat netlist, by the instance path of each cell."""

import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


def liberty_areas(paths):
    areas = {}
    for path in paths:
        cell = None
        with open(path) as handle:
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
                if found and cell and cell not in areas:
                    areas[cell] = float(found.group(1))
                    cell = None
    return areas


def instances(path, top):
    in_top = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("module "):
                in_top = line.split()[1].split("(")[0] == top
                continue
            if not in_top:
                continue
            found = INSTANCE.match(line)
            if found and found.group(1) not in KEYWORDS:
                yield found.group(1), found.group(2).lstrip("\\")


def unit_of(name):
    parts = name.split(".")
    if parts[0].startswith("pad_"):
        return "pads"
    if parts[0] == "u_core" and len(parts) > 2:
        return ".".join(parts[:2])
    if len(parts) > 1:
        return parts[0]
    return "(top)"


def is_buffer_or_tie(cell):
    return re.match(r"sg13g2_(buf|tiehi|tielo)", cell) is not None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", default=[])
    args = parser.parse_args()

    areas = liberty_areas(args.lib)
    counts = defaultdict(lambda: [0, 0.0, 0])
    macros = []
    unknown = set()
    for cell, name in instances(args.netlist, args.top):
        if cell not in areas:
            unknown.add(cell)
            continue
        if not cell.startswith("sg13g2_") or cell.startswith("sg13g2_IOPad"):
            macros.append((name, cell))
            continue
        entry = counts[unit_of(name)]
        entry[0] += 1
        entry[1] += areas[cell]
        if re.match(r"sg13g2_s?df", cell):
            entry[2] += 1
    if unknown:
        sys.exit(f"cells without Liberty area: {' '.join(sorted(unknown))}")

    total_cells = sum(entry[0] for entry in counts.values())
    total_area = sum(entry[1] for entry in counts.values())
    print(f"{'unit':<32} {'cells':>8} {'flops':>7} {'area_um2':>12}")
    for unit in sorted(counts):
        cells, area, flops = counts[unit]
        print(f"{unit:<32} {cells:>8} {flops:>7} {area:>12.1f}")
    print(f"{'total':<32} {total_cells:>8} {sum(e[2] for e in counts.values()):>7} {total_area:>12.1f}")

    plain_cells = 0
    plain_area = 0.0
    for cell, name in instances(args.netlist, args.top):
        if cell.startswith("sg13g2_") and not cell.startswith("sg13g2_IOPad") and not is_buffer_or_tie(cell):
            plain_cells += 1
            plain_area += areas[cell]
    print(f"without buffers and ties: {plain_cells} cells, {plain_area:.1f} um2")
    print(f"macros and pads: {len(macros)}")


if __name__ == "__main__":
    main()
