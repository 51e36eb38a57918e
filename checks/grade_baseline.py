#!/usr/bin/env python3
"""Timing of a finished layout at a base and a faster clk period, side by side."""

import argparse
import json
import math
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import timing_session  # noqa: E402

NAME = "grade_baseline"
SETUP_TARGET = 0.15
HOLD_TARGET = 0.05
PHY_HOLD_TARGET = 0.10
PHY = "u_phy"
TIMING = "timing/func/{corner}/sta.tsv"
COMMAND_CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
REPAIR_CAUSES = ("placement: fanout (inferred)", "placement: slew or load (inferred)", "fanout", "slew",
                 "capacitance", "wire length", "design repair, other", "setup")
TREES = ("reset from the synchronizer", "reset from the pad", "scan enable", "test mode")


def fail(message):
    sys.exit(f"{NAME}: {message}")


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    timing_session.add_arguments(parser)
    parser.add_argument("--grade-sdc", required=True, help="functional constraints at the faster period")
    parser.add_argument("--shift-sdc", required=True, help="shift-mode constraints, for hold through the hold cells")
    parser.add_argument("--signoff", action="append", default=[], metavar="base|grade=DIR",
                        help="the sign-off command's output folder at each period")
    parser.add_argument("--path-groups", action="append", default=[], metavar="base|grade=DIR",
                        help="folder of the path-group reports (path_groups_slow.rpt and _fast.rpt)")
    parser.add_argument("--phy-slack", action="append", default=[], metavar="base|grade=FILE",
                        help="the PHY boundary report at each period")
    parser.add_argument("--hop", action="append", default=[], metavar="base|grade=FILE", help="spare hop report")
    parser.add_argument("--census", required=True, help="folder of the buffer census of the same layout")
    parser.add_argument("--sram-offset", type=float, default=0.3,
                        help="planned early clock of each SRAM at slow, ns; its fast share is taken from the tree")
    parser.add_argument("--report", required=True, help="report file (reStructuredText tables)")
    return parser.parse_args()


def by_period(pairs, name, required=False):
    found = {}
    for pair in pairs:
        key, _, path = pair.partition("=")
        if key not in ("base", "grade") or not path:
            fail(f"--{name} '{pair}' is not base=PATH or grade=PATH")
        found[key] = path
    if required and set(found) != {"base", "grade"}:
        fail(f"--{name} needs both base and grade")
    return found


def period_of(sdc):
    text = open(sdc).read()
    found = re.search(r"^\s*set\s+::grade_period\s+([0-9.]+)", text, re.M)
    found = found or re.search(r"create_clock\s+-name\s+clk\s+-period\s+([0-9.]+)", text)
    if not found:
        fail(f"{sdc} creates no clk with a period")
    return float(found.group(1))


def rst_table(headers, rows):
    cells = [[str(value) for value in row] for row in [headers] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(value.ljust(width) for value, width in zip(cells[0], widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append(" ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def ns(value, digits=3):
    return "n/a" if value is None else f"{value:+.{digits}f}"


# inputs that other steps made

def command_slacks(folder, corner):
    """Setup and hold slack of every endpoint in the sign-off command's table of one corner."""
    path = os.path.join(folder, TIMING.format(corner=COMMAND_CORNERS[corner]))
    if not os.path.isfile(path):
        return None
    table = {"max": {}, "min": {}, "path": path}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "slack" or fields[2] not in ("setup", "hold", "output setup", "output hold"):
            continue
        table[fields[1]][fields[5]] = (float(fields[4]), fields[6], fields[2])
    return table


def path_groups(folder):
    groups = {}
    for corner in ("slow", "fast"):
        path = os.path.join(folder, f"path_groups_{corner}.rpt")
        if not os.path.isfile(path):
            fail(f"cannot read {path}")
        for found in re.finditer(r"^=== (.+): (\S+) ns \((max|min), ", open(path).read(), re.M):
            value = None if found.group(2) == "n/a" else float(found.group(2))
            groups[found.group(1)] = (value, corner)
    return groups


def phy_pins(path):
    pins = {}
    value = r"(-?[0-9.]+|none)\*?"
    for line in open(path):
        found = re.match(rf"^(\S+)\s+(in|out)\s+{value}\s+{value}\s+{value}\s+{value}\s", line)
        if found:
            fields = found.groups()
            values = [None if value == "none" else float(value) for value in fields[2:6]]
            pins[fields[0]] = {"direction": fields[1], "slow setup": values[0], "slow hold": values[1],
                               "fast setup": values[2], "fast hold": values[3]}
    if not pins:
        fail(f"no pin rows in {path}")
    return pins


def hop_lines(path):
    return [line.strip() for line in open(path) if line.startswith("spare_hop:")]


def census_rows(folder):
    path = os.path.join(folder, "buffer_census.tsv")
    rows = []
    for number, line in enumerate(open(path)):
        fields = line.rstrip("\n").split("\t")
        if number == 0:
            header = fields
            continue
        rows.append(dict(zip(header, fields)))
    record = json.load(open(os.path.join(folder, "buffer_census.json")))
    return rows, record


# sessions of the project's timer

def sessions(args, census):
    phy_libs, spefs = timing_session.check_inputs(args, NAME)
    if set(spefs) != {"slow", "fast"}:
        fail("give the extracted parasitics of both corners")
    cells_file = os.path.join(args.work, "cells.tsv")
    os.makedirs(args.work, exist_ok=True)
    with open(cells_file, "w") as handle:
        for row in census:
            role = "hold" if row["cause"] == "hold" else "repair"
            handle.write(f"{row['cell']}\t{role}\n")
    results = {}
    base_work = args.work
    for label, sdc, corner in (("base", args.sdc, "slow"), ("grade", args.grade_sdc, "slow"),
                               ("grade", args.grade_sdc, "fast"), ("shift", args.shift_sdc, "fast")):
        args.work = os.path.join(base_work, label)
        args.sdc = sdc
        rows = timing_session.run_corner(args, "session", "grade_timing.tcl", corner, phy_libs[corner],
                                         spefs[corner], {"GRADE_CELLS": os.path.abspath(cells_file)})
        results[(label, corner)] = {"rows": rows, "work": args.work}
    args.work = base_work
    return results


def read_json(path):
    try:
        return json.load(open(path))["checks"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read {path}: {error}")


def rows_of(session, kind):
    return [row[1:] for row in session["rows"] if row[0] == kind]


def session_endpoints(session):
    slacks = {}
    for line in open(os.path.join(session["work"], "endpoints_slow.tsv")):
        end, _, value = line.rstrip("\n").partition("\t")
        if value not in ("INF", "-INF", ""):
            slacks[end] = float(value)
    return slacks


# the report

def main():
    args = parse_arguments()
    signoff = by_period(args.signoff, "signoff")
    groups_in = by_period(args.path_groups, "path-groups", True)
    phy_in = by_period(args.phy_slack, "phy-slack", True)
    hop_in = by_period(args.hop, "hop")
    base_sdc = args.sdc
    periods = {"base": period_of(args.sdc), "grade": period_of(args.grade_sdc)}
    shrink = periods["base"] - periods["grade"]
    census, census_record = census_rows(args.census)
    run = sessions(args, census)
    args.sdc = base_sdc

    command = {}
    for key, folder in signoff.items():
        for corner in ("slow", "fast"):
            command[(key, corner)] = command_slacks(folder, corner)
    have_grade = command.get(("grade", "slow")) is not None and command.get(("grade", "fast")) is not None
    base_label = f"{periods['base']:g} ns"
    grade_label = f"{periods['grade']:g} ns"
    out = []

    def say(text=""):
        out.append(text)

    say(f"Timing of {args.layout} at {base_label} and {grade_label}")
    say("")
    say(f"made by: checks/grade_baseline.py (make grade-baseline), constraints {args.sdc} and {args.grade_sdc}")
    for key in ("base", "grade"):
        folder = signoff.get(key)
        state = "read" if folder and command.get((key, "slow")) else "not found"
        say(f"the sign-off command's tables at {periods[key]:g} ns: {folder or 'not given'} ({state})")
    say("")

    # path groups
    base_groups = path_groups(groups_in["base"])
    grade_groups = path_groups(groups_in["grade"])
    rows = []
    for name, (value, corner) in base_groups.items():
        other = grade_groups.get(name, (None, corner))[0]
        change = None if value is None or other is None else other - value
        rows.append([name, "hold, fast" if corner == "fast" else "setup, slow", ns(value, 2), ns(other, 2), ns(change, 2)])
    command_rows = []
    for kind, delay, corner in (("setup", "max", "slow"), ("hold", "min", "fast")):
        values = []
        for key in ("base", "grade"):
            table = command.get((key, corner))
            values.append(min(value[0] for value in table[delay].values()) if table else None)
        change = None if None in values else values[1] - values[0]
        command_rows.append([f"whole chip, the command's {kind}", f"{kind}, {corner}", ns(values[0], 3), ns(values[1], 3),
                             ns(change, 3)])
    say("Path groups")
    say("")
    say(rst_table(["group", "check", base_label, grade_label, "change"], rows + command_rows))
    say("")

    # PHY boundary
    base_phy = phy_pins(phy_in["base"])
    grade_phy = phy_pins(phy_in["grade"])
    rows = []
    for pin, values in base_phy.items():
        other = grade_phy[pin]
        window = ns(other["slow setup"] + other["fast hold"]) if values["direction"] == "in" else ""
        rows.append([pin, values["direction"], ns(values["slow setup"]), ns(other["slow setup"]), ns(other["slow hold"]),
                     ns(other["fast setup"]), ns(other["fast hold"]), window])
    say("PHY pins (the project's boundary check)")
    say("")
    say(rst_table(["pin", "dir", f"setup slow {base_label}", "setup slow", "hold slow", "setup fast", "hold fast",
                   "window"], rows))
    say(f"Columns after the first slack are at {grade_label}. Hold does not depend on the period, and the hold "
        f"columns at {base_label} are the same to the picosecond.")
    say("")
    window_rows = []
    windows = {}
    for key, label, pins in (("base", base_label, base_phy), ("grade", grade_label, grade_phy)):
        controls = {pin: values for pin, values in pins.items() if values["direction"] == "in"}
        setup = min(values["slow setup"] for values in controls.values())
        hold = min(values["fast hold"] for values in controls.values())
        narrowest = min(controls, key=lambda pin: controls[pin]["slow setup"] + controls[pin]["fast hold"])
        windows[("check", key)] = (setup, hold)
        window_rows.append([f"project's check, {label}", ns(setup), ns(hold), ns(setup + hold),
                            f"{narrowest} {controls[narrowest]['slow setup'] + controls[narrowest]['fast hold']:+.3f}"])
        slow = command.get((key, "slow"))
        fast = command.get((key, "fast"))
        if slow and fast:
            names = [end for end in slow["max"] if end.startswith(PHY + "/")]
            setup = min(slow["max"][end][0] for end in names)
            hold = min(fast["min"][end][0] for end in names if end in fast["min"])
            per_pin = {end: slow["max"][end][0] + fast["min"][end][0] for end in names if end in fast["min"]}
            narrowest = min(per_pin, key=per_pin.get)
            windows[("command", key)] = (setup, hold)
            window_rows.append([f"the command's, {label}", ns(setup), ns(hold), ns(setup + hold),
                                f"{narrowest.split('/')[-1]} {per_pin[narrowest]:+.3f}"])
        else:
            window_rows.append([f"the command's, {label}", "not made", "", "", "no table at this period"])
    if all(command.get((key, corner)) for key in ("base", "grade") for corner in ("slow", "fast")):
        rows = []
        for end in sorted(end for end in command[("grade", "slow")]["max"] if end.startswith(PHY + "/")):
            setup_base = command[("base", "slow")]["max"][end][0]
            setup = command[("grade", "slow")]["max"][end][0]
            hold = command[("grade", "fast")]["min"].get(end, (None,))[0]
            rows.append([end.split("/")[-1], ns(setup_base), ns(setup), ns(hold),
                         ns(None if hold is None else setup + hold)])
        say("PHY controls in the command's tables: setup at slow, hold at fast")
        say("")
        say(rst_table(["pin", f"setup {base_label}", f"setup {grade_label}", "hold", f"window {grade_label}"], rows))
        say("")
    say("PHY control window: worst setup at slow plus worst hold at fast over the 12 controls")
    say("")
    say(rst_table(["source", "setup", "hold", "window", "narrowest pin"], window_rows))
    say("")
    command_phy_rows = []
    for key, label in (("base", base_label), ("grade", grade_label)):
        slow = command.get((key, "slow"))
        fast = command.get((key, "fast"))
        if not (slow and fast):
            continue
        outputs = defaultdict(lambda: [None, None])
        for delay, table, index in (("max", slow, 0), ("min", fast, 1)):
            for end, (value, start, _) in table[delay].items():
                if start.startswith(PHY + "/"):
                    pin = start.split("/")[-1]
                    current = outputs[pin][index]
                    outputs[pin][index] = value if current is None else min(current, value)
        if outputs:
            setup_pin = min(outputs, key=lambda pin: outputs[pin][0] if outputs[pin][0] is not None else 1e9)
            hold_pin = min(outputs, key=lambda pin: outputs[pin][1] if outputs[pin][1] is not None else 1e9)
            command_phy_rows.append([label, f"{outputs[setup_pin][0]:+.3f} ({setup_pin})",
                                     f"{outputs[hold_pin][1]:+.3f} ({hold_pin})", len(outputs)])
    if command_phy_rows:
        say("PHY outputs in the command's tables (worst capture of each output, where it is the endpoint's worst path)")
        say("")
        say(rst_table(["period", "setup at slow", "hold at fast", "outputs seen"], command_phy_rows))
        say("")

    # east outputs
    grade_slow = run[("grade", "slow")]
    east = [check for check in read_json(os.path.join(grade_slow["work"], "east_slow.json")) if check.get("source_clock_path")]
    east.sort(key=lambda check: check["slack"])
    rows = []
    for check in east:
        insertion = check["source_clock_path"][-1]["arrival"] * 1e9
        points = check["source_path"]
        q = points[0]["arrival"] * 1e9
        pad_in = next((point["arrival"] * 1e9 for point in points if point["pin"].endswith("/c2p")), None)
        pad_out = next((point["arrival"] * 1e9 for point in points if point["pin"].endswith("io_cell/pad")), None)
        between = [point["instance"] for point in points[1:] if point["pin"].endswith(("/X", "/Y"))
                   and not point["instance"].startswith("pad_")]
        base_value = grade_value = None
        if command.get(("base", "slow")):
            base_value = command[("base", "slow")]["max"].get(check["endpoint"], (None,))[0]
        if command.get(("grade", "slow")):
            grade_value = command[("grade", "slow")]["max"].get(check["endpoint"], (None,))[0]
        rows.append([check["endpoint"], check["startpoint"].split("/")[0].replace("u_core.", "").replace("$_DFFE_PN0P_", "")
                     .replace("$_DFFE_PN1P_", ""), f"{insertion:.3f}", f"{q - insertion:.3f}",
                     f"{pad_in - q:.3f}" if pad_in else "n/a", str(len(between)),
                     f"{pad_out - pad_in:.3f}" if pad_in and pad_out else "n/a",
                     f"{check['data_arrival_time'] * 1e9:.3f}", ns(check["slack"] * 1e9), ns(base_value), ns(grade_value)])
    say(f"East outputs at {grade_label}: launch clock insertion, clock to output, wire and repeaters, pad (project's "
        "session at slow)")
    say("")
    say(rst_table(["output", "launch", "insertion", "clk to Q", "wire", "repeaters", "pad", "arrival", "slack",
                   f"command {base_label}", f"command {grade_label}"], rows))
    say("")
    asynchronous = [check for check in read_json(os.path.join(grade_slow["work"], "east_slow.json"))
                    if not check.get("source_clock_path")]
    for check in asynchronous:
        say(f"{check['endpoint']} from {check['startpoint']}: {check['slack'] * 1e9:+.3f} ns at {grade_label} "
            f"(arrival {check['data_arrival_time'] * 1e9:.3f} ns)")
    say("")

    # row solver, SRAM reads and inputs
    rows = []
    for key, label in (("base", base_label), ("grade", grade_label)):
        checks = read_json(os.path.join(run[(key, "slow")]["work"], "row_solver_slow.json"))
        worst = min(checks, key=lambda check: check["slack"])
        cells = sorted({point["instance"] for point in worst["source_path"][1:]})
        rows.append([label, worst["startpoint"].split("/")[0].replace("u_core.u_fit.", ""),
                     worst["endpoint"].split("/")[0].replace("u_core.u_fit.", ""), str(len(cells)),
                     f"{(worst['data_arrival_time'] - worst['source_path'][0]['arrival']) * 1e9:.3f}",
                     ns(worst["slack"] * 1e9)])
    say("Fitter row solver: worst path into its registers (project's session at slow)")
    say("")
    say(rst_table(["period", "from", "to", "cells", "data path", "slack"], rows))
    say("")

    srams = rows_of(run[("grade", "slow")], "sram")
    sram_clock = {corner: {name: float(value) for name, value in rows_of(run[("grade", corner)], "sram_clock")}
                  for corner in ("slow", "fast")}
    register_mean = {corner: float(rows_of(run[("grade", corner)], "register_clock_mean")[0][0])
                     for corner in ("slow", "fast")}
    rows = []
    for index, name in srams:
        values = []
        for key in ("base", "grade"):
            checks = read_json(os.path.join(run[(key, "slow")]["work"], f"sram_read_{index}_slow.json"))
            values.append(checks[0]["slack"] * 1e9 if checks else None)
        inputs = read_json(os.path.join(run[("grade", "slow")]["work"], f"sram_input_{index}_slow.json"))
        command_read = command_input = None
        if command.get(("grade", "slow")):
            table = command[("grade", "slow")]["max"]
            reads = [value[0] for value in table.values() if value[1].startswith(name + "/")]
            command_read = min(reads) if reads else None
            inputs_seen = [value[0] for end, value in table.items() if end.startswith(name + "/")]
            command_input = min(inputs_seen) if inputs_seen else None
        rows.append([name.replace("u_core.", ""), ns(values[0]), ns(values[1]), ns(command_read),
                     ns(inputs[0]["slack"] * 1e9 if inputs else None), ns(command_input),
                     f"{sram_clock['slow'][name] - register_mean['slow']:+.3f} / "
                     f"{sram_clock['fast'][name] - register_mean['fast']:+.3f}"])
    say("SRAM reads (from A_CLK) and inputs at slow, with each macro's clock against the registers' mean")
    say("")
    say(rst_table(["SRAM", f"read {base_label}", f"read {grade_label}", f"command read {grade_label}",
                   f"inputs {grade_label}", f"command inputs {grade_label}", "A_CLK - mean, slow / fast"], rows))
    say("")
    ratio = sum(sram_clock["fast"][name] for _, name in srams) / sum(sram_clock["slow"][name] for _, name in srams)
    fast_gain = args.sram_offset * ratio
    say(f"An early SRAM clock of {args.sram_offset:.2f} ns at slow comes out at about {fast_gain:.3f} ns at fast, "
        f"the ratio of the macros' fast to slow clock insertion ({ratio:.3f}).")
    say("")

    # worst endpoints at the grade
    if have_grade:
        table = command[("grade", "slow")]["max"]
        source = f"the command's table {command[('grade', 'slow')]['path']}"
        worst = sorted(((value[0], end, value[1]) for end, value in table.items()), key=lambda item: item[0])[:30]
    else:
        checks = read_json(os.path.join(grade_slow["work"], "worst_slow.json"))
        source = "the project's session (the command's table at this period was not found)"
        worst = sorted(((check["slack"] * 1e9, check["endpoint"], check["startpoint"]) for check in checks))[:30]
    say(f"Worst 30 setup endpoints at {grade_label}, slow, from {source}")
    say("")
    say(rst_table(["#", "slack", "endpoint", "startpoint"],
                  [[str(number + 1), ns(slack), end, start] for number, (slack, end, start) in enumerate(worst)]))
    say("")

    if have_grade:
        table = command[("grade", "slow")]["max"]
        near = [end for end, value in table.items() if value[0] < 0.6]
        reads = [end for end in near if re.search(r"\.mem/A_DOUT", table[end][1])]
        say(f"{len(near)} of {len(table)} setup endpoints keep less than +0.6 ns at {grade_label}, and {len(reads)} of "
            "those are reads from an SRAM.")
        hold = command[("grade", "fast")]["min"]
        outputs = [value[0] for end, value in hold.items() if value[2] == "output hold" and re.match(r"^(proj_|cam_|stat_)", end)]
        if outputs:
            say(f"Output hold at fast on the east outputs: {min(outputs):+.3f} ns at least.")
        say("")

    # highest clock
    say("Highest clock at which setup closes")
    say("")
    fmax_rows = []
    sources = []
    if command.get(("base", "slow")) and have_grade:
        sources.append(("the command", command[("base", "slow")]["max"], command[("grade", "slow")]["max"]))
    sources.append(("project's session", session_endpoints(run[("base", "slow")]),
                    session_endpoints(run[("grade", "slow")])))
    for label, base_table, grade_table in sources:
        def value(entry):
            return entry[0] if isinstance(entry, tuple) else entry
        slopes = []
        limits = {0.0: [], SETUP_TARGET: []}
        for end, entry in base_table.items():
            if end not in grade_table:
                continue
            at_base = value(entry)
            at_grade = value(grade_table[end])
            slope = (at_base - at_grade) / shrink
            slopes.append(slope)
            for target in limits:
                if slope > 1e-6:
                    period = periods["grade"] - (at_grade - target) / slope
                else:
                    period = -math.inf if at_grade >= target else math.inf
                limits[target].append((period, end, at_base, at_grade, slope))
        unscaled = sum(1 for slope in slopes if abs(slope - 1) > 0.01)
        for target, entries in limits.items():
            east = re.compile(r"^(proj_|cam_|stat_)")
            for part, keep in (("core", lambda end: not end.startswith(PHY + "/")),
                               ("core without the east outputs",
                                lambda end: not end.startswith(PHY + "/") and not east.match(end)),
                               ("PHY controls (setup alone)", lambda end: end.startswith(PHY + "/"))):
                chosen = [entry for entry in entries if keep(entry[1])]
                if not chosen:
                    continue
                period, end, at_base, at_grade, slope = max(chosen)
                fmax_rows.append([label, part, f"{target:+.2f}", end, ns(at_base), ns(at_grade), f"{slope:.3f}",
                                  f"{period:.3f}", f"{1000 / period:.1f}"])
        say(f"{label}: {len(slopes)} endpoints at both periods, {unscaled} of them with a slope other than 1 "
            f"(slack change per ns of period, within 0.01)")
    say("")
    say(rst_table(["source", "part", "setup target", "binding endpoint", f"slack {base_label}", f"slack {grade_label}",
                   "slope", "shortest period", "MHz"], fmax_rows))
    say("")
    window_fmax = []
    for source in ("command", "check"):
        if (source, "grade") not in windows:
            continue
        setup, hold = windows[(source, "grade")]
        for label, need in (("setup and hold at 0", 0.0), (f"+{SETUP_TARGET:.2f} setup, +{PHY_HOLD_TARGET:.2f} hold",
                                                           SETUP_TARGET + PHY_HOLD_TARGET)):
            period = periods["grade"] - (setup + hold - need)
            window_fmax.append(["the command's" if source == "command" else "project's check", label,
                                ns(setup + hold), f"{period:.3f}", f"{1000 / period:.1f}"])
        period = periods["grade"] - (setup - SETUP_TARGET)
        window_fmax.append(["the command's" if source == "command" else "project's check",
                            f"as aimed now (hold {hold:+.3f} kept, setup +{SETUP_TARGET:.2f})", ns(setup), f"{period:.3f}",
                            f"{1000 / period:.1f}"])
    say("PHY window: shortest period at which the window still covers the targets, with the PHY clock pin re-aimed")
    say("")
    say(rst_table(["source", "need", f"window {grade_label}", "shortest period", "MHz"], window_fmax))
    say("")

    # cells the grade could free
    session_setup = {row[0]: float(row[2]) for row in rows_of(run[("grade", "slow")], "cell_setup")
                     if row[2] not in ("INF", "-INF")}
    hold_paths = {}
    for label in ("grade", "shift"):
        path = os.path.join(run[(label, "fast")]["work"], "hold_cells_fast.jsonl")
        for line in open(path):
            name, _, text = line.rstrip("\n").partition("\t")
            checks = json.loads(text).get("checks", [])
            if checks:
                hold_paths.setdefault(name, []).append((label, checks[0]))
    by_cell = {row["cell"]: row for row in census}
    hold_names = {row["cell"] for row in census if row["cause"] == "hold"}

    def hold_excess(cell, gain_for):
        """What the worst hold path through a hold cell keeps above the target once the hold cells
        on it are taken out, with a clock gain of the capture side added, and the delay of that
        cell alone. The lowest over both modes."""
        least = None
        delay = None
        for label, check in hold_paths.get(cell, []):
            points = check["source_path"]
            added = 0.0
            own = 0.0
            for first, second in zip(points, points[1:]):
                if first["instance"] == second["instance"] and first["instance"] in hold_names:
                    step = (second["arrival"] - first["arrival"]) * 1e9
                    added += step
                    if first["instance"] == cell:
                        own = step
            launch = check["source_clock_path"][-1]["arrival"] * 1e9 if check.get("source_clock_path") else 0.0
            capture = check["target_clock_path"][-1]["arrival"] * 1e9 if check.get("target_clock_path") else launch
            gain = gain_for(check, capture - launch)
            excess = check["slack"] * 1e9 - added + gain - HOLD_TARGET
            if least is None or excess < least[0]:
                least = (excess, added, own)
            delay = own if delay is None else max(delay, own)
        return least, delay

    def sram_gain(check, skew):
        return fast_gain if re.search(r"\.mem/A_", check["endpoint"]) else 0.0

    def skew_gain(check, skew):
        return max(skew, 0.0)

    # Each cell is counted once, under the first cause that frees it. Design repairs stay out of
    # the budget, since their limits hold whatever the slack.
    freeable = []
    for row in census:
        cell = row["cell"]
        area = float(row["area_um2"])
        klass = row["class"]
        cause = row["cause"]
        if row["kind"] == "inverter" and cause == "synthesis":
            continue
        if cause == "hold":
            as_is, _ = hold_excess(cell, lambda check, skew: 0.0)
            with_sram, _ = hold_excess(cell, sram_gain)
            with_skew, _ = hold_excess(cell, skew_gain)
            if cell not in hold_paths:
                freeable.append((klass, "hold cell on no timed hold path", cell, area, True))
            elif as_is[0] >= 0:
                freeable.append((klass, "hold cell above the target on extracted wires", cell, area, True))
            elif klass == "SRAM inputs" and with_sram[0] >= 0:
                freeable.append((klass, "hold cell freed by the early SRAM clock", cell, area, True))
            elif with_skew[0] >= 0:
                freeable.append((klass, "hold cell freed with launch and capture clocked alike", cell, area, True))
        elif cause == "setup" and klass not in TREES:
            slack = session_setup.get(cell)
            if slack is not None and slack >= 1.0:
                freeable.append((klass, f"setup repair on a path with 1 ns or more at {grade_label}", cell, area, True))
        elif cause in REPAIR_CAUSES and klass not in TREES:
            slack = session_setup.get(cell)
            if slack is not None and slack >= 2.0:
                freeable.append((klass, f"design repair on a path with 2 ns or more (limits permitting)", cell, area,
                                 False))
    idle = set(census_record.get("idle_repeaters", []))
    for cell in sorted(idle):
        if cell in by_cell:
            freeable = [entry for entry in freeable if entry[2] != cell]
            freeable.append((by_cell[cell]["class"], "repeater that passes nothing on", cell,
                             float(by_cell[cell]["area_um2"]), True))
    groups = defaultdict(lambda: [0, 0.0, True])
    for klass, reason, cell, area, counted in freeable:
        groups[(klass, reason)][0] += 1
        groups[(klass, reason)][1] += area
        groups[(klass, reason)][2] = counted
    for name in TREES:
        floor = census_record["floors"][name]
        extra = max(0, floor["buffers"] - floor["floor"])
        members = [row for row in census if row["class"] == name and row["kind"] == "buffer"]
        mean = sum(float(row["area_um2"]) for row in members) / len(members) if members else 0.0
        if extra:
            groups[(name, "tree buffers above the fanout floor")] = [extra, extra * mean, True]
    rows = [[klass, reason, str(count), f"{area:.0f}", "yes" if counted else "no"]
            for (klass, reason), (count, area, counted) in sorted(groups.items(), key=lambda item: (not item[1][2], item[0]))]
    for counted in (True, False):
        count = sum(entry[0] for entry in groups.values() if entry[2] == counted)
        area = sum(entry[1] for entry in groups.values() if entry[2] == counted)
        rows.append(["all" if counted else "all, outside the budget", "", str(count), f"{area:.0f}", ""])
    say("Cells the grade could free, by class and cause (census of the same layout, slacks from the project's "
        f"sessions with the command's parasitics; hold at fast in func and shift, target +{HOLD_TARGET:.2f} ns)")
    say("")
    say(rst_table(["class", "cause", "cells", "area um2", "in the budget"], rows))
    say("")
    per_macro = defaultdict(int)
    for klass, reason, cell, area, counted in freeable:
        if reason == "hold cell freed by the early SRAM clock":
            for label, check in hold_paths.get(cell, []):
                found = re.search(r"([A-Z]+[0-9]*)\.mem/A_", check["endpoint"])
                if found:
                    per_macro[found.group(1)] += 1
                    break
    if per_macro:
        say("Hold cells freed by the early SRAM clock, by the macro that their worst path ends at: "
            + ", ".join(f"{macro} {count}" for macro, count in sorted(per_macro.items())))
        say("")
    hold_total = defaultdict(lambda: [0, 0.0])
    for row in census:
        if row["cause"] == "hold":
            hold_total[row["class"]][0] += 1
            hold_total[row["class"]][1] += float(row["area_um2"])
    say("Hold cells in the census: " + ", ".join(f"{klass} {count} ({area:.0f} um2)"
                                                  for klass, (count, area) in sorted(hold_total.items())))
    bands = defaultdict(lambda: [0, 0.0])
    for row in census:
        if row["cause"] in REPAIR_CAUSES and row["class"] not in TREES and row["cell"] in session_setup:
            slack = session_setup[row["cell"]]
            band = "under 0.5 ns" if slack < 0.5 else "0.5 to 1 ns" if slack < 1 else "1 to 2 ns" if slack < 2 else "2 ns or more"
            bands[band][0] += 1
            bands[band][1] += float(row["area_um2"])
    say(f"Repair buffers and inverters outside the trees by setup slack through them at {grade_label}: " +
        ", ".join(f"{band} {count} ({area:.0f} um2)" for band, (count, area) in
                  sorted(bands.items(), key=lambda item: ["under 0.5 ns", "0.5 to 1 ns", "1 to 2 ns", "2 ns or more"]
                         .index(item[0]))))
    say(f"Area: {census_record['cell_area']:.0f} um2 of cells over {census_record['free_area']:.0f} um2 of free core "
        f"({100 * census_record['cell_area'] / census_record['free_area']:.2f}%); 54% leaves "
        f"{0.54 * census_record['free_area'] - census_record['cell_area']:.0f} um2.")
    say("")

    # spare hop
    say("Spare hop")
    say("")
    for key, label in (("base", base_label), ("grade", grade_label)):
        path = hop_in.get(key)
        if path and os.path.isfile(path):
            say(f"{label} ({path}):")
            for line in hop_lines(path):
                say(f"  {line}")
        else:
            say(f"{label}: not made ({path or 'no report given'})")
    say("")

    cost = None
    if hop_in.get("grade") and os.path.isfile(hop_in["grade"]):
        found = re.search(r"the hop costs (-?[0-9.]+) ns", open(hop_in["grade"]).read())
        cost = float(found.group(1)) if found else None
    if cost is not None:
        for key, label, target in (("base", base_label, 0.5), ("grade", grade_label, SETUP_TARGET)):
            table = command.get((key, "slow"))
            if table:
                short = sum(1 for value in table["max"].values() if value[0] < cost + target)
                say(f"At {label}, {short} of {len(table['max'])} setup endpoints keep less than the hop's "
                    f"{cost:.3f} ns plus the {target:+.2f} ns target.")
        say("")

    text = "\n".join(out) + "\n"
    with open(args.report, "w") as handle:
        handle.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
