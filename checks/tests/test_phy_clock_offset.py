#!/usr/bin/env python3
"""The PHY clock offset check must pass on its own reference and fail on a shifted one."""

import argparse
import os
import subprocess
import sys

HERE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--phy-lib", action="append", required=True)
    parser.add_argument("--timer", default="openroad -no_init -exit")
    parser.add_argument("--work", default="build/checks/test_phy_clock_offset")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    base = [sys.executable, os.path.join(HERE, "phy_clock_offset.py"), "--def", args.layout, "--sdc", args.sdc,
            "--timer", args.timer, "--work", args.work]
    base += [word for lef in args.lef for word in ("--lef", lef)]
    base += [word for pair in args.phy_lib for word in ("--phy-lib", pair)]
    own = os.path.join(args.work, "own.txt")
    result = subprocess.run(base + ["--reference", own, "--write-reference", own], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"test_phy_clock_offset: the layout's own offsets could not be written\n{result.stdout}{result.stderr}")

    # Later interface registers by 0.2 ns at the slow corner only
    shifted = os.path.join(args.work, "shifted.txt")
    with open(shifted, "w") as handle:
        for line in open(own):
            fields = line.split()
            if fields and fields[0] == "slow":
                line = "slow " + " ".join(f"{float(value) + 0.2:.3f}" for value in fields[1:]) + "\n"
            handle.write(line)

    failures = 0
    for name, reference, expected in (("own reference", own, 0), ("slow offsets 0.2 ns later", shifted, 1)):
        result = subprocess.run(base + ["--reference", reference], capture_output=True, text=True)
        verdict = "PASS" if result.returncode == expected else "FAIL"
        failures += verdict == "FAIL"
        wanted = "passes" if expected == 0 else "fails"
        print(f"{verdict} {name}: the check {wanted} (exit {result.returncode})")
        if verdict == "FAIL":
            print(result.stdout + result.stderr)
    print(f"test_phy_clock_offset: {2 - failures} passed, {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
