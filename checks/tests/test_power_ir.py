#!/usr/bin/env python3
"""The power and IR check must fail on bad inputs."""

import argparse
import os
import subprocess
import sys

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "power_ir.py")


def run_check(arguments, work, changes):
    command = [sys.executable, CHECK] + arguments + ["--work", work] + changes
    result = subprocess.run(command, capture_output=True, text=True)
    failures = [line[5:] for line in result.stdout.splitlines() if line.startswith("FAIL ")]
    return result.returncode, failures, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--work", required=True, help="folder for the spoiled runs")
    args, check_arguments = parser.parse_known_args()
    if "--activity" not in check_arguments:
        sys.exit("test_power_ir: give the check's arguments, --activity among them")
    activity = check_arguments[check_arguments.index("--activity") + 1]
    if not os.path.isfile(activity):
        sys.exit(f"test_power_ir: no activity file {activity} for the runs that need one")

    # constraints that clock clk at 5 ns, a period that no workload run takes
    sdc = check_arguments[check_arguments.index("--sdc") + 1]
    os.makedirs(args.work, exist_ok=True)
    other_period = os.path.join(args.work, "other_period.sdc")
    with open(other_period, "w") as handle:
        handle.write(open(sdc).read() + "\ncreate_clock -name clk -period 5.0 [get_ports clk_ref]\n")

    cases = [
        ("missing_activity", ["--activity", os.path.join(args.work, "no_such_activity.saif")], "cannot read"),
        ("wrong_scope", ["--scope", "munnar_tb/no_such_instance"], "of pins have activity"),
        ("absurd_limit", ["--ir-limit", "0.001"], "VDD drops"),
        ("other_period", ["--sdc", other_period], "activity comes from a run at another period"),
    ]
    failed = 0
    for name, changes, reason in cases:
        status, failures, output = run_check(check_arguments, os.path.join(args.work, name), changes)
        if status != 0 and any(reason in failure for failure in failures):
            print(f"PASS {name}: {next(failure for failure in failures if reason in failure)}")
        else:
            failed += 1
            print(f"FAIL {name}: exit {status}, failures {failures}, expected one with '{reason}'")
            print(output[-2000:])
    print(f"test_power_ir: {len(cases) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
