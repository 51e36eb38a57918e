#!/usr/bin/env python3
"""The PHY keep-out check must fail on spoiled layouts."""

import argparse
import os
import re
import subprocess
import sys

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "phy_keepout.py")


def run_check(layout, lefs):
    command = [sys.executable, CHECK, "--def", layout] + [word for lef in lefs for word in ("--lef", lef)]
    result = subprocess.run(command, capture_output=True, text=True)
    failures = [line[5:] for line in result.stdout.splitlines() if line.startswith("FAIL ")]
    closing = result.stdout.strip().splitlines()[-1] if result.stdout.strip() else ""
    return result.returncode, failures, closing, result.stdout + result.stderr


def phy_place(text):
    found = re.search(r"^\s*- u_phy csi_dphy_rx \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M)
    if found is None:
        sys.exit("the good layout has no placed u_phy")
    return int(found.group(1)), int(found.group(2))


def statement_span(text, section, name):
    """Start and end (after its ';') of a net's statement in one section of a DEF."""
    start = text.index(f"\n{section} ")
    stop = text.index(f"\nEND {section}", start)
    found = re.compile(rf"^\s*- {re.escape(name)} ", re.M).search(text, start, stop)
    if found is None:
        sys.exit(f"the good layout has no {name} in {section}")
    return found.start(), text.index(";", found.start()) + 1


def add_wiring(text, section, name, clause):
    start, end = statement_span(text, section, name)
    return text[:end - 1] + clause + " " + text[end - 1:]


def phy_moved(text, phy_x, phy_y):
    return re.sub(r"(- u_phy csi_dphy_rx \+ (?:PLACED|FIXED) \( -?\d+ )(-?\d+)", rf"\g<1>{phy_y + 10000}", text, count=1)


def cell_in_keepout(text, phy_x, phy_y):
    found = re.search(r"^(\s*- \S+ sg13g2_(?!IOPad|Filler|Corner)\S+ .*\+ PLACED \( )(-?\d+) (-?\d+)( \) \S+)", text, re.M)
    moved = f"{found.group(1)}{phy_x - 15000} {phy_y + 100000}{found.group(4)}"
    return text[:found.start()] + moved + text[found.end():]


def stripe_across(text, phy_x, phy_y):
    y = phy_y + 150000
    clause = f"\n      + ROUTED TopMetal2 6000 + SHAPE STRIPE ( {phy_x - 100000} {y} ) ( {phy_x + 520000} {y} )"
    return add_wiring(text, "SPECIALNETS", "VDD", clause)


def signal_across(text, phy_x, phy_y):
    nets = text[text.index("\nNETS "):]
    found = re.search(r"^\s*- (\S+) \((?![^;]*u_phy )[^;]*\+ USE SIGNAL ;", nets, re.M)
    y = phy_y + 200000
    clause = f"\n      + ROUTED Metal4 ( {phy_x - 40000} {y} ) ( {phy_x + 460000} {y} )"
    return add_wiring(text, "NETS", found.group(1), clause)


def vdda_joins_vdd(text, phy_x, phy_y):
    start, end = statement_span(text, "SPECIALNETS", "VDDA")
    jog = re.search(r"ROUTED Metal3 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text[start:end])
    if jog is None:
        sys.exit("the good layout has no Metal3 wire on VDDA")
    x = (int(jog.group(2)) + int(jog.group(4))) // 2
    y = int(jog.group(3))
    clause = f"\n      + ROUTED Metal3 2000 + SHAPE STRIPE ( {x} {y - 5000} ) ( {x} {y + 5000} )"
    return add_wiring(text, "SPECIALNETS", "VDD", clause)


def vdda_foreign_pin(text, phy_x, phy_y):
    nets = text[text.index("\nNETS "):]
    section = "NETS" if re.search(r"^\s*- VDDA ", nets, re.M) else "SPECIALNETS"
    start, end = statement_span(text, section, "VDDA")
    pad = re.search(r"^\s*- (pad_vdd_\w+\.io_cell) sg13g2_IOPadVdd ", text, re.M)
    if pad is None:
        sys.exit("the good layout has no core supply pad")
    head = text.index("(", start)
    return text[:head] + f"( {pad.group(1)} vdd ) " + text[head:]


def lane_with_cell(text, phy_x, phy_y):
    nets = text.index("\nSPECIALNETS ")
    lane = re.compile(r"^\s*- \S+ [^;]*\( (?:u_phy|\*) d0_p \)", re.M).search(text, nets)
    buffer = re.search(r"^\s*- (\S+) sg13g2_buf_\d+ ", text, re.M)
    if lane is None or buffer is None:
        sys.exit("the good layout has no net on u_phy/d0_p or no buffer")
    head = text.index("(", lane.start())
    return text[:head] + f"( {buffer.group(1)} X ) " + text[head:]


CASES = [
    ("PHY 10 um too far north", phy_moved, r"^PHY placement: .* 3[45]\.\d+ um inside the core's south edge"),
    ("cell moved into the keep-out", cell_in_keepout, r"^instances in keep-out: 1 instances"),
    ("VDD stripe across the keep-out", stripe_across, r"^supply and special wiring in keep-out: 1 shapes .*VDD wire on TopMetal2"),
    ("signal wire across the keep-out", signal_across, r"^signal nets in keep-out: 1 nets .* wire on Metal4"),
    ("VDDA jog crossed by a VDD wire", vdda_joins_vdd, r"^VDDA isolation: .*VDD wire on Metal3"),
    ("VDDA on a core supply pad", vdda_foreign_pin, r"^VDDA connections: .*foreign pad_vdd_\w+\.io_cell/vdd"),
    ("buffer output on a lane", lane_with_cell, r"^lane connections: .*u_phy/d0_p meets \S+/X"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="a placed or routed DEF to spoil")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    text = open(args.layout).read()
    phy_x, phy_y = phy_place(text)

    code, clean, closing, output = run_check(args.layout, args.lef)
    if code not in (0, 1) or not re.match(r"\d+ passed, \d+ failed$", closing):
        sys.exit(f"the check could not run on the good layout (exit {code}):\n{output[-2000:]}")
    print(f"good layout: {closing}" + "".join(f"\n  already failing: {failure}" for failure in clean))

    errors = []
    for name, spoil, wanted in CASES:
        if any(re.search(wanted, failure) for failure in clean):
            errors.append(f"{name}: the good layout fails this item already, so the case shows nothing")
            continue
        path = os.path.join(args.work, re.sub(r"\W+", "_", name) + ".def")
        with open(path, "w") as handle:
            handle.write(spoil(text, phy_x, phy_y))
        code, failures, closing, output = run_check(path, args.lef)
        if code != 1:
            errors.append(f"{name}: the check ended with {code}, not 1\n{output[-1500:]}")
        elif not any(re.search(wanted, failure) for failure in failures):
            errors.append(f"{name}: no failure matches '{wanted}'; it failed {failures}")
        else:
            print(f"{name}: failed as planted ({closing})")

    code, failures, closing, output = run_check(os.path.join(args.work, "missing.def"), args.lef)
    if code == 0:
        errors.append("a missing DEF passed")
    else:
        print(f"missing DEF: refused (exit {code})")

    for error in errors:
        print(error)
    print("test_phy_keepout:", "fail" if errors else "pass")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
