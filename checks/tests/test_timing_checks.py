#!/usr/bin/env python3
"""The PHY slack and clock target checks must fail on spoiled inputs."""

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")


def run(script, args, layout, sdc, phy_libs, work, extra=()):
    command = [sys.executable, os.path.join(HERE, script), "--def", layout, "--sdc", sdc, "--timer", args.timer,
               "--work", work] + [word for lef in args.lef for word in ("--lef", lef)]
    command += [word for pair in phy_libs for word in ("--phy-lib", pair)] + list(extra)
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout, result.stderr


def swap_pads(text, first, second):
    """Exchange the places of two pad cells."""
    pattern = r"^(\s*- {}\S* sg13g2_IOPad\w+ \+ (?:FIXED|PLACED) )(\( -?\d+ -?\d+ \) \S+)"
    one = re.search(pattern.format(re.escape(first)), text, re.M)
    two = re.search(pattern.format(re.escape(second)), text, re.M)
    if one is None or two is None:
        sys.exit(f"the good layout lacks the pad {first} or {second}")
    text = text[:one.start(2)] + two.group(2) + text[one.end(2):]
    two = re.search(pattern.format(re.escape(second)), text, re.M)
    return text[:two.start(2)] + one.group(2) + text[two.end(2):]


def grow_halos(text, amount):
    """Widen every placement blockage of the layout, which holds the halos and the keep-out."""
    def grown(match):
        x0, y0, x1, y1 = (int(value) for value in match.groups())
        return f"- PLACEMENT RECT ( {x0 - amount} {y0 - amount} ) ( {x1 + amount} {y1 + amount} )"
    text, count = re.subn(r"- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", grown, text)
    if count == 0:
        sys.exit("the good layout holds no placement blockages")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--phy-lib", action="append", required=True, metavar="CORNER=FILE")
    parser.add_argument("--pads", required=True)
    parser.add_argument("--config", required=True, help="the level's sign-off configuration")
    parser.add_argument("--timer", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    errors = []

    # PHY slack: a 4 ns clock leaves the PHY's 6.5 ns outputs no room
    code, good, _ = run("phy_slack.py", args, args.layout, args.sdc, args.phy_lib, os.path.join(args.work, "good"))
    if code not in (0, 1) or not re.search(r"^\d+ passed, \d+ failed$", good, re.M):
        sys.exit(f"phy_slack could not run on the good inputs (exit {code})")
    fast_clock = os.path.join(args.work, "fast_clock.sdc")
    with open(fast_clock, "w") as handle:
        handle.write(re.sub(r"(create_clock -name clk -period )\S+", r"\g<1>4.0", open(args.sdc).read()))
    code, out, _ = run("phy_slack.py", args, args.layout, fast_clock, args.phy_lib, os.path.join(args.work, "fast"))
    misses = re.findall(r"^rx_\S+\s+out\s+-\d+\.\d+\*", out, re.M)
    if code != 1 or len(misses) != 20:
        errors.append(f"phy_slack with a 4 ns clock: exit {code} and {len(misses)} of 20 outputs marked as misses")
    else:
        print("phy_slack with a 4 ns clock: all 20 PHY outputs miss setup")
    code, _, err = run("phy_slack.py", args, args.layout, args.sdc, args.phy_lib[:1], os.path.join(args.work, "half"))
    if code == 0 or "no PHY Liberty" not in err:
        errors.append(f"phy_slack with one PHY Liberty: exit {code}, {err.strip()}")
    else:
        print("phy_slack with one PHY Liberty: refused")

    # clock targets: two lane pads swapped
    extra = ["--pads", args.pads, "--config", args.config]
    good_code, good, _ = run("clock_targets.py", args, args.layout, args.sdc, args.phy_lib,
                             os.path.join(args.work, "good"), extra)
    if good_code not in (0, 1) or "PASS pad order south" not in good:
        sys.exit(f"clock_targets could not run on the good inputs, or its south pads fail already (exit {good_code})")
    if "before the clock tree" in good and good_code != 1:
        errors.append("clock_targets passed without a clock tree")
    swapped = os.path.join(args.work, "swapped_pads.def")
    with open(swapped, "w") as handle:
        handle.write(swap_pads(open(args.layout).read(), "pad_csi_d0_p", "pad_csi_d0_n"))
    code, out, _ = run("clock_targets.py", args, swapped, args.sdc, args.phy_lib, os.path.join(args.work, "swapped"),
                       extra)
    if code != 1 or not re.search(r"^FAIL pad order south: placed csi_d0_n, csi_d0_p", out, re.M):
        errors.append(f"clock_targets with swapped lane pads: exit {code}, no failure of the south side")
    else:
        print("clock_targets with swapped lane pads: the south side fails")

    # clock targets: halos of 20 um more on every side than the layout's. On a chip before the
    # tree the good figure may already lie below the target, so the wide halos must also raise it.
    def utilization(text):
        found = re.search(r"^(PASS|FAIL) utilization: (\d+\.\d)%", text, re.M)
        return (found.group(1), float(found.group(2))) if found else (None, None)
    _, good_figure = utilization(good)
    wide = os.path.join(args.work, "wide_halos.def")
    with open(wide, "w") as handle:
        handle.write(grow_halos(open(args.layout).read(), 20 * 1000))
    code, out, _ = run("clock_targets.py", args, wide, args.sdc, args.phy_lib, os.path.join(args.work, "wide"), extra)
    verdict, wide_figure = utilization(out)
    if good_figure is None or code != 1 or verdict != "FAIL" or wide_figure < good_figure + 5:
        errors.append(f"clock_targets with halos 20 um too wide: exit {code}, utilization {verdict} {wide_figure}% "
                      f"against {good_figure}% on the good layout")
    else:
        print(f"clock_targets with halos 20 um too wide: utilization fails at {wide_figure}% ({good_figure}% on the "
              f"good layout)")

    # clock targets: an offset list that names a register the layout does not hold
    stale = os.path.join(args.work, "stale_offset.toml")
    with open(stale, "w") as handle:
        handle.write(f'include = ["{args.config}"]\n\n[[timing.offset]]\nname = ["u_core.no_such_register*"]\n'
                     'reason = "a case of the test"\n')
    code, out, _ = run("clock_targets.py", args, args.layout, args.sdc, args.phy_lib, os.path.join(args.work, "stale"),
                       ["--pads", args.pads, "--config", stale])
    if code != 1 or not re.search(r"^FAIL offset list u_core\.no_such_register\*: matches no instance", out, re.M):
        errors.append(f"clock_targets with a stale offset list: exit {code}, no failure of the list")
    else:
        print("clock_targets with a stale offset list: the list fails")

    for error in errors:
        print(error)
    print("test_timing_checks:", "fail" if errors else "pass")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
