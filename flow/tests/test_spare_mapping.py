#!/usr/bin/env python3
"""The spare check and the spare hop on a copy of a layout whose spares are in use as a mapping file gives."""

import argparse
import os
import re
import shlex
import subprocess
import sys


def mapping_rows(path):
    """Header and rows of a mapping file, its comments left out."""
    rows = [line.rstrip("\n").split("\t") for line in open(path) if line.strip() and not line.startswith("#")]
    return rows[0], rows[1:]


def write_mapping(path, header, rows):
    with open(path, "w") as handle:
        handle.write("\n".join("\t".join(row) for row in [header] + rows) + "\n")
    return path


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


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def expect(self, name, code, lines, wanted):
        """A pass where nothing is wanted, else an exit of 1 with a failure line for each pattern."""
        failures = [line[5:] for line in lines if line.startswith("FAIL ")]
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


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--pnr", required=True, help="command that runs a layout script")
    parser.add_argument("--db", required=True, help="finished database whose spares are all unused")
    parser.add_argument("--map", required=True, help="the ECO's mapping file")
    parser.add_argument("--chains", required=True, help="chains of the stitch stage")
    parser.add_argument("--timing", default="", help="the sign-off command's endpoint slacks at slow in func, for the hop")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    runner = Runner(args.pnr, args.work)
    results = Results()

    # the copy with its spares in use
    code, lines = runner.tcl("flow/tests/apply_spare_mapping.tcl",
                             {"FLOW_IN": args.db, "FLOW_OUT": args.work, "SPARE_MAP": args.map}, "apply_spare_mapping.log")
    if code != 0:
        sys.exit(f"could not apply {args.map} to {args.db}; see {args.work}/apply_spare_mapping.log")
    print("\n".join(line for line in lines if line.startswith("new nets: ")))
    used = os.path.join(args.work, "used.odb")

    def spare_check(db, mapping, tag):
        env = {"CHECK_DB": db, "CHECK_CHAINS": args.chains, "FLOW_OUT": args.work, "SPARE_MAP": mapping}
        return runner.tcl("flow/scripts/spare_check.tcl", env, f"{tag}.log")

    # the full mapping, and the same check without one
    code, lines = spare_check(used, args.map, "spare_check_mapped")
    print("\n".join(line for line in lines if line.startswith(("PASS mix", "PASS mapping", "left: "))))
    results.expect("spare check, spares in use as mapped", code, lines, [])
    code, lines = spare_check(args.db, "", "spare_check_unused")
    results.expect("spare check, no spare in use and no mapping", code, lines, [])
    code, lines = spare_check(used, "", "spare_check_no_mapping")
    results.expect("spare check, spares in use and no mapping", code, lines,
                   [r"^ties: \d+ spare inputs not on a tie cell", r"^outputs: \d+ spare outputs connected"])

    # one spare in use left out of the mapping
    header, rows = mapping_rows(args.map)
    spares = sorted({row[0] for row in rows if row[2] != "-"})
    left_out = spares[0]
    short = write_mapping(os.path.join(args.work, "mapping_short.tsv"), header,
                          [row for row in rows if row[0] != left_out])
    code, lines = spare_check(used, short, "spare_check_left_out")
    results.expect(f"spare check, {left_out} left out of the mapping", code, lines,
                   [rf"^mapping: 1 spares in use but not in the mapping, such as {re.escape(left_out)}$"])

    # A spare mapped but still tied: every spare of the mapping on the database as it was, then
    # one unused inverter of the same cluster added to the mapping.
    code, lines = spare_check(args.db, args.map, "spare_check_still_tied")
    results.expect("spare check, mapped spares still tied", code, lines,
                   [rf"^mapping: \d+ inputs of mapped spares still tied or undriven, such as "
                    rf"({'|'.join(map(re.escape, spares))})/"])
    cluster = next(row[2] for row in rows if row[2] != "-")
    netlist = open(os.path.join(args.work, "used.v")).read()
    tied = next(name for name in re.findall(rf"^\s*sg13g2_inv_1\s+(spare_c{cluster}_inv_\d+)\s*\(", netlist, re.M)
                if name not in spares)
    extra = write_mapping(os.path.join(args.work, "mapping_extra.tsv"), header,
                          rows + [[tied, "sg13g2_inv_1", cluster, "A", rows[0][4]],
                                  [tied, "sg13g2_inv_1", cluster, "Y", f"{tied}_output"]])
    code, lines = spare_check(used, extra, "spare_check_extra")
    results.expect(f"spare check, {tied} mapped but still tied", code, lines,
                   [rf"^mapping: 1 inputs of mapped spares still tied or undriven, such as {re.escape(tied)}/A on ",
                    rf"^mapping: 1 outputs of mapped spares without a load, such as {re.escape(tied)}/Y"])

    # The hop with the mapping, then with its own spares added to the mapping: it must take others.
    def hop(mapping, tag):
        env = {"CHECK_DB": used, "CHECK_TIMING": args.timing, "FLOW_OUT": args.work, "SPARE_MAP": mapping}
        code, _ = runner.tcl("flow/tests/spare_hop.tcl", dict(env, HOP_PHASE="pick"), f"{tag}_pick.log")
        if code != 0:
            sys.exit(f"the hop found no endpoint; see {args.work}/{tag}_pick.log")
        code, lines = runner.tcl("flow/tests/spare_hop.tcl", dict(env, HOP_PHASE="hop"), f"{tag}.log")
        report = [line for line in lines if line.startswith("spare_hop: ")]
        print("\n".join(report))
        text = "\n".join(report)
        picked = re.search(r"through (\S+),", text)
        returned = re.search(r"with the return through (\S+)$", text, re.M)
        if picked is None or returned is None:
            sys.exit(f"the hop names no spares; see {args.work}/{tag}.log")
        return picked.group(1), returned.group(1)

    first = hop(args.map, "spare_hop_mapped")
    taken = write_mapping(os.path.join(args.work, "mapping_hop.tsv"), header, rows + [
        [name, master, re.match(r"spare_c(\d+)_", name).group(1), "A", "hop_taken"]
        for name, master in zip(first, ("sg13g2_nand2_1", "sg13g2_buf_2"))])
    second = hop(taken, "spare_hop_taken")
    chosen = [name for name in first + second if name in spares]
    failures = [f"the hop took {name} of the mapping" for name in chosen]
    failures += [f"the hop took {name} again" for name in set(first) & set(second)]
    print(f"spare hop: {', '.join(first)} with the mapping, {', '.join(second)} with those two added to it")
    results.expect("spare hop, spares of the mapping left alone", 1 if failures else 0,
                   [f"FAIL {failure}" for failure in failures], [])

    print(f"test_spare_mapping: {results.passed} passed, {results.failed} failed")
    sys.exit(1 if results.failed else 0)


if __name__ == "__main__":
    main()
