#!/usr/bin/env python3
"""Writes or checks a grade's design description: design.json with clk_ref at the grade's period."""
import argparse
import json
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument('--design', default='design.json', help='the 100 MHz description')
parser.add_argument('--grade', required=True, help="the grade's description")
parser.add_argument('--period', required=True, type=float, help='clk_ref period of the grade in ns')
parser.add_argument('--check', action='store_true', help='compare instead of writing')
args = parser.parse_args()

description = json.load(open(args.design))
clocks = [clock for clock in description['clocks'] if clock['port'] == 'clk_ref']
if len(clocks) != 1:
    sys.exit(f'grade_design: {args.design} has {len(clocks)} clocks on clk_ref')
clocks[0]['period_ns'] = args.period
clocks[0]['target_ns'] = args.period
text = json.dumps(description, indent=2) + '\n'

if not args.check:
    with open(args.grade, 'w') as handle:
        handle.write(text)
    print(f'grade_design: wrote {args.grade}, clk_ref at {args.period:g} ns')
    sys.exit(0)

try:
    grade = json.load(open(args.grade))
except (OSError, ValueError) as error:
    sys.exit(f'grade_design: {args.grade} cannot be read: {error}')
if grade != json.loads(text):
    differing = sorted(key for key in set(grade) | set(description) if grade.get(key) != description.get(key))
    sys.exit(f'grade_design: {args.grade} differs from {args.design} with clk_ref at {args.period:g} ns '
             f'in {", ".join(differing)}; run make design-115')
print(f'grade_design: {args.grade} equals {args.design} with clk_ref at {args.period:g} ns')
