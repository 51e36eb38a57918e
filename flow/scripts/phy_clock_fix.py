#!/usr/bin/env python3
"""Holds the PHY clock pin at the reference offset after the tree, judged by the offset check."""

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys


def run(command, log):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode


def offsets(args, layout, tag):
    """(slow, fast) mean offsets less the reference's, in ns, from the check on this layout."""
    log = os.path.join(args.stage, f"phy_clock_offset_{tag}.rpt")
    command = shlex.split(args.check) + ["--def", layout, "--work", os.path.join(args.stage, f"phy_clock_offset_{tag}")]
    run(command, log)
    text = open(log).read()
    errors = {}
    for corner in ("slow", "fast"):
        found = re.search(rf"^(?:PASS|FAIL) mean offset {corner}: (-?[0-9.]+) ns against (-?[0-9.]+) ns", text, re.M)
        if not found:
            sys.exit(f"phy_clock_fix: the check gave no mean offset at {corner}, see {log}")
        errors[corner] = float(found.group(1)) - float(found.group(2))
    return errors


def step(args, action, source, target, tag):
    """One action of phy_clock.tcl from the database SOURCE into the folder TARGET."""
    os.makedirs(target, exist_ok=True)
    environment = dict(os.environ, FLOW_IN=source, FLOW_OUT=target, PHY_CLOCK_ACTION=action)
    log = os.path.join(args.stage, f"phy_clock_{tag}.log")
    with open(log, "w") as handle:
        status = subprocess.run(shlex.split(args.pnr) + [args.script], env=environment, stdout=handle,
                                stderr=subprocess.STDOUT).returncode
    if status != 0:
        sys.exit(f"phy_clock_fix: '{action}' failed, see {log}")
    return os.path.join(target, "cts.def")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", required=True, help="the tree's stage folder with cts.odb and cts.def")
    parser.add_argument("--pnr", required=True, help="command that runs a layout script")
    parser.add_argument("--script", default="flow/scripts/phy_clock.tcl")
    parser.add_argument("--check", required=True, help="the offset check's command, without --def and --work")
    parser.add_argument("--tolerance", type=float, default=0.04, help="error of the slow mean offset to stop at, ns")
    parser.add_argument("--target", type=float, default=0.0, help="error of the slow mean offset to aim at, ns")
    parser.add_argument("--delay-cells", nargs="+", required=True, help="delay cells to try, largest first")
    parser.add_argument("--steps", type=int, default=4)
    args = parser.parse_args()

    layout = os.path.join(args.stage, "cts.def")
    report = [f"aim: slow error {args.target:+.3f} ns within {args.tolerance:.3f} ns",
              f"{'step':<6} {'action':<34} {'slow error':>10} {'fast error':>10}"]
    errors = offsets(args, layout, "0")
    report.append(f"{0:<6} {'tree as built':<34} {errors['slow']:>+10.3f} {errors['fast']:>+10.3f}")
    for number in range(1, args.steps + 1):
        if abs(errors["slow"] - args.target) <= args.tolerance:
            break
        trial = os.path.join(args.stage, "phy_clock_trial")
        best = None
        if errors["slow"] < args.target:
            candidates = ["tap"]
        else:
            # A delay cell alone can overshoot, and one level up with a larger delay cell can
            # land nearer the aim.
            candidates = [f"delay {cell}" for cell in args.delay_cells] + \
                [f"tap delay {cell}" for cell in args.delay_cells]
        for index, action in enumerate(candidates):
            folder = f"{trial}_{index}"
            tried = offsets(args, step(args, action, os.path.join(args.stage, "cts.odb"), folder, f"{number}_{index}"),
                            f"{number}_{index}")
            if best is None or abs(tried["slow"] - args.target) < abs(best[1]["slow"] - args.target):
                best = (action, tried, folder)
        action, tried, folder = best
        if abs(tried["slow"] - args.target) >= abs(errors["slow"] - args.target):
            report.append(f"{number:<6} {'no action brings it closer':<34}")
            break
        for name in ("cts.odb", "cts.def", "cts.v"):
            shutil.copyfile(os.path.join(folder, name), os.path.join(args.stage, name))
        errors = tried
        report.append(f"{number:<6} {action:<34} {errors['slow']:>+10.3f} {errors['fast']:>+10.3f}")
    with open(os.path.join(args.stage, "phy_clock.rpt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
