#!/usr/bin/env python3
"""The spare check and the checks that skip spares pass a layout with spare clusters and fail with a spare left in."""

import argparse
import os
import re
import shlex
import subprocess
import sys

# the name that a spare takes in the spoiled copies, as a design cell would have it
DESIGN_NAME = "u_core.extra_3"

SPOIL = r"""
source $::env(FLOW_SCRIPTS)/common.tcl
read_views
read_db $::env(FLOW_IN)

proc first_spare {pattern} {
    foreach inst [[block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            return $inst
        }
    }
    error "no spare cell $pattern"
}

# A dont_touch cell takes no new connection, so the mark is lifted for the edit.
proc reconnect {iterm net} {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set nets {}
    foreach other [list [$iterm getNet] $net] {
        if {$other ne "NULL"} {
            lappend nets $other [$other isDoNotTouch]
            $other setDoNotTouch 0
        }
    }
    $iterm disconnect
    if {$net ne "NULL"} {
        $iterm connect $net
    }
    foreach {other mark} $nets {
        $other setDoNotTouch $mark
    }
    $inst setDoNotTouch $held
}

switch $::env(SPOIL) {
    spare_flop_named {
        [first_spare spare_c*_sdfrbp*_*] rename $::env(DESIGN_NAME)
    }
    spare_buffer_named {
        [first_spare spare_c*_buf_*] rename $::env(DESIGN_NAME)
    }
    untied_input {
        reconnect [[first_spare spare_c*_nand2_*] findITerm A] NULL
    }
    nine_loads {
        set full {}
        set other {}
        foreach net [[block] getNets] {
            if {![string match spare_c*_tie_* [$net getName]]} {
                continue
            }
            set loads [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
            if {$full eq {} && [llength $loads] == 8} {
                set full $net
            } elseif {$other eq {} && $loads ne {}} {
                set other [lindex $loads 0]
            }
        }
        reconnect $other $full
    }
    connected_output {
        reconnect [[first_spare spare_c*_inv_*] findITerm Y] [odb::dbNet_create [block] spoiled_output]
    }
}
write_db $::env(FLOW_OUT)/$::env(SPOIL).odb
"""

SPARE_CHECK_CASES = {
    "untied_input": [r"^ties: 1 spare inputs not on a tie cell of their cluster, such as spare_c\d+_nand2_\d+/A open"],
    "nine_loads": [r"^ties: 1 tie nets over a fanout of 8, such as spare_c\d+_tie_\d+ with 9"],
    "connected_output": [r"^outputs: 1 spare outputs connected, such as spare_c\d+_inv_\d+/Y on spoiled_output"],
    "spare_flop_named": [r"^mix: 1 differences, such as cluster \d+ has \d+ sg13g2_sdfrbpq?_1, the mix \d+",
                         rf"^ties: 5 design pins on spare tie nets, such as {re.escape(DESIGN_NAME)}/"],
}


class Runner:
    def __init__(self, pnr, work):
        self.pnr = shlex.split(pnr)
        self.work = work

    def tcl(self, script, env, log):
        """Exit code and output lines of a layout script."""
        result = subprocess.run(self.pnr + [script], env=dict(os.environ, **env), capture_output=True, text=True)
        with open(os.path.join(self.work, log), "w") as handle:
            handle.write(result.stdout + result.stderr)
        return result.returncode, result.stdout.splitlines()

    def spoil(self, db, case, out):
        spoiler = os.path.join(self.work, "spoil_spares.tcl")
        with open(spoiler, "w") as handle:
            handle.write(SPOIL)
        code, lines = self.tcl(spoiler, {"FLOW_IN": db, "FLOW_OUT": out, "SPOIL": case, "DESIGN_NAME": DESIGN_NAME},
                               f"spoil_{case}.log")
        if code != 0:
            sys.exit(f"could not spoil {db} as {case}; see {os.path.join(self.work, f'spoil_{case}.log')}")
        return os.path.join(out, f"{case}.odb")


def tagged(lines, tag):
    return [line[len(tag) + 1:] for line in lines if line.startswith(tag + " ")]


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def expect(self, name, code, failures, wanted):
        errors = []
        if wanted and code != 1:
            errors.append(f"ended with {code}, not 1")
        if not wanted and (code != 0 or failures):
            errors.append(f"ended with {code} and {failures}, not a pass")
        for pattern in wanted:
            if not any(re.search(pattern, failure) for failure in failures):
                errors.append(f"no failure matches '{pattern}'")
        print(f"{name}: exit {code}")
        for failure in failures:
            print(f"  FAIL {failure}")
        for error in errors:
            print(f"  error: {error}")
        if errors:
            self.failed += 1
        else:
            self.passed += 1
        return not errors


def settings_copy(work, name, base, extra):
    path = os.path.join(work, name)
    with open(path, "w") as handle:
        handle.write(f"source {os.path.abspath(base)}\n{extra}\n")
    return path


def chains(path):
    lengths = {}
    names = set()
    for line in open(path):
        fields = line.split()
        if len(fields) == 3:
            lengths[fields[0]] = lengths.get(fields[0], 0) + 1
            names.add(fields[2])
    return [lengths[chain] for chain in sorted(lengths)], names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pnr", required=True, help="command that runs a layout script")
    parser.add_argument("--placed", required=True, help="placed database with its reset and scan enable trees")
    parser.add_argument("--global", dest="global_db", required=True, help="globally placed database ahead of stitching")
    parser.add_argument("--chains", required=True, help="chains of the stitch stage that made the placed database")
    parser.add_argument("--settings", default="flow/tests/spare_settings.tcl")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    for folder in ("placed", "global", "stitched", "stitched_spoiled"):
        os.makedirs(os.path.join(args.work, folder), exist_ok=True)
    runner = Runner(args.pnr, args.work)
    results = Results()
    # The fixtures hold no spare in use, so no ECO's mapping file applies to them.
    settings = {"FLOW_SETTINGS": args.settings, "SPARE_MAP": ""}

    # spare clusters on the placed chip, and its spoiled copies
    placed = os.path.join(args.work, "placed")
    code, lines = runner.tcl("flow/tests/add_spares.tcl", dict(settings, FLOW_IN=args.placed, FLOW_OUT=placed),
                             "add_spares_placed.log")
    if code != 0:
        sys.exit(f"could not add spares to {args.placed}; see {args.work}/add_spares_placed.log")
    print("\n".join(line for line in lines if line.startswith("cluster ")))
    fixture = os.path.join(placed, "spares.odb")
    spoiled = {case: runner.spoil(fixture, case, placed) for case in SPARE_CHECK_CASES}

    # the spare check
    def spare_check(db, env, tag):
        code, lines = runner.tcl("flow/scripts/spare_check.tcl",
                                 dict(env, CHECK_DB=db, CHECK_CHAINS=args.chains, FLOW_OUT=args.work), f"{tag}.log")
        return code, lines

    code, clean = spare_check(fixture, settings, "spare_check")
    print("\n".join(line for line in clean if line.startswith(("PASS ", "reach: ", "spares: "))))
    results.expect("spare check, spares in place", code, tagged(clean, "FAIL"), [])
    for case, wanted in SPARE_CHECK_CASES.items():
        code, lines = spare_check(spoiled[case], settings, f"spare_check_{case}")
        results.expect(f"spare check, {case}", code, tagged(lines, "FAIL"), wanted)

    # a reach 1 um short of the farthest register
    farthest = next((float(found.group(1)) for line in clean
                     for found in [re.search(r"lies (\d+) um from the centre of cluster", line)] if found), None)
    if farthest is None:
        sys.exit("the spare check names no farthest register")
    short = settings_copy(args.work, "short_reach.tcl", args.settings, f"set spare_distance {farthest - 1:.0f}")
    code, lines = spare_check(fixture, dict(settings, FLOW_SETTINGS=short), "spare_check_short_reach")
    results.expect("spare check, reach 1 um short", code, tagged(lines, "FAIL"),
                   [r"^reach: 1 of \d+ core registers over \d+ um from every cluster"])

    # floorplan and scan check
    def floorplan_check(db, tag):
        code, lines = runner.tcl("flow/check_floorplan.tcl", dict(settings, CHECK_DB=db, FLOW_OUT=args.work),
                                 f"{tag}.log")
        print("\n".join(line for line in lines if line.startswith(("scan: ", "standard cells: ", "utilization "))))
        return code, tagged(lines, "FAIL")

    results.expect("floorplan check, spares in place", *floorplan_check(fixture, "floorplan_check"), [])
    results.expect("floorplan check, spare_flop_named",
                   *floorplan_check(spoiled["spare_flop_named"], "floorplan_check_named"),
                   [rf"^scan: 1 of \d+ scan flip-flops on no chain, such as {re.escape(DESIGN_NAME)}"])

    # reset and scan enable tree check, with the skip and without it
    def tree_check(db, env, tag):
        code, lines = runner.tcl("flow/scripts/signal_tree_check.tcl", dict(env, CHECK_DB=db, FLOW_OUT=args.work),
                                 f"{tag}.log")
        return code, tagged(lines, "FAIL")

    results.expect("tree check, spares in place", *tree_check(fixture, settings, "tree_check"), [])
    results.expect("tree check, spare_flop_named",
                   *tree_check(spoiled["spare_flop_named"], settings, "tree_check_named"),
                   [rf"^reset: 1 of \d+ sinks off the tree, such as {re.escape(DESIGN_NAME)}/RESET_B",
                    rf"^scan_enable: 1 of \d+ sinks off the tree, such as {re.escape(DESIGN_NAME)}/SCE"])
    unskipped = settings_copy(args.work, "no_spare_skip.tcl", args.settings, "\n".join([
        "dict for {tree spec} $signal_trees {",
        "    dict set signal_trees $tree skip [lsearch -all -inline -not -exact [dict get $spec skip] {^spare_}]",
        "}"]))
    results.expect("tree check, no spare skip",
                   *tree_check(fixture, dict(settings, FLOW_SETTINGS=unskipped), "tree_check_no_skip"),
                   [r"^reset: \d+ of \d+ sinks off the tree, such as spare_c\d+_sdfrbpq?_\d+/RESET_B",
                    r"^scan_enable: \d+ of \d+ sinks off the tree, such as spare_c\d+_sdfrbpq?_\d+/SCE"])

    # the CI flow's checks: unconstrained endpoints
    def flow_checks(db, tag):
        code, lines = runner.tcl("flow/scripts/flow_checks.tcl", dict(settings, FLOW_IN=db, FLOW_OUT=args.work),
                                 f"{tag}.log")
        return code, [line.strip() for line in lines if line.startswith("  ")]

    results.expect("flow checks, spares in place", *flow_checks(fixture, "flow_checks"), [])
    results.expect("flow checks, spare_flop_named", *flow_checks(spoiled["spare_flop_named"], "flow_checks_named"),
                   [rf"^timing: 1 register pins without a clock, such as {re.escape(DESIGN_NAME)}/CLK"])

    # the scan shift's chain description against the netlist
    def chain_probes(netlist, tag):
        result = subprocess.run([sys.executable, "tests/scan/chain_probes.py", args.chains, "--netlist", netlist,
                                 "-o", os.path.join(args.work, f"{tag}.svh")], capture_output=True, text=True)
        return (0 if result.returncode == 0 else 1), [line for line in result.stderr.splitlines() if ": " in line]

    netlist = os.path.join(placed, "spares.v")
    named = os.path.join(placed, "spare_flop_named.v")
    flop = next(re.finditer(r"^\s*sg13g2_sdf\w+\s+(spare_c\d+_sdfrbpq?_\d+)\s*\(", open(netlist).read(), re.M)).group(1)
    with open(netlist) as source, open(named, "w") as target:
        target.write(re.sub(rf"(?<![\w.]){flop}(?!\w)", f"\\\\{DESIGN_NAME} ", source.read()))
    results.expect("chain description, spares in place", *chain_probes(netlist, "chain_probes"), [])
    results.expect("chain description, spare_flop_named", *chain_probes(named, "chain_probes_named"),
                   [rf"scan flop {re.escape(DESIGN_NAME)} is on no chain"])

    # The stitcher on the globally placed chip with spare clusters: the spares stay off the
    # chains, and a spare flop with a design name joins one.
    global_out = os.path.join(args.work, "global")
    code, _ = runner.tcl("flow/tests/add_spares.tcl", dict(settings, FLOW_IN=args.global_db, FLOW_OUT=global_out,
                                                             SPARE_LEGALIZE="0"), "add_spares_global.log")
    if code != 0:
        sys.exit(f"could not add spares to {args.global_db}; see {args.work}/add_spares_global.log")
    stitched = {}
    global_fixture = os.path.join(global_out, "spares.odb")
    for tag, db in (("stitched", global_fixture),
                    ("stitched_spoiled", runner.spoil(global_fixture, "spare_flop_named", global_out))):
        out = os.path.join(args.work, tag)
        code, _ = runner.tcl("flow/scripts/scan_stitch.tcl", dict(settings, FLOW_IN=db, FLOW_OUT=out), f"{tag}.log")
        if code != 0:
            sys.exit(f"the stitcher failed on {db}; see {args.work}/{tag}.log")
        stitched[tag] = chains(os.path.join(out, "chains.txt"))
    lengths, names = stitched["stitched"]
    print(f"stitched with spares: chains of {', '.join(map(str, lengths))}")
    failures = [f"{name} on a chain" for name in sorted(names) if name.startswith("spare_")]
    if max(lengths) != min(lengths):
        failures.append(f"chains of {', '.join(map(str, lengths))}")
    results.expect("stitcher, spares in place", 1 if failures else 0, failures, [])
    spoiled_lengths, spoiled_names = stitched["stitched_spoiled"]
    print(f"stitched with {DESIGN_NAME}: chains of {', '.join(map(str, spoiled_lengths))}")
    failures = []
    if DESIGN_NAME in spoiled_names:
        failures.append(f"{DESIGN_NAME} on a chain")
    if spoiled_lengths != lengths:
        failures.append(f"chains of {', '.join(map(str, spoiled_lengths))}, not {', '.join(map(str, lengths))}")
    results.expect("stitcher, spare_flop_named", 1 if failures else 0, failures,
                   [rf"^{re.escape(DESIGN_NAME)} on a chain", r"^chains of .*, not "])
    code, failures = floorplan_check(os.path.join(args.work, "stitched", "stitch.odb"), "floorplan_check_stitched")
    results.expect("floorplan check, stitched with spares", code, failures, [])

    print(f"test_spares: {results.passed} passed, {results.failed} failed")
    sys.exit(1 if results.failed else 0)


if __name__ == "__main__":
    main()
