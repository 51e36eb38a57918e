#!/usr/bin/env python3
"""Text map of the global route's overflow."""

import argparse
import os
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tile", type=float, default=100.0, help="tile size in um")
    args = parser.parse_args()

    with open(args.def_file) as handle:
        header = handle.read(200000)
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", header).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", header).groups()]
    columns = int((die[2] - die[0]) // args.tile) + 1
    rows = int((die[3] - die[1]) // args.tile) + 1
    overflow = [[0] * columns for _ in range(rows)]

    total = 0
    # The router writes no report when nothing overflows.
    text = open(args.report).read() if os.path.exists(args.report) else ""
    entries = re.findall(r"congestion:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text)
    for amount, x0, y0, x1, y1 in entries:
        column = int(((float(x0) + float(x1)) / 2 - die[0]) // args.tile)
        row = int(((float(y0) + float(y1)) / 2 - die[1]) // args.tile)
        overflow[row][column] += int(amount)
        total += int(amount)

    print(f"overflow by {args.tile:.0f} um tile, north at the top: '.' none, 1 to 9 tracks, '#' 10 or more")
    for row in reversed(overflow):
        print("".join("." if value == 0 else str(value) if value < 10 else "#" for value in row))
    print(f"congested gcell edges: {len(entries)}, overflow: {total} tracks")


if __name__ == "__main__":
    main()
