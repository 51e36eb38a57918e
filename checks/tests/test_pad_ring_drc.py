#!/usr/bin/env python3
"""The pad ring DRC and the cut clash check seen failing on a bad input.

Builds two small layouts with the kit's core supply pad on a die's south edge, as the chip
places it: one as the kit draws it, and one with a TopVia2 cut, in a via cell of the top cell,
that overlaps the pad's own outer row of cuts, as a grid via array on the pad's pin would. The
pad ring DRC must fail on the second with markers of TV2.a or TV2.b at the added cut, and must
count none of those on the first. The cut clash check must fail on the second at TopVia2.

Run with the Python that has the klayout module ($PYTHON_EXE).
"""

import argparse
import os
import re
import subprocess
import sys

import klayout.db as db

PAD = "sg13g2_IOPadVdd"
TOPVIA2 = (133, 0)
DIE_UM = 800.0
PAD_ORIGIN_UM = (300.0, 140.0)


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--io-gds", required=True, help="the kit's I/O cell library GDS")
    parser.add_argument("--work", required=True)
    parser.add_argument("--cores", type=int, default=4)
    return parser.parse_args()


def build(args, name, bad):
    layout = db.Layout()
    layout.read(args.io_gds)
    pad = layout.cell(PAD)
    if pad is None:
        sys.exit(f"test_pad_ring_drc: no cell {PAD} in {args.io_gds}")
    dbu = layout.dbu
    top = layout.create_cell(name)
    origin = db.Vector(int(round(PAD_ORIGIN_UM[0] / dbu)), int(round(PAD_ORIGIN_UM[1] / dbu)))
    top.insert(db.CellInstArray(pad.cell_index(), db.Trans(origin)))
    # the die's outline, so that the frame is cut as on the chip
    outline = layout.layer(189, 4)
    top.shapes(outline).insert(db.Box(0, 0, int(round(DIE_UM / dbu)), int(round(DIE_UM / dbu))))
    place = None
    if bad:
        cuts = db.Region(pad.begin_shapes_rec(layout.layer(*TOPVIA2)))
        row = sorted((box for box in (polygon.bbox() for polygon in cuts.each()) if box.bottom < 2.0 / dbu),
                     key=lambda box: box.left)
        if not row:
            sys.exit("test_pad_ring_drc: the pad has no TopVia2 row at its outer edge")
        first = row[len(row) // 2]
        shifted = first.moved(origin).moved(db.Vector(first.width() // 2, 0))
        via = layout.create_cell("VIA_probe_topvia2")
        via.shapes(layout.layer(*TOPVIA2)).insert(db.Box(0, 0, shifted.width(), shifted.height()))
        top.insert(db.CellInstArray(via.cell_index(), db.Trans(db.Vector(shifted.left, shifted.bottom))))
        place = ((shifted.left + shifted.right) / 2 * dbu, (shifted.bottom + shifted.top) / 2 * dbu)
    keep = db.SaveLayoutOptions()
    keep.select_cell(top.cell_index())
    path = os.path.join(args.work, f"{name}.gds")
    layout.write(path, keep)
    return path, place


def check(args, path, name):
    here = os.path.dirname(os.path.abspath(__file__))
    report = os.path.join(args.work, f"{name}.rpt")
    result = subprocess.run([sys.executable, os.path.join(here, "..", "pad_ring_drc.py"), "--gds", path, "--top", name,
                             "--work", os.path.join(args.work, name), "--report", report, "--cores", str(args.cores)],
                            capture_output=True, text=True)
    text = open(report).read() if os.path.exists(report) else ""
    return result.returncode, text


def tv2_markers(text):
    found = {}
    for line in text.splitlines():
        match = re.match(r"FAIL (TV2\.[ab]): (\d+) markers at (.*) um", line)
        if match:
            found[match.group(1)] = (int(match.group(2)), match.group(3))
    return found


def main():
    args = parse_args()
    os.makedirs(args.work, exist_ok=True)
    failures = []

    good_path, _ = build(args, "pad_kit", bad=False)
    good_code, good_text = check(args, good_path, "pad_kit")
    print(good_text)
    if "pad_ring_drc: 0 markers counted" not in good_text or good_code != 0:
        failures.append("the check did not pass the kit's pad as drawn")
    if tv2_markers(good_text):
        failures.append(f"TV2 markers on the kit's pad as drawn: {tv2_markers(good_text)}")

    bad_path, place = build(args, "pad_bad_cut", bad=True)
    bad_code, bad_text = check(args, bad_path, "pad_bad_cut")
    print(bad_text)
    markers = tv2_markers(bad_text)
    if bad_code == 0:
        failures.append("the check passed a TopVia2 cut that overlaps the pad's own")
    if not markers:
        failures.append("no TV2.a or TV2.b marker for the added cut")
    else:
        near = False
        for _, (_, places) in markers.items():
            for text in places.split(";"):
                numbers = re.findall(r"-?\d+\.\d+", text)
                if len(numbers) == 2 and abs(float(numbers[0]) - place[0]) < 2.0 and abs(float(numbers[1]) - place[1]) < 2.0:
                    near = True
        if not near:
            failures.append(f"TV2 markers {markers} lie away from the added cut at ({place[0]:.3f}, {place[1]:.3f})")

    here = os.path.dirname(os.path.abspath(__file__))
    clash_report = os.path.join(args.work, "pad_bad_cut_clash.rpt")
    clash = subprocess.run([sys.executable, os.path.join(here, "..", "cut_clash.py"), "--gds", bad_path,
                            "--top", "pad_bad_cut", "--report", clash_report], capture_output=True, text=True)
    print(clash.stdout + clash.stderr)
    clash_line = [line for line in clash.stdout.splitlines() if line.startswith("TopVia2:")]
    if clash.returncode == 0:
        failures.append("the cut clash check passed a TopVia2 cut that overlaps the pad's own")
    if not clash_line or not clash_line[0].endswith("FAIL") or " 0 overlapping" in clash_line[0]:
        failures.append(f"the cut clash check gave no TopVia2 overlap: {clash_line}")

    for failure in failures:
        print(f"test_pad_ring_drc: FAIL {failure}")
    if failures:
        return 1
    print(f"test_pad_ring_drc: the check fails on a cut overlapping the pad's own at ({place[0]:.3f}, {place[1]:.3f}) "
          f"with {', '.join(sorted(markers))} and counts no TV2 marker on the kit's pad, and the cut clash check "
          f"fails at TopVia2, as they must")
    return 0


if __name__ == "__main__":
    sys.exit(main())
