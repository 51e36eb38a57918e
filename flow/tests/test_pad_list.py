#!/usr/bin/env python3
"""The pad list comparison must fail on two swapped pads and refuse notes without a pad list."""

import argparse
import os
import re
import subprocess
import sys

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts", "pad_list.py")
VERDICT = re.compile(r"^\d+ passed, \d+ failed$", re.M)


def pad_list(*words):
    result = subprocess.run([sys.executable, SCRIPT, *words], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def verdicts(text):
    return {side: verdict for verdict, side in re.findall(r"^(PASS|FAIL) (\w+):", text, re.M)}


def swap_pads(text, first, second):
    """Exchange the places of two pad cells."""
    pattern = r"^(\s*- {}\s+\S+ \+ (?:FIXED|PLACED) )(\( -?\d+ -?\d+ \) \S+)"
    one = re.search(pattern.format(re.escape(first)), text, re.M)
    two = re.search(pattern.format(re.escape(second)), text, re.M)
    if one is None or two is None:
        sys.exit(f"the good layout lacks the pad {first} or {second}")
    text = text[:one.start(2)] + two.group(2) + text[one.end(2):]
    two = re.search(pattern.format(re.escape(second)), text, re.M)
    return text[:two.start(2)] + one.group(2) + text[two.end(2):]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--notes", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    lefs = [word for lef in args.lef for word in ("--lef", lef)]
    errors = []

    # good layout: a side that matches the notes takes the swap
    good_list = os.path.join(args.work, "good.csv")
    code, out = pad_list("write", "--def", args.layout, *lefs, "--out", good_list)
    if code != 0:
        sys.exit(f"pad_list could not write the list of the good layout (exit {code}):\n{out}")
    code, good = pad_list("compare", "--pads", good_list, "--notes", args.notes)
    if code not in (0, 1) or not VERDICT.search(good):
        sys.exit(f"pad_list could not compare the good layout (exit {code}):\n{good}")
    print(good, end="")
    good_verdicts = verdicts(good)
    matching = [side for side, verdict in good_verdicts.items() if verdict == "PASS"]
    if not matching:
        sys.exit("no side of the good layout matches the notes, so a swap cannot be told from it")
    side = matching[0]
    rows = [line.split(",") for line in open(good_list).read().splitlines()[1:]]
    on_side = [row for row in rows if row[2] == side]
    first, second = next((one, two) for one, two in zip(on_side, on_side[1:]) if one[1] != two[1])

    # two neighbours on that side swapped in a copy of the layout
    swapped_layout = os.path.join(args.work, "swapped_pads.def")
    with open(swapped_layout, "w") as handle:
        handle.write(swap_pads(open(args.layout).read(), first[0], second[0]))
    swapped_list = os.path.join(args.work, "swapped.csv")
    code, out = pad_list("write", "--def", swapped_layout, *lefs, "--out", swapped_list)
    if code != 0:
        sys.exit(f"pad_list could not write the list of the swapped layout (exit {code}):\n{out}")
    code, swapped = pad_list("compare", "--pads", swapped_list, "--notes", args.notes)
    print(swapped, end="")
    wanted = [rf"^\s+{first[3]}\s+placed {re.escape(second[1])} \({re.escape(second[0])}\), listed {re.escape(first[1])}$",
              rf"^\s+{second[3]}\s+placed {re.escape(first[1])} \({re.escape(first[0])}\), listed {re.escape(second[1])}$"]
    others = {name: verdict for name, verdict in verdicts(swapped).items() if name != side}
    if code != 1 or verdicts(swapped).get(side) != "FAIL" or not all(re.search(line, swapped, re.M) for line in wanted):
        errors.append(f"{first[0]} and {second[0]} swapped: exit {code}, no failure of the {side} side at both places")
    elif others != {name: verdict for name, verdict in good_verdicts.items() if name != side}:
        errors.append(f"{first[0]} and {second[0]} swapped: the other sides changed verdict")
    else:
        print(f"{first[0]} and {second[0]} swapped: the {side} side fails at places {first[3]} and {second[3]}")

    # notes without a pad list
    bare_notes = os.path.join(args.work, "no_pad_list.rst")
    with open(bare_notes, "w") as handle:
        handle.write(open(args.notes).read().replace("Pad list\n", "Pads\n"))
    code, out = pad_list("compare", "--pads", good_list, "--notes", bare_notes)
    if code == 0 or VERDICT.search(out):
        errors.append(f"notes without a pad list: exit {code}, compared all the same")
    else:
        print(f"notes without a pad list: refused ({out.strip()})")

    for error in errors:
        print(error)
    print("test_pad_list:", "fail" if errors else "pass")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
