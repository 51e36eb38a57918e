#!/usr/bin/env python3
"""Cone check of the ECO: the patched copy's synthesized netlist against the release's, in eqcheck."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument('--release', required=True, help="the release's synthesized netlist")
parser.add_argument('--patched', required=True, help="the patched copy's synthesized netlist")
parser.add_argument('--register', action='append', required=True,
                    help='register whose next state must differ, by its RTL name')
parser.add_argument('--lib', action='append', required=True)
parser.add_argument('--clock', action='append', required=True)
parser.add_argument('--top', default='munnar_chip')
parser.add_argument('--work', required=True)
parser.add_argument('--budget', type=int, default=900, help='seconds for each eqcheck run')
parser.add_argument('--threads', type=int, default=4)
args = parser.parse_args()


def stop(message):
    print(f'eco2_cones: {message}', file=sys.stderr)
    sys.exit(1)


if shutil.which('eqcheck') is None:
    stop('eqcheck not found')
for path in [args.release, args.patched] + args.lib:
    if not os.path.isfile(path):
        stop(f'{path} is missing')

# eqcheck refuses a path through a link and inputs in its own folder.
work = os.path.realpath(args.work)
libraries = [os.path.realpath(path) for path in args.lib]
texts = {'release': open(args.release).read(), 'patched': open(args.patched).read()}


def instance(text, register):
    """Name of the register's cell in a flat netlist, and the span of its connections."""
    pattern = re.compile(r'^\s*\w+\s+\\(' + re.escape(register) + r'\$\S*)\s*\((.*?)\);', re.M | re.S)
    found = list(pattern.finditer(text))
    if len(found) != 1:
        stop(f'{len(found)} cells of register {register} in a netlist, where one is needed')
    return found[0].group(1), found[0].span(2)


def cut(text, registers):
    """The netlist with the D pins of the registers on new top inputs of their own."""
    ports = []
    for number, register in enumerate(registers):
        _, (first, last) = instance(text, register)
        port = f'cone_cut_{number}'
        body, count = re.subn(r'\.D\([^)]*\)', f'.D({port})', text[first:last])
        if count != 1:
            stop(f'register {register} has {count} D pins')
        text = text[:first] + body + text[last:]
        ports.append(port)
    header = re.search(r'^module\s+' + re.escape(args.top) + r'\s*\((.*?)\);\n', text, re.M | re.S)
    if header is None:
        stop(f'no module {args.top} in a netlist')
    added = ''.join(f',\n    {port}' for port in ports)
    inputs = ''.join(f'  input {port};\n' for port in ports)
    return text[:header.end(1)] + added + ');\n' + inputs + text[header.end():]


def job(folder, release, patched):
    os.makedirs(os.path.join(folder, 'in'))
    with open(os.path.join(folder, 'in', 'release.v'), 'w') as handle:
        handle.write(release)
    with open(os.path.join(folder, 'in', 'patched.v'), 'w') as handle:
        handle.write(patched)
    lines = [
        'input_paths:',
        '  - in/release.v',
        '  - in/patched.v',
        f'verilog_design1_top: {args.top}',
        f'verilog_design2_top: {args.top}',
        f'liberty_files: [{", ".join(libraries)}]',
        'registers: paired',
        f'clock: [{", ".join(repr(clock) for clock in args.clock)}]',
        'control_rule: off',
        'three_state: logic',
        'max_reported_differences: 64',
        f'budget_wall_s: {args.budget}',
        f'threads: {args.threads}',
        'report_json: eqcheck.json',
    ]
    with open(os.path.join(folder, 'job.yaml'), 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


def run(folder):
    """Exit code, verdict, report and seconds of one eqcheck run."""
    started = time.time()
    with open(os.path.join(folder, 'eqcheck.log'), 'w') as log:
        try:
            code = subprocess.run(['eqcheck', '--config', 'job.yaml'], cwd=folder, stdout=log,
                                  stderr=subprocess.STDOUT, timeout=args.budget + 300).returncode
        except subprocess.TimeoutExpired:
            code = 2
    seconds = time.time() - started
    text = open(os.path.join(folder, 'eqcheck.log')).read()
    verdicts = re.findall(r'Verdict: ([A-Z-]+)', text)
    path = os.path.join(folder, 'eqcheck.json')
    report = json.load(open(path)) if os.path.exists(path) else {}
    return code, verdicts[-1] if verdicts else 'none', report, seconds


if os.path.exists(work):
    shutil.rmtree(work)
os.makedirs(work)
points = {instance(texts['release'], register)[0] + ':data' for register in args.register}
if points != {instance(texts['patched'], register)[0] + ':data' for register in args.register}:
    stop('the registers have other cells in the two netlists')
good = True

# Both netlists as they are. Exactly the listed next states must differ, and no point may stay
# undecided.
differ = os.path.join(work, 'differ')
job(differ, texts['release'], texts['patched'])
code, verdict, report, seconds = run(differ)
comparison = report.get('comparison', {})
diagnosis = report.get('diagnosis', {})
found = {difference['golden'] for difference in comparison.get('differences', [])}
found |= {difference['candidate'] for difference in comparison.get('differences', [])}
undecided = diagnosis.get('undecided')
print(f'differ: exit {code} ({verdict}) in {seconds:.1f} s, {comparison.get("compare_points_compared", "no")} of '
      f'{comparison.get("compare_points_comparable", "no")} points compared, {len(found)} differ, '
      f'{undecided if undecided is not None else "unknown"} undecided')
for point in sorted(found):
    print(f'  {"listed" if point in points else "NOT LISTED"}: {point}')
if code != 1 or verdict != 'NOT-EQUIVALENT':
    good = False
    print('  the netlists must differ (exit 1)')
if found != points:
    good = False
    print(f'  expected to differ exactly: {", ".join(sorted(points))}')
if comparison.get('differences_truncated') is not False or undecided != 0 or diagnosis.get('open'):
    good = False
    print('  the report leaves points undecided or cut short')
if comparison.get('compare_points_compared') != comparison.get('compare_points_comparable'):
    good = False
    print('  not every point was compared')

# Both netlists with those next states cut onto inputs of their own. All else must be proved
# equal.
rest = os.path.join(work, 'rest')
job(rest, cut(texts['release'], args.register), cut(texts['patched'], args.register))
code, verdict, report, seconds = run(rest)
print(f'rest: exit {code} ({verdict}) in {seconds:.1f} s with {len(args.register)} next states cut, '
      f'{report.get("comparison", {}).get("compare_points_compared", "no")} points compared')
if code != 0 or verdict != 'EQUIVALENT':
    good = False
    print(f'  the rest must be proved equal (exit 0), see {rest}/eqcheck.log')

if good:
    print(f'eco2_cones: only the next states of {", ".join(args.register)} differ, and all else is proved equal')
else:
    print('eco2_cones: the netlists differ otherwise than the ECO allows')
sys.exit(0 if good else 1)
