#!/usr/bin/env python3
"""Power and static IR drop of the finished chip."""

import argparse
import csv
import os
import re
import shlex
import subprocess
import sys
import tomllib

HERE = os.path.dirname(os.path.abspath(__file__))
NAME = "power_ir"
NUMBER = r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"
# A fed pad's supply pin must read its source within this, or the source sits off the pad.
PAD_TOLERANCE_V = 0.0005
# The activity's clock must toggle at the constraints' period within this share.
PERIOD_TOLERANCE = 0.01
TIMESCALES = {"fs": 1e-15, "ps": 1e-12, "ns": 1e-9, "us": 1e-6, "ms": 1e-3, "s": 1.0}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(f"{NAME}: {message}")


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="layout", required=True, help="finished DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--lib", action="append", required=True, help="typical Liberty of cells, pads, SRAMs and PHY")
    parser.add_argument("--sdc", required=True, help="the functional constraints")
    parser.add_argument("--activity", required=True, help="SAIF of the workload run, one entry per net")
    parser.add_argument("--scope", default="munnar_tb/dut", help="the chip's instance in the SAIF")
    parser.add_argument("--clock", default="clk", help="the clock whose period the activity must show")
    parasitics = parser.add_mutually_exclusive_group(required=True)
    parasitics.add_argument("--spef", help="typical-corner parasitics of the same layout")
    parasitics.add_argument("--rcx-rules", help="extraction rules, to extract the parasitics in the session")
    parser.add_argument("--supply", type=float, default=1.2, help="VDD at the typical corner, V")
    parser.add_argument("--limits", help="the specification's limits, for ir_drop_pct")
    parser.add_argument("--ir-limit", type=float, help="IR drop limit in percent of the supply, in place of --limits")
    parser.add_argument("--min-annotated", type=float, default=95.0, help="least share of pins with activity, percent")
    parser.add_argument("--openroad", default="openroad -no_init -exit -threads 4", help="command that runs a Tcl script")
    parser.add_argument("--work", default="build/standin/power_ir", help="folder for the session and its reports")
    return parser.parse_args()


def ir_limit(args):
    if args.ir_limit is not None:
        return args.ir_limit
    if not args.limits:
        fail("no IR drop limit: give --limits or --ir-limit")
    with open(args.limits, "rb") as handle:
        limit = tomllib.load(handle).get("limits", {}).get("ir_drop_pct")
    if not isinstance(limit, (int, float)):
        fail(f"{args.limits} has no [limits] ir_drop_pct")
    return float(limit)


def check_inputs(args):
    paths = [args.layout, args.sdc, args.activity] + args.lef + args.lib
    paths += [args.spef] if args.spef else [args.rcx_rules]
    if args.limits and args.ir_limit is None:
        paths.append(args.limits)
    for path in paths:
        if not os.path.isfile(path):
            fail(f"cannot read {path}")
    program = shlex.split(args.openroad)[0]
    if subprocess.run(["sh", "-c", f"command -v {shlex.quote(program)}"], capture_output=True).returncode != 0:
        fail(f"{program} not found")


def run_session(args):
    os.makedirs(args.work, exist_ok=True)
    for name in os.listdir(args.work):
        os.remove(os.path.join(args.work, name))
    log = os.path.join(args.work, "session.log")
    env = dict(os.environ, POWER_WORK=os.path.abspath(args.work), POWER_DEF=args.layout, POWER_SDC=args.sdc,
               POWER_LEFS=" ".join(args.lef), POWER_LIBS=" ".join(args.lib), POWER_SPEF=args.spef or "",
               POWER_RCX_RULES=args.rcx_rules or "", POWER_ACTIVITY=args.activity, POWER_SCOPE=args.scope,
               POWER_SUPPLY=str(args.supply))
    command = shlex.split(args.openroad) + [os.path.join(HERE, "power_ir.tcl")]
    with open(log, "w") as handle:
        status = subprocess.run(command, env=env, stdout=handle, stderr=subprocess.STDOUT).returncode
    rows = []
    results = os.path.join(args.work, "power_ir.tsv")
    if os.path.exists(results):
        with open(results) as handle:
            rows = [line.rstrip("\n").split("\t") for line in handle]
    if status != 0 or not rows or rows[-1] != ["done"]:
        tail = open(log).read().splitlines()[-15:]
        print("\n".join(tail))
        fail(f"the session did not finish (exit {status}), see {log}")
    return rows, open(log).read()


def annotation(work):
    text = open(os.path.join(work, "annotation.rpt")).read()
    counts = {kind: int(count) for kind, count in re.findall(r"^(\w+)\s+(\d+)$", text, re.M)}
    total = sum(counts.values())
    # The unannotated count is the pins the report knows less those annotated, so a pin outside
    # its set would underflow it.
    if total == 0 or counts.get("unannotated", 0) > 10 ** 9:
        fail(f"unusable pin counts {counts} in {work}/annotation.rpt")
    return counts.get("saif", 0), total


def power(work):
    text = open(os.path.join(work, "power.rpt")).read()
    found = re.search(rf"^Total\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s", text, re.M)
    if found is None:
        fail(f"no Total row in {work}/power.rpt")
    internal, switching, leakage, total = (float(value) for value in found.groups())
    return {"internal": internal, "switching": switching, "leakage": leakage, "total": total}


def ir_reports(log):
    reports = {}
    for block in re.findall(r"#+ IR report #+\n(.*?)\n#+", log, re.S):
        fields = dict(re.findall(r"^(.+?)\s*:\s*(.+?)\s*$", block, re.M))
        try:
            reports[fields["Net"]] = {
                "power": float(fields["Total power"].split()[0]),
                "drop": float(fields["Worstcase IR drop"].split()[0]),
            }
        except (KeyError, ValueError, IndexError):
            fail(f"an IR report that cannot be read:\n{block}")
    return reports


def pad_voltages(work, net):
    path = os.path.join(work, f"{net}.voltage.csv")
    if not os.path.isfile(path):
        fail(f"no voltage file {path}")
    voltages = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            voltages[(row["Instance"], row["Terminal"])] = float(row["Voltage"])
    return voltages


def activity_period(rows, clock):
    """The constraints' period of a clock and the period at which its source toggles in the activity, in ns."""
    times = [row for row in rows if row[0] == "activity_time"]
    sources = [row for row in rows if row[0] == "clock" and row[1] == clock]
    if len(times) != 1 or len(sources) != 1:
        fail(f"the session reports no activity time or not one source of clock {clock}")
    text = " ".join(times[0][1:])
    scale = re.search(r"\(TIMESCALE (\d+) ?(fs|ps|ns|us|ms|s)\)", text)
    duration = re.search(r"\(DURATION (\d+)\)", text)
    if scale is None or duration is None:
        fail(f"cannot read the activity's time from '{text}'")
    _, _, period, source, toggles = sources[0]
    if toggles in ("none", "0"):
        return float(period), source, None
    seconds = int(duration.group(1)) * int(scale.group(1)) * TIMESCALES[scale.group(2)]
    return float(period), source, 2e9 * seconds / int(toggles)


def main():
    args = parse_arguments()
    limit_pct = ir_limit(args)
    check_inputs(args)
    rows, log = run_session(args)

    notes = [" ".join(row[1:]) for row in rows if row[0] == "parasitics"]
    activity = [row for row in rows if row[0] == "activity_nets"]
    if len(activity) != 1:
        fail("the session reports no activity")
    nets, unknown = int(activity[0][1]), int(activity[0][2])
    annotated, pins = annotation(args.work)
    share = 100.0 * annotated / pins
    figures = power(args.work)
    reports = ir_reports(log)

    failures = []
    print(f"parasitics: {notes[0] if notes else 'unknown'}")
    print(f"activity: {args.activity}, {nets} nets, {unknown} not in the layout")
    period, source, toggled = activity_period(rows, args.clock)
    if toggled is None:
        failures.append(f"{source} does not toggle in the activity, so its period cannot be checked")
    else:
        print(f"clock {args.clock}: {period:g} ns in {args.sdc}, {source} toggles at {toggled:.3f} ns in the activity")
        if abs(toggled - period) > PERIOD_TOLERANCE * period:
            failures.append(f"{source} toggles at {toggled:.3f} ns in the activity, not at the {period:g} ns of "
                            f"{args.sdc}, so the activity comes from a run at another period")
    print(f"pins with activity: {annotated} of {pins} ({share:.2f} %, at least {args.min_annotated:g} %)")
    if nets == 0 or share < args.min_annotated:
        failures.append(f"only {share:.2f} % of pins have activity")
    if unknown:
        failures.append(f"{unknown} nets of the activity are not in the layout, so it comes from another netlist")
    print()
    print("| power | mW |")
    print("|---|---|")
    for part in ("total", "internal", "switching", "leakage"):
        print(f"| {part} | {1000 * figures[part]:.3f} |")
    print()

    limit_v = args.supply * limit_pct / 100.0
    print("| net | sources | worst drop, mV | worst drop, % | limit, mV |")
    print("|---|---|---|---|---|")
    for net in ("VDD", "VSS"):
        sources = [row for row in rows if row[0] == "source" and row[1] == net]
        voltage = args.supply if net == "VDD" else 0.0
        if not sources:
            failures.append(f"no supply pad feeds {net}")
        if not re.search(rf"PSM-0040\] All shapes on net {net} are connected", log):
            failures.append(f"the grid of {net} is not reported connected")
        report = reports.get(net)
        if report is None:
            failures.append(f"no IR report for {net}")
            continue
        if abs(report["power"] - figures["total"]) > 0.01 * figures["total"]:
            failures.append(f"{net} is solved at {1000 * report['power']:.3f} mW, not at the reported power")
        voltages = pad_voltages(args.work, net)
        for _, _, pad, pin, *_ in sources:
            seen = voltages.get((pad, pin))
            if seen is None or abs(seen - voltage) > PAD_TOLERANCE_V:
                failures.append(f"{pad}/{pin} reads {seen} V, so its source is not on the pad")
        print(f"| {net} | {len(sources)} | {1000 * report['drop']:.3f} | {100 * report['drop'] / args.supply:.3f} "
              f"| {1000 * limit_v:.1f} |")
        if report["drop"] > limit_v:
            failures.append(f"{net} drops {1000 * report['drop']:.3f} mV, above {limit_pct:g} % of {args.supply:g} V")
    print()

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(f"{NAME}: FAILED, see {args.work}")
    print(f"{NAME}: PASS")


if __name__ == "__main__":
    main()
