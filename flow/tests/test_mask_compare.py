#!/usr/bin/env python3
"""The mask comparison must fail on one moved base-layer shape and pass a Metal2 change as allowed."""

import argparse
import os
import re
import subprocess
import sys

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import klayout.db as db  # noqa: E402

SCRIPTS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts")
sys.path.insert(0, SCRIPTS)
import layer_fingerprint as fingerprint  # noqa: E402

ALLOWED = ["Metal1", "Metal2", "Metal3", "Via1", "Via2"]
ACTIV = (1, 0)
GATPOLY = (5, 0)
METAL2 = (10, 0)
STEP = 100
ROW = re.compile(r"^(\S+)\s+(\S+)\s+(\d+)/(\d+)\s.*?\s(equal|changed, allowed|CHANGED|labels changed)$", re.M)
DEF_ROW = re.compile(r"^(\w+)\s.*\s(equal|DIFFERS)$", re.M)


# a small chip of the kit's layers

def small_chip(path):
    layout = db.Layout()
    layout.dbu = 0.001

    def box(cell, layer, *corners):
        cell.shapes(layout.layer(*layer)).insert(db.Box(*corners))

    inverter = layout.create_cell("inverter")
    box(inverter, (1, 0), 0, 0, 2000, 1000)
    box(inverter, (1, 0), 0, 2000, 2000, 3000)
    outline = [(900, -200), (900, 3200), (1100, 3200), (1100, 1600), (1500, 1600), (1500, -200)]
    inverter.shapes(layout.layer(*GATPOLY)).insert(db.Polygon([db.Point(x, y) for x, y in outline]))
    box(inverter, GATPOLY, 300, -200, 500, 3200)
    for x, y in [(200, 300), (1600, 300), (200, 2300), (1600, 2300)]:
        box(inverter, (6, 0), x, y, x + 160, y + 160)
    inverter.shapes(layout.layer(8, 0)).insert(db.Path([db.Point(280, 380), db.Point(280, 2380)], 300))
    box(inverter, (8, 2), 1500, 200, 1900, 600)
    inverter.shapes(layout.layer(8, 25)).insert(db.Text("A", db.Trans(1700, 400)))
    box(inverter, (31, 0), -300, 1800, 2300, 3600)

    via = layout.create_cell("via12")
    box(via, (19, 0), -95, -95, 95, 95)
    box(via, (8, 0), -150, -150, 150, 150)
    box(via, METAL2, -150, -150, 150, 150)

    front_fill = layout.create_cell("fill_front")
    box(front_fill, (1, 22), 500, 600, 4100, 4200)
    box(front_fill, (5, 22), 1000, 400, 3600, 4400)
    metal_fill = layout.create_cell("fill_metal2")
    box(metal_fill, (10, 22), 225, 225, 3825, 3825)

    # every orientation, an array, vias, wires, labels and fill
    top = layout.create_cell("munnar_chip")
    for code, x, y in [(0, 0, 0), (4, 5000, 4000), (2, 12000, 4000), (6, 15000, 0), (1, 30000, 30000)]:
        top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(code % 4, code >= 4, x, y)))
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(20000, 0), db.Vector(4000, 0), db.Vector(0, 5000), 3, 2))
    for x, y in [(280, 380), (5280, 3620), (20280, 380)]:
        top.insert(db.CellInstArray(via.cell_index(), db.Trans(x, y)))
    top.shapes(layout.layer(*METAL2)).insert(db.Path([db.Point(280, 380), db.Point(5280, 380), db.Point(5280, 3620)], 200))
    top.shapes(layout.layer(*METAL2)).insert(db.Path([db.Point(5280, 3620), db.Point(20280, 3620), db.Point(20280, 380)], 200))
    top.shapes(layout.layer(10, 25)).insert(db.Text("net_a", db.Trans(5280, 380)))
    box(top, (29, 0), 19905, 3525, 20095, 3715)
    box(top, (30, 0), 19800, 3400, 20400, 9000)
    box(top, (50, 0), 0, 12000, 40000, 12400)
    box(top, (67, 0), 0, 14000, 40000, 16000)
    top.shapes(layout.layer(67, 25)).insert(db.Text("VDD", db.Trans(1000, 15000)))
    box(top, (126, 0), 0, 20000, 40000, 26000)
    top.insert(db.CellInstArray(front_fill.cell_index(), db.Trans(0, 40000), db.Vector(4600, 0), db.Vector(0, 4800), 5, 4))
    top.insert(db.CellInstArray(metal_fill.cell_index(), db.Trans(0, 60000), db.Vector(4050, 0), db.Vector(0, 4050), 10, 3))
    box(top, (189, 4), -1000, -1000, 50000, 80000)
    write(layout, path)


def small_layout(path):
    components = [("u1", "sg13g2_inv_1", 1000, 2000, "N"), ("u2", "sg13g2_inv_1", 5000, 2000, "FS"),
                  ("u3", "sg13g2_nand2_1", 9000, 2000, "N"), ("fill_1", "sg13g2_fill_2", 13000, 2000, "N")]
    with open(path, "w") as handle:
        handle.write("VERSION 5.8 ;\nDESIGN munnar_chip ;\nUNITS DISTANCE MICRONS 1000 ;\n"
                     "DIEAREA ( 0 0 ) ( 50000 80000 ) ;\n"
                     "ROW ROW_0 CoreSite 1000 2000 N DO 40 BY 1 STEP 480 0 ;\n"
                     "ROW ROW_1 CoreSite 1000 5780 FS DO 40 BY 1 STEP 480 0 ;\n")
        handle.write(f"COMPONENTS {len(components)} ;\n")
        for name, master, x, y, orientation in components:
            handle.write(f"    - {name} {master} + PLACED ( {x} {y} ) {orientation} ;\n")
        handle.write("END COMPONENTS\nPINS 1 ;\n    - clear + NET clear + DIRECTION INPUT + USE SIGNAL\n"
                     "      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 3000 ) N ;\nEND PINS\n")
        handle.write("NETS 2 ;\n    - clear ( PIN clear ) ( u1 A )\n      + USE SIGNAL\n"
                     "      + ROUTED Metal2 ( 0 3000 ) ( 1200 * ) ;\n"
                     "    - pulse ( u1 Y ) ( u2 A ) ( u3 B ) + USE SIGNAL ;\nEND NETS\nEND DESIGN\n")


# changed copies

def write(layout, path):
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.write_context_info = False
    layout.write(path, options)


def reordered_copy(source, path, top_name):
    """The same chip with its cells, instances and shapes in reverse order and one cell placement drawn flat."""
    layout = db.Layout()
    layout.read(source)
    copy = db.Layout()
    copy.dbu = layout.dbu
    indexes = {}
    for cell in reversed(list(layout.each_cell())):
        indexes[cell.cell_index()] = copy.create_cell(cell.name).cell_index()
    for cell in layout.each_cell():
        target = copy.cell(indexes[cell.cell_index()])
        for layer in reversed(list(layout.layer_indexes())):
            shapes = list(cell.shapes(layer).each())
            if shapes:
                into = target.shapes(copy.layer(layout.get_info(layer)))
                for shape in reversed(shapes):
                    into.insert(shape)
        for instance in reversed(list(cell.each_inst())):
            array = instance.cell_inst
            array.cell_index = indexes[instance.cell_index]
            target.insert(array)
    top = copy.cell(top_name)
    placed = placement_with_gates(copy, top)
    flattened = f"{placed.cell.name} at {placed.trans}"
    placed.flatten()
    write(copy, path)
    return flattened


def gates(layout, cell):
    """The cell's GatPoly shapes that cross its Activ."""
    active = db.Region(cell.shapes(layout.find_layer(*ACTIV)))
    return [shape for shape in cell.shapes(layout.find_layer(*GATPOLY)).each()
            if not (db.Region(shape.polygon) & active).is_empty()]


def placement_with_gates(layout, top):
    """The single placement nearest the origin of a cell that draws transistors."""
    with_gates = {}
    candidates = []
    for instance in top.each_inst():
        if instance.is_regular_array():
            continue
        if instance.cell_index not in with_gates:
            with_gates[instance.cell_index] = bool(gates(layout, instance.cell))
        if with_gates[instance.cell_index]:
            candidates.append(instance)
    return min(candidates, key=lambda instance: (instance.trans.disp.x, instance.trans.disp.y, instance.cell.name))


def moved_gate_copy(source, path, top_name):
    """One gate of one placed cell moved, through a private copy of that cell."""
    layout = db.Layout()
    layout.read(source)
    top = layout.cell(top_name)
    placed = placement_with_gates(layout, top)
    original = placed.cell
    private = layout.create_cell(f"{original.name}_moved")
    private.copy_shapes(original)
    private.copy_instances(original)
    shape = min(gates(layout, private), key=lambda shape: (shape.bbox().left, shape.bbox().bottom))
    before = shape.bbox()
    shape.transform(db.Trans(STEP, 0))
    placed.cell_index = private.cell_index()
    write(layout, path)
    return f"GatPoly shape {before} of {original.name} at {placed.trans}"


def top_shape_copy(source, path, top_name, layer):
    """One shape of the top cell moved."""
    layout = db.Layout()
    layout.read(source)
    shapes = layout.cell(top_name).shapes(layout.find_layer(*layer))
    shape = min((shape for shape in shapes.each() if not shape.is_text()),
                key=lambda shape: (shape.bbox().left, shape.bbox().bottom))
    before = shape.bbox()
    shape.transform(db.Trans(STEP, 0))
    write(layout, path)
    return f"{layer[0]}/{layer[1]} shape {before}"


def label_copy(source, path, top_name):
    """One pin text of a held layer in the top cell renamed."""
    layout = db.Layout()
    layout.read(source)
    names = fingerprint.kit_layer_names(fingerprint.KIT_LAYERS)
    top = layout.cell(top_name)
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        name, purpose = names.get((info.layer, info.datatype), ("", ""))
        if name in ALLOWED or purpose != "text":
            continue
        texts = [shape for shape in top.shapes(layer).each() if shape.is_text()]
        if texts:
            text = min(texts, key=lambda shape: (shape.text.x, shape.text.y))
            old = text.text_string
            text.text_string = old + "_renamed"
            write(layout, path)
            return f"text {old} on {info.layer}/{info.datatype}"
    sys.exit("test_mask_compare: the top cell has no pin text on a held layer")


def moved_component(source, path):
    text = open(source).read()
    section = text.index("\nCOMPONENTS ")
    place = re.compile(r"\+ PLACED \( (-?\d+) (-?\d+) \)").search(text, section)
    moved = f"+ PLACED ( {int(place.group(1)) + STEP} {place.group(2)} )"
    open(path, "w").write(text[:place.start()] + moved + text[place.end():])
    return place.group(0)


def changed_connection(source, path):
    """The first pin of the first net renamed, as if it were hooked to another pin."""
    text = open(source).read()
    section = text.index("\nNETS ")
    pin = re.compile(r"\( (?!PIN )(\S+) (\S+) \)").search(text, section)
    changed = f"( {pin.group(1)} {pin.group(2)}_other )"
    open(path, "w").write(text[:pin.start()] + changed + text[pin.end():])
    return pin.group(0)


# running the comparison

def compare(threads, *words):
    command = [sys.executable, os.path.join(SCRIPTS, "mask_compare.py"), "--threads", str(threads), *words]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout, result.stderr


def verdicts(report):
    return {(match.group(1), match.group(2)): match.group(5) for match in ROW.finditer(report)}


def not_equal(report):
    return {key: verdict for key, verdict in verdicts(report).items() if verdict != "equal"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--gds", help="a finished chip to run on (default: a small chip made here)")
    parser.add_argument("--def", dest="layout", help="its DEF (default: a small one made here)")
    parser.add_argument("--top", default="munnar_chip")
    parser.add_argument("--threads", type=int, default=1)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    def work(name):
        return os.path.join(args.work, name)

    original = args.gds
    if original is None:
        original = work("small_chip.gds")
        small_chip(original)
    original_def = args.layout
    if original_def is None:
        original_def = work("small_chip.def")
        small_layout(original_def)

    results = []

    def check(name, passed, detail, report=None):
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
        if report is not None:
            with open(work(f"{name}.rpt"), "w") as handle:
                handle.write(report)

    # reference tables of the original
    reference = work("reference")
    os.makedirs(reference, exist_ok=True)
    meta, rows = fingerprint.gds_fingerprint(original, args.top, threads=args.threads)
    fingerprint.write_table(os.path.join(reference, "munnar_chip.gds.tsv"), "Generated by the mask comparison test.",
                            meta, fingerprint.GDS_COLUMNS, rows)
    meta, items = fingerprint.def_fingerprint(original_def)
    fingerprint.write_table(os.path.join(reference, "final.def.tsv"), "Generated by the mask comparison test.",
                            meta, fingerprint.DEF_COLUMNS, items)
    table = os.path.join(reference, "munnar_chip.gds.tsv")
    layers = len(rows)

    # the same chip written in another order
    reordered = work("reordered.gds")
    flattened = reordered_copy(original, reordered, args.top)
    code, report, errors = compare(args.threads, "masks", original, reordered, "--allow", *ALLOWED)
    found = verdicts(report)
    check("reordered", code == 0 and len(found) == layers and not not_equal(report),
          f"cells, instances and shapes reversed and {flattened} drawn flat: exit {code}, "
          f"{sum(verdict == 'equal' for verdict in found.values())} of {layers} layers equal", report + errors)

    # one GatPoly shape moved by 0.1 um
    moved = work("moved_gate.gds")
    what = moved_gate_copy(original, moved, args.top)
    code, report, errors = compare(args.threads, "masks", table, moved, "--allow", *ALLOWED)
    changed = not_equal(report)
    check("moved_gate", code == 1 and changed == {("GatPoly", "drawing"): "CHANGED"}
          and "mask comparison: FAIL" in report,
          f"{what} moved by {STEP} nm: exit {code}, not equal: {changed}", report + errors)

    # one Metal2 wire moved by 0.1 um
    metal2 = work("moved_metal2.gds")
    what = top_shape_copy(original, metal2, args.top, METAL2)
    code, report, errors = compare(args.threads, "masks", table, metal2, "--allow", *ALLOWED)
    changed = not_equal(report)
    check("moved_metal2", code == 0 and changed == {("Metal2", "drawing"): "changed, allowed"}
          and "changed masks: Metal2\n" in report and "mask comparison: PASS" in report,
          f"{what} moved by {STEP} nm: exit {code}, not equal: {changed}", report + errors)

    # the same wire with Metal2 held
    code, report, errors = compare(args.threads, "masks", table, metal2, "--allow", "Metal1")
    changed = not_equal(report)
    check("moved_metal2_held", code == 1 and changed == {("Metal2", "drawing"): "CHANGED"},
          f"the same with only Metal1 allowed: exit {code}, not equal: {changed}", report + errors)

    # a label of a held layer renamed
    label = work("renamed_label.gds")
    what = label_copy(original, label, args.top)
    code, report, errors = compare(args.threads, "masks", table, label, "--allow", *ALLOWED)
    relabelled = not_equal(report)
    check("renamed_label", code == 0 and list(relabelled.values()) == ["labels changed"],
          f"{what} renamed: exit {code}, not equal: {relabelled}", report + errors)

    # reference check: the original, the moved gate, the label, a moved cell and a changed connection
    cases = [("reference_same", original, original_def, 0, set(), set()),
             ("reference_moved_gate", moved, original_def, 1, {("GatPoly", "drawing")}, set()),
             ("reference_renamed_label", label, original_def, 1, set(relabelled), set())]
    moved_def = work("moved_component.def")
    what_moved = moved_component(original_def, moved_def)
    cases.append(("reference_moved_cell", original, moved_def, 1, set(), {"components"}))
    changed_def = work("changed_connection.def")
    what_changed = changed_connection(original_def, changed_def)
    cases.append(("reference_changed_connection", original, changed_def, 1, set(), {"nets"}))
    notes = {"reference_moved_cell": f"{what_moved} moved by {STEP}",
             "reference_changed_connection": f"{what_changed} rehooked"}
    for name, gds, layout, expected, layers_off, items_off in cases:
        code, report, errors = compare(args.threads, "reference", "--reference", reference, "--gds", gds, "--def", layout)
        differing = {match.group(1) for match in DEF_ROW.finditer(report) if match.group(2) == "DIFFERS"}
        passed = (code == expected and set(not_equal(report)) == layers_off and differing == items_off
                  and f"reference check: {'FAIL' if expected else 'PASS'}" in report)
        check(name, passed, f"{notes.get(name, os.path.basename(gds))}: exit {code}, "
              f"layers {sorted(not_equal(report))}, DEF {sorted(differing)}", report + errors)

    print(f"{sum(results)} passed, {len(results) - sum(results)} failed")
    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()
