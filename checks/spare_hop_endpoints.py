#!/usr/bin/env python3
"""Setup endpoints that keep a spare hop's cost plus a margin, in the sign-off command's table."""

import argparse
import os
import re
import sys

NAME = "spare_hop_endpoints"


def fail(message):
    sys.exit(f"{NAME}: {message}")


def hop_costs(path):
    """The hop's endpoint and its cost, plain and with the buffered return, from the hop's report."""
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    text = open(path).read()
    endpoint = re.search(r"^spare_hop: setup data endpoint (\S+), slack (-?[0-9.]+) ns", text, re.M)
    costs = re.search(r"^spare_hop: the hop costs (-?[0-9.]+) ns on placement estimates, (-?[0-9.]+) ns with the return "
                      r"through (\S+)$", text, re.M)
    if endpoint is None or costs is None:
        fail(f"no endpoint or no cost in {path}")
    return endpoint.group(1), float(endpoint.group(2)), float(costs.group(1)), float(costs.group(2))


def setup_slacks(path):
    """Setup slack of every register and output endpoint in the table of one corner."""
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    slacks = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if len(fields) >= 6 and fields[:2] == ["slack", "max"] and fields[2] in ("setup", "output setup"):
            try:
                slacks[fields[5]] = float(fields[4])
            except ValueError:
                fail(f"unreadable slack '{fields[4]}' of {fields[5]} in {path}")
    if not slacks:
        fail(f"no setup slack in {path}")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--hop", required=True, help="the spare hop's report")
    parser.add_argument("--timing", required=True, help="the sign-off command's sta.tsv of the slow corner in func")
    parser.add_argument("--margin", type=float, required=True, help="the grade's setup target, ns")
    args = parser.parse_args()

    endpoint, slack, cost, cost_buffered = hop_costs(args.hop)
    slacks = setup_slacks(args.timing)
    total = len(slacks)
    print(f"hop: {endpoint} at {slack:+.3f} ns, through the farthest spare in reach")
    print(f"setup endpoints in {args.timing}: {total}, the worst {min(slacks.values()):+.3f} ns")
    for label, value in (("the hop", cost), ("the hop with the buffered return", cost_buffered)):
        keep = sum(1 for each in slacks.values() if each >= value + args.margin)
        print(f"{label} costs {value:.3f} ns: {keep} of {total} endpoints ({100 * keep / total:.1f}%) keep "
              f"{value + args.margin:.3f} ns, the cost plus {args.margin:.2f} ns")
    print(f"{NAME}: reported")


if __name__ == "__main__":
    main()
