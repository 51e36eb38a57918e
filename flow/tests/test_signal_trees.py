#!/usr/bin/env python3
"""The signal tree check must pass a built database and fail each spoiled copy of it."""

import argparse
import os
import re
import shlex
import subprocess
import sys

SPOIL = r"""
source $::env(FLOW_SCRIPTS)/common.tcl
read_views
read_db $::env(FLOW_IN)
source $::env(FLOW_SCRIPTS)/signal_trees.tcl

proc new_cell {master name near} {
    set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation {*}[[$near getInst] getLocation]
    $inst setPlacementStatus PLACED
    return $inst
}

# The nets are opened for the edit and closed again, all but the one that open_net leaves.
set kept [lmap net [[block] getNets] {expr {[$net isDoNotTouch] ? $net : [continue]}}]
foreach net $kept {
    $net setDoNotTouch 0
}

set reset_sinks [dict values [tree_sinks reset]]
set scan_sinks [dict values [tree_sinks scan_enable]]
set sink [lindex $reset_sinks 0]
set leaf [$sink getNet]
switch $::env(SPOIL) {
    off_tree {
        $sink disconnect
        $sink connect [odb::dbNet_create [block] spoiled_open]
    }
    onto_root {
        $sink disconnect
        $sink connect [[tree_root reset] getNet]
    }
    fifth_level {
        set buffer [new_cell sg13g2_buf_1 spoiled_buffer $sink]
        set net [odb::dbNet_create [block] spoiled_net]
        lappend kept $net
        [$buffer findITerm A] connect $leaf
        [$buffer findITerm X] connect $net
        $sink disconnect
        $sink connect $net
    }
    nine_loads {
        foreach full $reset_sinks {
            if {[[$full getNet] getITermCount] == 9} {
                break
            }
        }
        foreach other $reset_sinks {
            if {[$other getNet] ne [$full getNet]} {
                break
            }
        }
        $other disconnect
        $other connect [$full getNet]
    }
    other_cell {
        set sink [lindex $scan_sinks 0]
        set gate [new_cell sg13g2_and2_1 spoiled_gate $sink]
        set net [odb::dbNet_create [block] spoiled_net]
        lappend kept $net
        [$gate findITerm A] connect [$sink getNet]
        [$gate findITerm B] connect [$sink getNet]
        [$gate findITerm X] connect $net
        $sink disconnect
        $sink connect $net
    }
    open_net {
        set kept [lsearch -all -inline -not -exact $kept [[lindex $scan_sinks 0] getNet]]
    }
}
foreach net $kept {
    $net setDoNotTouch 1
}
write_db $::env(FLOW_OUT)/$::env(SPOIL).odb
"""

# each spoiled copy and the failures that it must show
CASES = {
    "off_tree": [r"^reset: 1 of \d+ sinks off the tree"],
    "onto_root": [r"^reset: sinks at levels 0, \d"],
    "fifth_level": [r"^reset: 5 buffer levels, over 4 at 1 pins"],
    "nine_loads": [r"^reset: 1 drivers over a fanout of 8, .* with 9$"],
    "other_cell": [r"^scan_enable: 2 other pins on the tree", r"^scan_enable: 1 of \d+ sinks off the tree"],
    "open_net": [r"^scan_enable: 1 nets open to repair"],
}


def run_check(pnr, db, env, out):
    result = subprocess.run(shlex.split(pnr) + ["flow/scripts/signal_tree_check.tcl"],
                            env=dict(env, CHECK_DB=db, FLOW_OUT=out), capture_output=True, text=True)
    lines = result.stdout.splitlines()
    passes = [line[5:] for line in lines if line.startswith("PASS ")]
    failures = [line[5:] for line in lines if line.startswith("FAIL ")]
    return result.returncode, passes, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pnr", required=True, help="command that runs a layout script")
    parser.add_argument("--db", required=True, help="database with the trees built")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    env = dict(os.environ, FLOW_SETTINGS=args.settings)
    errors = []

    code, passes, clean = run_check(args.pnr, args.db, env, args.work)
    print(f"built: exit {code}, {len(passes)} passed, {len(clean)} failed")
    if code != 0 or clean or not passes:
        sys.exit(f"the check does not pass the built database (exit {code}): {clean}")

    spoiler = os.path.join(args.work, "spoil.tcl")
    with open(spoiler, "w") as handle:
        handle.write(SPOIL)
    for case, wanted in CASES.items():
        spoiled = subprocess.run(shlex.split(args.pnr) + [spoiler],
                                 env=dict(env, FLOW_IN=args.db, FLOW_OUT=args.work, SPOIL=case),
                                 capture_output=True, text=True)
        if spoiled.returncode != 0:
            messages = [line for line in (spoiled.stdout + spoiled.stderr).splitlines()
                        if re.search(r"\berror\b", line, re.IGNORECASE)]
            errors.append(f"{case}: could not spoil the database: {' '.join(messages) or spoiled.returncode}")
            continue
        code, passes, failures = run_check(args.pnr, os.path.join(args.work, f"{case}.odb"), env, args.work)
        print(f"{case}: exit {code}")
        for failure in failures:
            print(f"  FAIL {failure}")
        if code != 1:
            errors.append(f"{case}: the check ended with {code}, not 1")
        for pattern in wanted:
            if not any(re.search(pattern, failure) for failure in failures):
                errors.append(f"{case}: no failure matches '{pattern}'")

    for error in errors:
        print(error)
    failed = {error.split(":")[0] for error in errors}
    print(f"{len(CASES) - len(failed)} passed, {len(failed)} failed")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
