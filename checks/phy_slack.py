#!/usr/bin/env python3
"""Setup and hold slack at the PHY pins."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import timing_session  # noqa: E402

PHY = "u_phy"
# Setup is closed at the slow corner, hold at both.
JUDGED = {("slow", "setup"), ("slow", "hold"), ("fast", "hold")}


def number(text):
    return None if text in ("", "none") else float(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    timing_session.add_arguments(parser)
    parser.add_argument("--report", help="also write the table to this file")
    args = parser.parse_args()
    phy_libs, spefs = timing_session.check_inputs(args, "phy_slack")
    constraints = open(args.sdc).read()
    if not all(re.search(rf"^\s*set_timing_derate -{edge} ", constraints, re.M) for edge in ("early", "late")):
        sys.exit(f"phy_slack: {args.sdc} sets no early and late derates")

    pins = {}
    order = []
    notes = []
    clock_rows = []
    for corner in timing_session.CORNERS:
        rows = timing_session.run_corner(args, "phy_slack", "phy_slack.tcl", corner, phy_libs[corner],
                                         spefs.get(corner), {"CHECK_PHY": PHY})
        for row in rows:
            if row[0] == "clock_tree":
                clocks = "propagated through the tree" if row[1] == "1" else "ideal, as no clock tree is built"
                notes.append(f"{corner}: clocks {clocks}")
            elif row[0] == "parasitics":
                notes.append(f"{corner}: parasitics {row[1]}")
            elif row[0] == "pin":
                _, name, direction, setup, setup_other, hold, hold_other = row
                if name not in pins:
                    order.append(name)
                    pins[name] = {"direction": direction, "register": setup_other if setup_other != "none" else hold_other}
                pins[name][(corner, "setup")] = number(setup)
                pins[name][(corner, "hold")] = number(hold)
            elif row[0] == "clock_pin":
                _, name, clock, arrival, mean, count = row
                clock_rows.append(f"{PHY}/{name} at {corner}: clock {clock} arrives at {float(arrival):.3f} ns, "
                                  f"{float(arrival) - float(mean):+.3f} ns from the mean of {count} registers "
                                  f"({float(mean):.3f} ns)")

    lines = [f"PHY boundary slack of {PHY} in {args.layout}, constraints {args.sdc}"]
    lines += [f"  {note}" for note in notes]
    lines.append("")
    columns = [(corner, check) for corner in timing_session.CORNERS for check in ("setup", "hold")]
    header = f"{'pin':<16} {'dir':<6}" + "".join(f" {corner + ' ' + check:>11}" for corner, check in columns)
    lines += [header + "  register", "-" * (len(header) + 40)]
    passed = failed = 0
    for name in order:
        pin = pins[name]
        cells = []
        good = True
        for column in columns:
            value = pin.get(column)
            mark = ""
            if column in JUDGED and (value is None or value < 0):
                good = False
                mark = "*"
            cells.append(f" {('none' if value is None else f'{value:.3f}') + mark:>11}")
        passed += good
        failed += not good
        direction = "out" if pin["direction"] == "output" else "in"
        lines.append(f"{name:<16} {direction:<6}{''.join(cells)}  {pin['register']}")
    lines.append("")
    lines += clock_rows or [f"{PHY}/clk: no arrival, as the clocks are ideal without a tree"]
    lines.append("Slacks in ns; * marks a miss of setup at slow or hold at either corner, or a pin with no timed path.")
    lines.append(f"{passed} passed, {failed} failed")

    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text + "\n")
    expected = 32
    if len(order) != expected:
        sys.exit(f"phy_slack: found {len(order)} signal pins besides the clock, not {expected}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
