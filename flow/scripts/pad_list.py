#!/usr/bin/env python3
"""Pad list of the finished layout."""

import argparse
import csv
import os
import sys

CHECKS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "checks")
sys.path.insert(0, CHECKS)
import layout_reader as layout  # noqa: E402
from clock_targets import SIDES, SUPPLY_PADS, listed_pads  # noqa: E402

COLUMNS = ["instance", "signal", "side", "order", "cell", "bond_x_um", "bond_y_um"]


def is_pad(macro):
    return macro is not None and macro.kind.startswith("PAD") and macro.kind != "PAD SPACER"


def pad_signal(design, component):
    """The supply of a supply pad, the net of an analog supply pad, or the port at the pad pin."""
    if component.master in SUPPLY_PADS:
        return SUPPLY_PADS[component.master]
    pin_nets = design.pin_nets()
    core_side = pin_nets.get((component.name, "padres"))
    if core_side and design.nets[core_side].use in ("POWER", "GROUND"):
        return core_side
    return pin_nets.get((component.name, "pad"), "(unconnected)").replace("\\", "")


def nearest_side(design, box):
    die = design.die
    x = (box[0] + box[2]) / 2
    y = (box[1] + box[3]) / 2
    distances = {"south": y - die[1], "west": x - die[0], "north": die[3] - y, "east": die[2] - x}
    return min(distances, key=distances.get)


def bond_pad_of(pad, side, bond_pads):
    """The bond pad outside the pad's outer edge whose centre lies within the pad's width."""
    along = 0 if side in ("south", "north") else 1
    outer = {"south": (1, -1), "north": (3, 1), "west": (0, -1), "east": (2, 1)}[side]
    found = []
    for bond in bond_pads:
        centre = ((bond.box[0] + bond.box[2]) / 2, (bond.box[1] + bond.box[3]) / 2)
        across = centre[1 - along]
        beyond = (across - pad.box[outer[0]]) * outer[1] > 0
        if beyond and pad.box[along] <= centre[along] <= pad.box[along + 2]:
            found.append((abs(across - pad.box[outer[0]]), bond, centre))
    if not found:
        sys.exit(f"pad_list: no bond pad outside {pad.name}")
    _, bond, centre = min(found, key=lambda item: item[0])
    return bond, centre


def write_list(args):
    library = layout.Library()
    for path in args.lef:
        library.read(path)
    design = layout.Design(args.layout, library, read_wiring=False)
    missing = sorted({c.master for c in design.components.values() if c.master not in library.macros})
    if missing:
        sys.exit(f"pad_list: no LEF for {', '.join(missing)}")

    pads = [c for c in design.components.values() if is_pad(library.macros[c.master])]
    bond_pads = [c for c in design.components.values() if library.macros[c.master].kind.startswith("COVER")]
    if not pads:
        sys.exit(f"pad_list: {args.layout} has no pad cells")

    rows = []
    used = {}
    for pad in pads:
        side = nearest_side(design, pad.box)
        bond, centre = bond_pad_of(pad, side, bond_pads)
        if bond.name in used:
            sys.exit(f"pad_list: {used[bond.name]} and {pad.name} share the bond pad {bond.name}")
        used[bond.name] = pad.name
        position = (pad.box[0] + pad.box[2]) / 2 if side in ("south", "north") else (pad.box[1] + pad.box[3]) / 2
        rows.append({"instance": pad.name, "signal": pad_signal(design, pad), "side": side, "position": position,
                     "cell": pad.master, "bond_x_um": f"{design.microns(centre[0]):.3f}",
                     "bond_y_um": f"{design.microns(centre[1]):.3f}"})

    # South and north count from west to east, west and east from south to north.
    ordered = []
    for side in SIDES:
        on_side = sorted((row for row in rows if row["side"] == side), key=lambda row: row["position"])
        for order, row in enumerate(on_side, 1):
            row["order"] = order
            ordered.append(row)
    with open(args.out, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=COLUMNS, extrasaction="ignore")
        writer.writeheader()
        writer.writerows(ordered)
    print(f"pad_list: {len(ordered)} pads of {args.layout} in {args.out}, "
          + ", ".join(f"{sum(row['side'] == side for row in ordered)} {side}" for side in SIDES))


def read_list(path):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != COLUMNS:
            sys.exit(f"pad_list: {path} has the columns {reader.fieldnames}, not {COLUMNS}")
        rows = list(reader)
    sides = {side: [] for side in SIDES}
    for number, row in enumerate(rows, 2):
        if row["side"] not in sides or not row["order"].isdigit():
            sys.exit(f"pad_list: {path} line {number} cannot be read: {row}")
        sides[row["side"]].append(row)
    for side, found in sides.items():
        found.sort(key=lambda row: int(row["order"]))
        if [int(row["order"]) for row in found] != list(range(1, len(found) + 1)):
            sys.exit(f"pad_list: the {side} side of {path} does not count 1 to {len(found)}")
    return sides


def compare(args):
    placed = read_list(args.pads)
    wanted = listed_pads(args.notes)
    lines = [f"pad list {args.pads} against the pad list of {args.notes}"]
    passed = failed = 0
    for side in SIDES:
        found = placed[side]
        listed = wanted[side]
        differences = []
        for index in range(max(len(found), len(listed))):
            here = found[index] if index < len(found) else None
            signal = here["signal"] if here else "(no pad)"
            expected = listed[index] if index < len(listed) else "(none listed)"
            if signal != expected:
                instance = f" ({here['instance']})" if here else ""
                differences.append(f"  {index + 1:>2}  placed {signal}{instance}, listed {expected}")
        if differences:
            failed += 1
            lines.append(f"FAIL {side}: {len(differences)} of {max(len(found), len(listed))} places differ")
            lines += differences
        else:
            passed += 1
            lines.append(f"PASS {side}: {len(found)} pads in the listed order")
    lines.append(f"{passed} passed, {failed} failed")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    sys.exit(1 if failed else 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    writing = commands.add_parser("write", help="write the pad list of a finished DEF")
    writing.add_argument("--def", dest="layout", required=True)
    writing.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell and pad LEFs")
    writing.add_argument("--out", required=True, help="CSV file")
    comparing = commands.add_parser("compare", help="compare a pad list with the integration notes")
    comparing.add_argument("--pads", required=True, help="CSV file from write")
    comparing.add_argument("--notes", required=True, help="the integration notes")
    comparing.add_argument("--report", help="also write the comparison to this file")
    args = parser.parse_args()
    if args.command == "write":
        write_list(args)
    else:
        for path in (args.pads, args.notes):
            if not os.path.isfile(path):
                sys.exit(f"pad_list: cannot read {path}")
        compare(args)


if __name__ == "__main__":
    main()
