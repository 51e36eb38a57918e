#!/usr/bin/env python3
"""The floorplan check must fail on a spoiled layout and spoiled settings."""

import argparse
import os
import re
import shlex
import subprocess
import sys


def run_check(pnr, db, settings, out):
    env = dict(os.environ, CHECK_DB=db, FLOW_SETTINGS=settings, FLOW_OUT=out)
    result = subprocess.run(shlex.split(pnr) + ["flow/check_floorplan.tcl"], env=env,
                            capture_output=True, text=True)
    failures = [line[5:] for line in result.stdout.splitlines() if line.startswith("FAIL ")]
    return result.returncode, failures


def expect(name, code, failures, wanted, clean):
    errors = []
    if code != 1:
        errors.append(f"{name}: the check ended with {code}, not 1")
    for pattern in wanted:
        if not any(re.search(pattern, failure) for failure in failures):
            errors.append(f"{name}: no failure matches '{pattern}'")
        if any(re.search(pattern, failure) for failure in clean):
            errors.append(f"{name}: '{pattern}' fails on the unspoiled inputs too")
    return errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pnr", required=True, help="command that runs a layout script")
    parser.add_argument("--db", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    # A planted fault counts only if the unspoiled inputs do not show it already.
    code, clean = run_check(args.pnr, args.db, args.settings, args.work)
    if code not in (0, 1):
        sys.exit(f"the check could not run on the unspoiled inputs (exit {code})")

    # spoiled settings: two south pads swapped, signals up to TopMetal1, a narrower keep-out,
    # every core register taken as one of spi_sck
    text = open(args.settings).read()
    text = text.replace("pad_csi_d0_p pad_csi_d0_n", "pad_csi_d0_n pad_csi_d0_p")
    text = re.sub(r"set signal_layers \S+", "set signal_layers Metal2-TopMetal1", text)
    text = re.sub(r"set phy_keepout \S+", "set phy_keepout 20.0", text)
    text = re.sub(r"set sck_registers \S+", r"set sck_registers {^u_core\\.}", text)
    bad_settings = os.path.join(args.work, "settings.tcl")
    with open(bad_settings, "w") as handle:
        handle.write(text)
    code, failures = run_check(args.pnr, args.db, bad_settings, args.work)
    errors = expect("settings", code, failures,
                    [r"^pads: south", r"^settings: signal layers", r"^settings: phy_keepout",
                     r"^scan: chain \d+ ends on .* spi_sck"], clean)

    # spoiled layout
    env = dict(os.environ, FLOW_IN=args.db, FLOW_OUT=args.work)
    broken = subprocess.run(shlex.split(args.pnr) + ["flow/tests/break_layout.tcl"], env=env,
                            capture_output=True, text=True)
    if broken.returncode != 0:
        sys.exit(f"could not spoil the layout:\n{broken.stdout[-2000:]}{broken.stderr[-2000:]}")
    code, failures = run_check(args.pnr, os.path.join(args.work, "broken.odb"), args.settings, args.work)
    last = open(os.path.join(args.work, "broken_gate.txt")).read().strip()
    errors += expect("layout", code, failures, [r"^keep-out: \d+ instances", r"^SRAM: ", r"^halo: ", r"^routing: ", r"^scan: ",
                                                rf"^scan: chain 3 branches or stops after {re.escape(last)} \(0 next\)"], clean)

    for error in errors:
        print(error)
    print("test_check_floorplan:", "fail" if errors else "pass")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
