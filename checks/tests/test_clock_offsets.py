#!/usr/bin/env python3
"""The clock targets check must read the offset list and report every SRAM clock, on a layout with its tree."""

import argparse
import os
import re
import subprocess
import sys

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "clock_targets.py")
SRAM = "u_core.u_acc.ACC0.mem"


def run(args, layout, config, work):
    command = [sys.executable, CHECK, "--def", layout, "--sdc", args.sdc, "--timer", args.timer, "--pads", args.pads,
               "--config", config, "--work", work]
    command += [word for lef in args.lef for word in ("--lef", lef)]
    command += [word for pair in args.phy_lib for word in ("--phy-lib", pair)]
    command += [word for pair in args.spef for word in ("--spef", pair)]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def write_config(path, level, names):
    quoted = ", ".join(f'"{name}"' for name in names)
    with open(path, "w") as handle:
        handle.write(f'include = ["{level}"]\n\n[[timing.offset]]\nname = [{quoted}]\nreason = "a case of the test"\n')
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--phy-lib", action="append", required=True, metavar="CORNER=FILE")
    parser.add_argument("--spef", action="append", default=[], metavar="CORNER=FILE")
    parser.add_argument("--pads", required=True)
    parser.add_argument("--config", required=True, help="the level's sign-off configuration")
    parser.add_argument("--timer", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    errors = []

    # the layout as it is: every SRAM reported at both corners
    code, good = run(args, args.layout, args.config, os.path.join(args.work, "good"))
    if code not in (0, 1) or not re.search(r"^\d+ passed, \d+ failed$", good, re.M):
        sys.exit(f"test_clock_offsets: the check could not run on the good inputs (exit {code})\n{good[-2000:]}")
    reported = re.findall(r"^PASS SRAM clock (\S+) (slow|fast): ", good, re.M)
    srams = {name for name, _ in reported}
    if SRAM not in srams or len(reported) != 2 * len(srams):
        errors.append(f"the good layout reports {len(reported)} SRAM clocks for {len(srams)} SRAMs, {SRAM} among "
                      f"them: {SRAM in srams}")
    else:
        print(f"good layout: {len(srams)} SRAM clock offsets reported at both corners")
    farthest = re.search(r"^PASS port register skew clk slow: .* the farthest \S+ ns from the mean \S+ ns \((\S+), ", good,
                         re.M)
    if farthest is None:
        sys.exit("test_clock_offsets: the good layout gives no port register skew of clk at slow")
    register = farthest.group(1)

    # the farthest port register listed: it leaves the skew and is reported apart
    listed = write_config(os.path.join(args.work, "listed.toml"), args.config, [register])
    code, out = run(args, args.layout, listed, os.path.join(args.work, "listed"))
    skew = re.search(r"^PASS port register skew clk slow: .* \((\S+), .*; 1 listed under \[\[timing.offset\]\] left out$",
                     out, re.M)
    if not skew or skew.group(1) == register or not re.search(
            rf"^PASS listed offset clk slow: {re.escape(register)} ", out, re.M):
        errors.append(f"with {register} listed the check still judges it, or does not report it (exit {code})")
    else:
        print(f"{register} listed: left out of the port skew and reported apart")

    # a listed name that finds nothing
    stale = write_config(os.path.join(args.work, "stale.toml"), args.config, ["u_core.no_such_register*"])
    code, out = run(args, args.layout, stale, os.path.join(args.work, "stale"))
    if code != 1 or not re.search(r"^FAIL offset list u_core\.no_such_register\*: matches no instance", out, re.M):
        errors.append(f"an offset name that matches nothing: exit {code}, no failure of the offset list")
    else:
        print("an offset name that matches nothing fails")

    # an SRAM whose clock pin is cut from its net
    cut = os.path.join(args.work, "cut_sram_clock.def")
    text, count = re.subn(rf"\(\s*{re.escape(SRAM)}\s+A_CLK\s*\)", "", open(args.layout).read())
    if count != 1:
        sys.exit(f"test_clock_offsets: {SRAM} A_CLK stands {count} times in the nets of the good layout")
    with open(cut, "w") as handle:
        handle.write(text)
    code, out = run(args, cut, args.config, os.path.join(args.work, "cut"))
    if code != 1 or not re.search(rf"^FAIL SRAM clock {re.escape(SRAM)} slow: no clock arrives", out, re.M):
        errors.append(f"{SRAM} without a clock: exit {code}, no failure of its SRAM clock item")
    else:
        print(f"{SRAM} without a clock: its SRAM clock item fails")

    for error in errors:
        print(f"FAIL {error}")
    print("test_clock_offsets:", "fail" if errors else "pass")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
