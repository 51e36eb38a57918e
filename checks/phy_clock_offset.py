#!/usr/bin/env python3
"""Clock offset between the PHY clock pin and the PHY interface registers."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import timing_session  # noqa: E402

PHY = "u_phy"
CLOCK = "clk"


def fail(message):
    print(f"FAIL {message}")
    sys.exit(f"phy_clock_offset: {message}")


def read_reference(path):
    """Corner -> (least, mean, largest offset) in ns, from 'CORNER LEAST MEAN LARGEST' lines."""
    reference = {}
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].split()
        if not line:
            continue
        if len(line) != 4 or line[0] not in timing_session.CORNERS:
            fail(f"{path}:{number}: expected 'CORNER LEAST MEAN LARGEST'")
        reference[line[0]] = tuple(float(value) for value in line[1:])
    missing = set(timing_session.CORNERS) - set(reference)
    if missing:
        fail(f"{path} has no offsets for {', '.join(sorted(missing))}")
    return reference


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    timing_session.add_arguments(parser)
    parser.add_argument("--reference", required=True, help="offsets of the reference layout")
    # The PHY boundary may lose at most 0.1 ns of slack against the reference, and its slack
    # follows the mean offset one for one.
    parser.add_argument("--tolerance", type=float, default=0.1, help="largest change of the mean offset, ns")
    parser.add_argument("--write-reference", help="write this layout's offsets here as a reference")
    args = parser.parse_args()
    phy_libs, spefs = timing_session.check_inputs(args, "phy_clock_offset")
    reference = None if args.write_reference else read_reference(args.reference)

    measured = {}
    for corner in timing_session.CORNERS:
        rows = timing_session.run_corner(args, "phy_clock_offset", "phy_clock_offset.tcl", corner,
                                         phy_libs[corner], spefs.get(corner), {"CHECK_PHY": PHY, "CHECK_CLOCK": CLOCK})
        phy = [float(row[2]) for row in rows if row[0] == "phy_clock"]
        registers = [float(row[2]) for row in rows if row[0] == "register"]
        if len(phy) != 1 or not registers:
            fail(f"the {corner} session gave no PHY clock arrival or no interface register")
        offsets = [arrival - phy[0] for arrival in registers]
        measured[corner] = (min(offsets), sum(offsets) / len(offsets), max(offsets), len(offsets), phy[0])

    print(f"| corner | PHY clock pin, ns | registers | least offset, ns | mean | largest | reference |")
    print("|---|---|---|---|---|---|---|")
    for corner, (least, mean, largest, count, phy) in measured.items():
        known = "" if reference is None else " / ".join(f"{value:.3f}" for value in reference[corner])
        print(f"| {corner} | {phy:.3f} | {count} | {least:.3f} | {mean:.3f} | {largest:.3f} | {known} |")

    if args.write_reference:
        with open(args.write_reference, "w") as handle:
            handle.write("# corner, least, mean and largest offset in ns (register clock pin less PHY clock pin)\n")
            for corner, (least, mean, largest, _, _) in measured.items():
                handle.write(f"{corner} {least:.3f} {mean:.3f} {largest:.3f}\n")
        print(f"phy_clock_offset: wrote {args.write_reference}")
        return

    # The spread of the registers' arrivals is the tree's own skew; only the mean is held.
    failed = False
    for corner, values in measured.items():
        value, known = values[1], reference[corner][1]
        verdict = "PASS" if abs(value - known) <= args.tolerance else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} mean offset {corner}: {value:.3f} ns against {known:.3f} ns (within {args.tolerance:.3f} ns)")
    print(f"phy_clock_offset: {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
