#!/usr/bin/env python3
"""The ECO stage's own checks, each seen to fail on a spoiled input made from the stage's files."""

import argparse
import os
import re
import shlex
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


def run(command, env, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, shell=True, env=env, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT)
    return result.returncode, open(log).read()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pnr", required=True, help="the layout tool's command line")
    parser.add_argument("--stage", required=True, help="the ECO stage's folder (14_eco)")
    parser.add_argument("--mapping", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    stage = args.stage
    script = os.path.join(ROOT, "flow/scripts/eco2_stage.tcl")
    wiring = [sys.executable, os.path.join(ROOT, "flow/scripts/eco2_wiring.py")]
    results = []

    def record(name, passed, text):
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")

    # a spare pin under another net's Metal2: spare_c16_inv_6/Y lies under net1463
    mapping = open(args.mapping).read().replace("spare_c16_inv_4\t", "spare_c16_inv_6\t")
    spoiled = os.path.join(args.work, "covered_mapping.tsv")
    open(spoiled, "w").write(mapping)
    out = os.path.join(args.work, "covered")
    os.makedirs(out, exist_ok=True)
    env = dict(os.environ, ECO_PHASE="edit", ECO_START=os.environ["ECO_START"], ECO_MAPPING=spoiled,
               ECO_FANOUT_LIMIT="8", FLOW_OUT=out)
    status, text = run(f"{args.pnr} {script}", env, os.path.join(out, "edit.log"))
    if status != 0:
        record("covered pin", False, "the edit phase failed on the spoiled mapping")
    else:
        run(shlex.join(wiring + ["cut", "--def", f"{out}/edit.def", "--pins", f"{out}/cuts.tsv", "--out", f"{out}/cut.def"]),
            env, os.path.join(out, "cut.log"))
        env.update(ECO_PHASE="branches", ECO_DEF=f"{out}/cut.def", ECO_BRANCHES=f"{out}/branches.tsv", ECO_WINDOW_MARGIN="40")
        status, text = run(f"{args.pnr} {script}", env, os.path.join(out, "branches.log"))
        found = re.search(r"FAIL new pins covered by other nets' Metal2: (.*)", text)
        record("covered pin", status != 0 and found is not None and "spare_c16_inv_6/Y under net1463" in found.group(1),
               found.group(0) if found else f"exit {status}, no covered-pin failure")

    # a branch wire laid across another net's wire in the window
    defs = open(os.path.join(stage, "spliced.def")).read()
    window = [int(v) for v in open(os.path.join(stage, "window.txt")).read().split()]
    finish_out = os.path.join(args.work, "short")
    os.makedirs(finish_out, exist_ok=True)
    match = re.search(r"\n    - eco2_clear .*?\+ ROUTED ", defs, re.S)
    x = (window[0] + window[2]) // 2
    crossing = f"+ ROUTED Metal2 ( {x - x % 480} {window[1] + 2000} ) ( * {window[3] - 2000} )\n      NEW "
    shorted = defs[:match.end() - len("+ ROUTED ")] + crossing + defs[match.end():]
    open(os.path.join(finish_out, "spliced.def"), "w").write(shorted)
    env = dict(os.environ, ECO_PHASE="finish", ECO_DEF=f"{finish_out}/spliced.def", ECO_BRANCHES=f"{stage}/branches.tsv",
               ECO_NAMES=f"{stage}/names.txt", ECO_WINDOW_FILE=f"{stage}/window.txt", ECO_MAPPING=args.mapping,
               ECO_DONT_TOUCH=f"{stage}/dont_touch.txt", FLOW_OUT=finish_out)
    status, text = run(f"{args.pnr} {script}", env, os.path.join(finish_out, "finish.log"))
    found = re.search(r"FAIL shorts: (.*)", text)
    record("short", status != 0 and found is not None and "eco2_clear/" in found.group(1),
           found.group(0)[:160] if found else f"exit {status}, no short found")

    # a branch that climbs to Metal4
    branches = open(os.path.join(stage, "branches.def")).read()
    match = re.search(r"\n    - eco2_clear .*?\+ ROUTED (Metal\d) \( (\d+) (\d+) \)", branches, re.S)
    high = branches[:match.start(1)] + f"Metal3 ( {match.group(2)} {match.group(3)} ) Via3_YX\n      NEW " \
        + branches[match.start(1):]
    spoiled = os.path.join(args.work, "via3_branches.def")
    open(spoiled, "w").write(high)
    status, text = run(shlex.join(wiring + ["splice", "--def", f"{stage}/cut.def", "--branches", spoiled,
                                            "--names", f"{stage}/names.txt", "--out", f"{args.work}/via3.def"]),
                       dict(os.environ), os.path.join(args.work, "via3.log"))
    found = re.search(r"FAIL eco2_clear: uses (.*)", text)
    record("held layer in a branch", status != 0 and found is not None, found.group(0) if found else f"exit {status}")

    # a cut pin that no wiring lands on
    pins = open(os.path.join(stage, "cuts.tsv")).read().splitlines()
    first = pins[0].split("\t")
    moved = "\t".join(first[:5] + ["0", "0", "10", "10"])
    spoiled = os.path.join(args.work, "cuts.tsv")
    open(spoiled, "w").write("\n".join([moved] + [line for line in pins if line.split("\t")[1] != first[1] or line.startswith("keep")]) + "\n")
    status, text = run(shlex.join(wiring + ["cut", "--def", f"{stage}/edit.def", "--pins", spoiled, "--out", f"{args.work}/cut.def"]),
                       dict(os.environ), os.path.join(args.work, "cut.log"))
    found = re.search(rf"FAIL {re.escape(first[1])}: no wiring lands on .*", text)
    record("cut pin without wiring", status != 0 and found is not None, found.group(0) if found else f"exit {status}")

    failed = results.count(False)
    print(f"test_eco2_stage: {results.count(True)} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
