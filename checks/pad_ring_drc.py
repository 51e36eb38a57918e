#!/usr/bin/env python3
"""The kit's full DRC on the pad ring, cut out of the finished GDS in windows.

The sign-off command reads no cut inside a pad. This check takes the frame between the die edge
and a line in the gap between the pads and the core rows, splits it into windows along each
side, and runs the kit's main deck and its extra rules (the maximal deck) on each window cut out
of the GDS, without the density rules, which only the whole die can judge. Each window is cut
with a margin round the part that it owns, and a marker counts in the window that owns its
centre. The margin keeps the ends that the cut makes away from the owned part. Every window
also holds the whole seal ring, whose rules and the chip area that it encloses need it unbroken.
Markers centred on the core side of the frame's line are left to the sign-off command.

Two kinds of marker are listed and not counted, each with its rule, cell and number:
* the kit's and the flow platform's pad ring cells each run alone through the same decks, and
  a marker of the chip that one of them gives alone, at the same place, is that cell's own;
* Pad.fR where a bond pad meets its I/O cell, which the sign-off command notes and does not
  count either.

Run with the Python that has the klayout module. Exits 1 on any counted marker, and on a deck
that did not run, crashed, gave no verdict or wrote no report.
"""

import argparse
import collections
import concurrent.futures
import os
import shutil
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

PAD_CELL_PREFIXES = ("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner", "bondpad_")
# The frame's line lies this far inside the pads' inner edge, in the gap to the core rows.
GAP_UM = 30.0
# Windows own at most this length of a side, and are cut with this margin round what they own.
WINDOW_UM = 700.0
MARGIN_UM = 50.0
EXAMPLES = 5
EDGE_SEAL = (39, 0)
BOND_PAD_PREFIX = "bondpad_"
IO_CELL_PREFIX = "sg13g2_IOPad"
SEAM_RULE_PREFIX = "Pad.fR"
# the kit's recommended exit length of metal from a bond pad, plus a little: a Pad.fR marker this
# close to a bond pad and on an I/O cell is at their seam
SEAM_UM = 8.0
# a marker of the chip and one of a cell alone are the same where their boxes agree this closely
SAME_UM = 0.005


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True, help="folder for the windows and the deck runs")
    parser.add_argument("--report", required=True)
    parser.add_argument("--cores", type=int, default=4, help="windows checked at once")
    parser.add_argument("--kit-drc", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                        "ihp-sg13g2/libs.tech/klayout/tech/drc"))
    parser.add_argument("--timeout", type=float, default=7200.0, help="seconds for one window's decks")
    return parser.parse_args()


def frame_depth(top, die):
    """Distance from the die edge to the pads' inner edge, plus the gap. A pad cell stands on its
    nearest die edge, and its depth is the distance from that edge to its far side."""
    depth = 0
    for instance in top.each_inst():
        if not instance.cell.name.startswith(PAD_CELL_PREFIXES):
            continue
        box = instance.bbox()
        if box.width() > die.width() / 2 or box.height() > die.height() / 2:
            continue
        sides = [(box.left - die.left, box.right - die.left), (die.right - box.right, die.right - box.left),
                 (box.bottom - die.bottom, box.top - die.bottom), (die.top - box.top, die.top - box.bottom)]
        depth = max(depth, min(sides)[1])
    return depth


def split(low, high, step):
    count = max(1, -(-(high - low) // step))
    return [(low + (high - low) * index // count, low + (high - low) * (index + 1) // count) for index in range(count)]


def owned_boxes(die, inner, step):
    """The frame as boxes that do not overlap: the west and east strips over the die's height,
    the south and north strips between them, each split along its length."""
    boxes = []
    if inner is None:
        for x0, x1 in split(die.left, die.right, step):
            for y0, y1 in split(die.bottom, die.top, step):
                boxes.append(db.Box(x0, y0, x1, y1))
        return boxes
    for y0, y1 in split(die.bottom, die.top, step):
        boxes.append(db.Box(die.left, y0, inner.left, y1))
        boxes.append(db.Box(inner.right, y0, die.right, y1))
    for x0, x1 in split(inner.left, inner.right, step):
        boxes.append(db.Box(x0, die.bottom, x1, inner.bottom))
        boxes.append(db.Box(x0, inner.top, x1, die.top))
    return boxes


def seal_ring_shapes(layout, top, die):
    """The seal ring's shapes in the top cell, by layer: every top-level shape that lies inside
    the band from the die edge to the inner edge of the EdgeSeal ring."""
    index = layout.find_layer(*EDGE_SEAL)
    if index is None or top.shapes(index).is_empty():
        return {}
    seal = db.Region(top.shapes(index))
    inside = (db.Region(die) - seal)
    # the part of the die that the ring encloses is the largest piece that keeps off the die edge
    holes = sorted((polygon for polygon in inside.each_merged()
                    if polygon.bbox().left > die.left and polygon.bbox().bottom > die.bottom
                    and polygon.bbox().right < die.right and polygon.bbox().top < die.top),
                   key=lambda polygon: polygon.area())
    if not holes:
        sys.exit("pad_ring_drc: the EdgeSeal shapes enclose no part of the die")
    band = db.Region(die) - db.Region(holes[-1])
    shapes = {}
    for layer in layout.layer_indexes():
        if top.shapes(layer).is_empty():
            continue
        found = db.Region(top.shapes(layer)).inside(band)
        if not found.is_empty():
            shapes[layer] = found
    return shapes


def cut_windows(args, layout, top, die, dbu, seal):
    depth = frame_depth(top, die)
    if depth == 0:
        sys.exit("pad_ring_drc: no pad cell in the top cell")
    depth += int(round(GAP_UM / dbu))
    inner = db.Box(die.left + depth, die.bottom + depth, die.right - depth, die.top - depth)
    if inner.empty() or inner.width() <= 0 or inner.height() <= 0:
        inner = None
    margin = int(round(MARGIN_UM / dbu))
    windows = []
    for index, owned in enumerate(owned_boxes(die, inner, int(round(WINDOW_UM / dbu)))):
        cut = owned.enlarged(margin, margin) & die
        folder = os.path.join(args.work, f"window_{index:02d}")
        if os.path.isdir(folder):
            shutil.rmtree(folder)
        os.makedirs(folder)
        piece = layout.clip(top.cell_index(), cut)
        window = layout.create_cell(f"{args.top}_window_{index:02d}")
        window.insert(db.CellInstArray(piece, db.Trans()))
        for layer, region in seal.items():
            window.shapes(layer).insert(region)
        options = db.SaveLayoutOptions()
        options.select_cell(window.cell_index())
        path = os.path.join(folder, "window.gds")
        layout.write(path, options)
        windows.append({"index": index, "folder": folder, "gds": path, "top": window.name,
                        "owned": db.DBox(owned.left * dbu, owned.bottom * dbu, owned.right * dbu, owned.top * dbu),
                        "cut": db.DBox(cut.left * dbu, cut.bottom * dbu, cut.right * dbu, cut.top * dbu)})
    return windows, inner


def cut_cells(args, layout, top):
    """Each pad ring cell of the top cell alone, as a window of its own."""
    names = sorted({instance.cell.name for instance in top.each_inst() if instance.cell.name.startswith(PAD_CELL_PREFIXES)})
    alone = []
    for name in names:
        folder = os.path.join(args.work, f"cell_{name}")
        if os.path.isdir(folder):
            shutil.rmtree(folder)
        os.makedirs(folder)
        holder = layout.create_cell(f"{name}_alone")
        holder.insert(db.CellInstArray(layout.cell(name).cell_index(), db.Trans()))
        options = db.SaveLayoutOptions()
        options.select_cell(holder.cell_index())
        path = os.path.join(folder, "window.gds")
        layout.write(path, options)
        alone.append({"index": name, "folder": folder, "gds": path, "top": holder.name, "cell": name})
    return alone


def run_window(args, window):
    """The kit's runner on one window, with every main table in one process and then the extra
    rules. It exits 1 when it finds markers, and each deck's log ends on its completion line."""
    run_dir = os.path.join(window["folder"], "decks")
    os.makedirs(run_dir, exist_ok=True)
    command = [sys.executable, os.path.join(args.kit_drc, "run_drc.py"), f"--path={window['gds']}",
               f"--topcell={window['top']}", f"--run_dir={run_dir}", "--mp=1", "--density_thr=1", "--no_density"]
    log_path = os.path.join(window["folder"], "decks.log")
    problems = []
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=window["folder"],
                                    timeout=args.timeout)
        returncode = result.returncode
    except subprocess.TimeoutExpired:
        returncode = None
        problems.append(f"the decks took over {args.timeout:.0f} s")
    text = open(log_path, errors="replace").read()
    verdict = None
    if returncode == 1 and "Violations were detected" in text:
        verdict = "markers found"
    elif returncode == 0 and "No DRC violations detected" in text:
        verdict = "no markers"
    elif returncode is not None:
        problems.append(f"the deck runner ended with exit code {returncode} and no verdict")
    logs = [name for name in os.listdir(run_dir) if name.endswith(".log") and not name.startswith("drc_run_")]
    for deck in ("main", "sg13g2_maximal"):
        deck_logs = [name for name in logs if name.endswith(f"_{deck}.log")]
        if not deck_logs:
            problems.append(f"the deck {deck} left no log")
        elif "completed in" not in open(os.path.join(run_dir, deck_logs[0]), errors="replace").read():
            problems.append(f"the deck {deck} did not complete")
    reports = sorted(os.path.join(run_dir, name) for name in os.listdir(run_dir) if name.endswith(".lyrdb"))
    if not reports and returncode is not None:
        problems.append("no report written")
    return window, command, verdict, reports, problems


def extent(values):
    """Bounding box of a marker's values (polygon:, edge-pair:, edge: or box: text), in um."""
    points = []
    for text in values:
        body = text.split(":", 1)[1] if ":" in text else text
        for token in body.replace("(", " ").replace(")", " ").replace(";", " ").replace("|", " ").split():
            if "," in token:
                x, y = token.split(",", 1)
                points.append((float(x), float(y)))
    if not points:
        return None
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return min(xs), min(ys), max(xs), max(ys)


def markers(report, top):
    """Each marker of the report in the top cell's coordinates. A marker in a child cell is placed
    once for each of the cell's references, which the report gives against the top cell."""
    root = ElementTree.parse(report).getroot()
    placements = {top: [db.DCplxTrans()]}
    cells = root.find("cells")
    for cell in (cells if cells is not None else []):
        name = (cell.findtext("name") or "").strip()
        variant = (cell.findtext("variant") or "").strip()
        if variant:
            name = f"{name}:{variant}"
        for ref in cell.iter("ref"):
            parent = (ref.findtext("parent") or "").strip()
            if parent != top:
                raise ValueError(f"cell {name} is referenced from {parent}, not from {top}")
            placements.setdefault(name, []).append(db.DCplxTrans.from_s((ref.findtext("trans") or "").strip()))
    found = []
    items = root.find("items")
    for item in (items if items is not None else []):
        category = (item.findtext("category") or "").strip().strip("'")
        cell = (item.findtext("cell") or "").strip()
        box = extent([(value.text or "").strip() for value in item.iter("value")])
        if cell not in placements or box is None:
            found.append((category, None, cell))
            continue
        for trans in placements[cell]:
            found.append((category, db.DBox(*box).transformed(trans), cell))
    return found


def owns(owned, point, die):
    """Half-open ownership, closed at the die's right and top edges, so that each point of the
    frame has one owner."""
    right = point.x < owned.right or (owned.right >= die.right and point.x <= owned.right)
    top = point.y < owned.top or (owned.top >= die.top and point.y <= owned.top)
    return owned.left <= point.x and owned.bottom <= point.y and right and top


def same_box(first, second):
    return (abs(first.left - second.left) <= SAME_UM and abs(first.bottom - second.bottom) <= SAME_UM
            and abs(first.right - second.right) <= SAME_UM and abs(first.top - second.top) <= SAME_UM)


def main():
    args = parse_args()
    # the kit's runner works in each window's folder, so every path it gets is absolute
    args.gds = os.path.abspath(args.gds)
    args.work = os.path.abspath(args.work)
    args.report = os.path.abspath(args.report)
    os.makedirs(args.work, exist_ok=True)
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"pad_ring_drc: no cell {args.top} in {args.gds}")
    die = top.bbox()
    dbu = layout.dbu
    die_um = db.DBox(die.left * dbu, die.bottom * dbu, die.right * dbu, die.top * dbu)
    placed = [(instance.cell.name, instance.dcplx_trans, instance.dbbox()) for instance in top.each_inst()
              if instance.cell.name.startswith(PAD_CELL_PREFIXES)]
    seal = seal_ring_shapes(layout, top, die)
    windows, inner = cut_windows(args, layout, top, die, dbu, seal)
    alone = cut_cells(args, layout, top)
    lines = [f"pad_ring_drc: {args.gds}, top {args.top}",
             f"frame: die {die_um}" + (f", core-side line ({inner.left * dbu:.3f} {inner.bottom * dbu:.3f}) - "
                                       f"({inner.right * dbu:.3f} {inner.top * dbu:.3f})" if inner is not None else ""),
             f"windows: {len(windows)}, each cut with {MARGIN_UM:.0f} um round the part that it owns, with the whole "
             f"seal ring ({sum(region.count() for region in seal.values())} shapes)" if seal else
             f"windows: {len(windows)}, each cut with {MARGIN_UM:.0f} um round the part that it owns; the layout has no seal ring",
             f"cells run alone: {len(alone)} ({', '.join(window['cell'] for window in alone)})",
             "decks: the kit's run_drc.py --mp=1 --density_thr=1 --no_density (main tables and extra rules)"]
    failed = False
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.cores)) as pool:
        results = list(pool.map(lambda window: run_window(args, window), alone + windows))

    own = collections.defaultdict(list)
    for window, command, verdict, reports, problems in results[:len(alone)]:
        count = 0
        for report in reports:
            try:
                items = markers(report, window["top"])
            except (ElementTree.ParseError, ValueError) as error:
                problems.append(f"unreadable report {os.path.basename(report)} ({error})")
                continue
            for category, box, cell in items:
                if box is None:
                    problems.append(f"a marker of {category} in cell {cell} with no place in the cell")
                    continue
                own[window["cell"]].append((category, box))
                count += 1
        lines.append(f"cell {window['cell']} alone: {verdict or 'no verdict'}, {count} markers of its own"
                     + "".join(f"; FAIL {problem}" for problem in problems))
        failed = failed or bool(problems)

    counted = collections.Counter()
    cells_own = collections.Counter()
    seams = collections.Counter()
    outside = 0
    examples = collections.defaultdict(list)
    for window, command, verdict, reports, problems in results[len(alone):]:
        owned_count = 0
        for report in reports:
            try:
                items = markers(report, window["top"])
            except (ElementTree.ParseError, ValueError) as error:
                problems.append(f"unreadable report {os.path.basename(report)} ({error})")
                continue
            for category, box, cell in items:
                if box is None:
                    problems.append(f"a marker of {category} in cell {cell} with no place in the window")
                    continue
                if not owns(window["owned"], box.center(), die_um):
                    outside += 1
                    continue
                under = [(name, trans) for name, trans, bbox in placed if bbox.enlarged(1.0, 1.0).overlaps(box)]
                owner = next((name for name, trans in under
                              if any(rule == category and same_box(own_box.transformed(trans), box)
                                     for rule, own_box in own.get(name, []))), None)
                if owner is not None:
                    cells_own[(category, owner)] += 1
                    continue
                if (category.startswith(SEAM_RULE_PREFIX)
                        and any(name.startswith(BOND_PAD_PREFIX) and bbox.enlarged(SEAM_UM, SEAM_UM).overlaps(box)
                                for name, _, bbox in placed)
                        and any(name.startswith(IO_CELL_PREFIX) and bbox.overlaps(box) for name, _, bbox in placed)):
                    seams[category] += 1
                    continue
                owned_count += 1
                counted[category] += 1
                if len(examples[category]) < EXAMPLES:
                    examples[category].append("({:.3f}, {:.3f})".format(box.center().x, box.center().y))
        if verdict == "markers found" and not reports:
            problems.append("the runner found markers that no report holds")
        lines.append(f"window {window['index']:02d} owns {window['owned']}: {verdict or 'no verdict'}, "
                     f"{owned_count} markers counted" + "".join(f"; FAIL {problem}" for problem in problems))
        failed = failed or bool(problems)
    for category in sorted(counted):
        lines.append(f"FAIL {category}: {counted[category]} markers at {'; '.join(examples[category])} um")
    for (category, owner) in sorted(cells_own):
        lines.append(f"not counted, the cell's own (its run alone gives them): {category} in {owner}: "
                     f"{cells_own[(category, owner)]} markers")
    for category in sorted(seams):
        lines.append(f"not counted, as by the sign-off command: {category} where a bond pad meets its I/O cell: "
                     f"{seams[category]} markers")
    total = sum(counted.values())
    failed = failed or total > 0
    lines.append(f"pad_ring_drc: {total} markers counted, {sum(cells_own.values())} the cells' own, "
                 f"{sum(seams.values())} at bond pad seams, {outside} outside the windows' own parts: "
                 + ("FAIL" if failed else "PASS"))
    text = "\n".join(lines) + "\n"
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
