#!/usr/bin/env python3
"""Layer by layer comparison of two GDS files, or of a build with committed fingerprint tables."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layer_fingerprint as fingerprint  # noqa: E402

# A layer's reticle is drawn from these purposes. Pins, resistor and boundary markers and the
# nofill blocks are not, but they come from the same cells and wires, so outside the allowed
# layers they must stay equal too. Texts never make a mask and only get reported.
MASK_PURPOSES = {"drawing", "mask", "filler", "slit"}


def load(path, top, layer_names, threads):
    if not os.path.exists(path):
        sys.exit(f"mask_compare: {path} does not exist")
    if path.endswith(".tsv"):
        meta, rows = fingerprint.read_table(path)
    else:
        meta, rows = fingerprint.gds_fingerprint(path, top, layer_names, threads)
    return meta, {(row["layer"], row["datatype"]): row for row in rows}


def empty_row(layer, datatype, other):
    return {"layer": layer, "datatype": datatype, "name": other["name"], "purpose": other["purpose"],
            "shapes": 0, "area_um2": "0.000000", "shape_hash": "", "texts": 0, "text_hash": ""}


def pair(before, after):
    return f"{before}" if before == after else f"{before} -> {after}"


def layer_table(before, after, allowed):
    """One line per layer and datatype, and the names of the layers whose shapes changed."""
    lines = [f"{'layer':<12} {'purpose':<9} {'gds':<7} {'shapes':>21}  {'area um2':>33}  {'texts':>19}  verdict"]
    changed, refused, labels = [], [], []
    for key in sorted(set(before) | set(after)):
        old = before.get(key) or empty_row(*key, after[key])
        new = after.get(key) or empty_row(*key, before[key])
        name, purpose = new["name"], new["purpose"]
        shapes_equal = old["shapes"] == new["shapes"] and (old["shapes"] == 0 or old["shape_hash"] == new["shape_hash"])
        texts_equal = old["texts"] == new["texts"] and (old["texts"] == 0 or old["text_hash"] == new["text_hash"])
        if not shapes_equal and name in allowed:
            verdict = "changed, allowed"
            changed.append((name, purpose))
        elif not shapes_equal:
            verdict = "CHANGED"
            refused.append((name, purpose))
        elif not texts_equal:
            verdict = "labels changed"
            labels.append((name, purpose))
        else:
            verdict = "equal"
        gds = f"{key[0]}/{key[1]}"
        lines.append(f"{name:<12} {purpose:<9} {gds:<7} {pair(old['shapes'], new['shapes']):>21}  "
                     f"{pair(old['area_um2'], new['area_um2']):>33}  {pair(old['texts'], new['texts']):>19}  {verdict}")
    return lines, changed, refused, labels


def mask_names(entries):
    names = []
    for name, purpose in entries:
        if purpose in MASK_PURPOSES and name not in names:
            names.append(name)
    return names


def listed(entries):
    return ", ".join(f"{name} {purpose}" for name, purpose in entries) or "none"


def compare_masks(args):
    allowed = set(args.allow)
    before_meta, before = load(args.before, args.top, args.layer_names, args.threads)
    after_meta, after = load(args.after, args.top, args.layer_names, args.threads)
    known = {name for name, _ in fingerprint.kit_layer_names(args.layer_names).values()}
    known |= {row["name"] for row in list(before.values()) + list(after.values())}
    unknown = sorted(allowed - known)
    if unknown:
        sys.exit(f"mask_compare: the kit has no layer {', '.join(unknown)}")
    if before_meta.get("dbu_um") != after_meta.get("dbu_um"):
        sys.exit(f"mask_compare: database units differ ({before_meta.get('dbu_um')} against {after_meta.get('dbu_um')})")

    lines, changed, refused, labels = layer_table(before, after, allowed)
    lines.append("")
    lines.append(f"before: {args.before}")
    lines.append(f"after: {args.after}")
    lines.append(f"allowed layers: {' '.join(sorted(allowed)) or 'none'}")
    lines.append(f"changed masks: {' '.join(mask_names(changed + refused)) or 'none'}")
    lines.append(f"changed allowed layers: {listed(changed)}")
    lines.append(f"changed held layers: {listed(refused)}")
    lines.append(f"changed labels only: {listed(labels)}")
    verdict = "FAIL" if refused else "PASS"
    lines.append(f"mask comparison: {verdict}")
    return lines, 1 if refused else 0


def compare_reference(args):
    """Every GDS layer, texts included, and every DEF figure must equal the committed ones."""
    lines, differences = [], 0
    reference_gds = os.path.join(args.reference, "munnar_chip.gds.tsv")
    reference_def = os.path.join(args.reference, "final.def.tsv")

    if not os.path.exists(args.layout):
        sys.exit(f"mask_compare: {args.layout} does not exist")
    reference_meta, reference = load(reference_gds, None, None, 1)
    build_meta, build = load(args.gds, args.top, args.layer_names, args.threads)
    table, changed, refused, labels = layer_table(reference, build, set())
    lines += table
    for key in ("top", "dbu_um"):
        if reference_meta.get(key) != build_meta.get(key):
            lines.append(f"GDS {key}: {reference_meta.get(key)} in the reference, {build_meta.get(key)} in the build")
            differences += 1
    differences += len(refused) + len(labels)

    lines.append("")
    lines.append(f"{'item':<13} {'count':>15}  {'hash':<32}  verdict")
    if not os.path.exists(reference_def):
        sys.exit(f"mask_compare: {reference_def} does not exist")
    _, reference_items = fingerprint.read_table(reference_def)
    _, build_items = fingerprint.def_fingerprint(args.layout)
    build_items = {item["item"]: item for item in build_items}
    for item in reference_items:
        mine = build_items.pop(item["item"], {"count": 0, "hash": "missing", "detail": ""})
        equal = mine["count"] == item["count"] and mine["hash"] == item["hash"]
        differences += not equal
        lines.append(f"{item['item']:<13} {pair(item['count'], mine['count']):>15}  {mine['hash']:<32}  "
                     f"{'equal' if equal else 'DIFFERS'}")
    for name in build_items:
        lines.append(f"{name:<13} not in the reference")
        differences += 1

    lines.append("")
    lines.append(f"reference: {args.reference}")
    lines.append(f"build: {args.gds} and {args.layout}")
    lines.append(f"differing GDS layers: {listed(refused + labels)}")
    lines.append(f"reference check: {'FAIL' if differences else 'PASS'} ({differences} differences)")
    return lines, 1 if differences else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="munnar_chip")
    parser.add_argument("--layer-names", default=fingerprint.KIT_LAYERS)
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--report", help="also write the report here")
    modes = parser.add_subparsers(dest="mode", required=True)

    masks = modes.add_parser("masks", help="two GDS files or their fingerprint tables, layer by layer")
    masks.add_argument("before")
    masks.add_argument("after")
    masks.add_argument("--allow", nargs="*", default=[], metavar="LAYER",
                       help="kit layer names that may change, every datatype of them")

    reference = modes.add_parser("reference", help="a build against the committed fingerprints, exactly")
    reference.add_argument("--reference", required=True, help="folder of the committed fingerprint tables")
    reference.add_argument("--gds", required=True)
    reference.add_argument("--def", dest="layout", required=True)

    args = parser.parse_args()
    lines, status = compare_masks(args) if args.mode == "masks" else compare_reference(args)
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as handle:
            handle.write(text)
    sys.exit(status)


if __name__ == "__main__":
    main()
