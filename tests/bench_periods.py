#!/usr/bin/env python3
"""Every testbench run of design.json at several clk_ref periods, in Verilator and in the team's simulator."""

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument('--periods', default='10 9.091 8.696 8.333', help='clk_ref periods in ns')
parser.add_argument('--testbench', help='testbench file in place of tb/munnar_tb.sv')
parser.add_argument('--runs', help='run names in place of the +test= list of design.json')
parser.add_argument('--rtl-tree', help='folder with design.json and rtl/ whose RTL is run in place of the repository\'s')
parser.add_argument('--simulators', default='verilator team', help='verilator, team or both')
parser.add_argument('--out', default=os.path.join(REPO, 'build', 'bench_periods'))
parser.add_argument('--jobs', type=int, default=4, help='threads for the sign-off bench, and runs side by side')
args = parser.parse_args()

periods = args.periods.split()
simulators = args.simulators.split()
out = os.path.abspath(args.out)
testbench = os.path.abspath(args.testbench) if args.testbench else None
rtl_tree = os.path.abspath(args.rtl_tree) if args.rtl_tree else None
for simulator in simulators:
    if simulator not in ('verilator', 'team'):
        sys.exit(f'bench_periods: unknown simulator {simulator}')
os.makedirs(out, exist_ok=True)

description = json.load(open(os.path.join(REPO, 'design.json')))
runs = [argument.split('=', 1)[1] for argument in description['bench']['plusargs']]
if args.runs:
    runs = args.runs.split()
    description['bench']['plusargs'] = [f'+test={run}' for run in runs]
if rtl_tree:
    tree_description = json.load(open(os.path.join(rtl_tree, 'design.json')))
    description['files'] = [os.path.join(rtl_tree, path) for path in tree_description['files']]
if any(' ' in run for run in runs):
    sys.exit('bench_periods: a run with more than +test= cannot be passed to the team\'s simulator')


def tag(period):
    return period.replace('.', '_')


# Verilator, through the sign-off command's bench on a copy of design.json and of the chip's
# configuration that state the period. The command adds +period_ns from the copy.
def verilator(period):
    folder = os.path.join(out, 'verilator', tag(period))
    os.makedirs(folder, exist_ok=True)
    design = json.loads(json.dumps(description))
    for clock in design['clocks']:
        if clock['port'] == 'clk_ref':
            clock['period_ns'] = float(period)
            clock['target_ns'] = float(period)
    if testbench:
        design['bench']['files'] = [testbench if path == 'tb/munnar_tb.sv' else path
                                    for path in design['bench']['files']]
        if testbench not in design['bench']['files']:
            sys.exit('bench_periods: design.json names no tb/munnar_tb.sv')
    design_path = os.path.join(folder, 'design.json')
    with open(design_path, 'w') as handle:
        json.dump(design, handle, indent=2)

    config = open(os.path.join(REPO, 'signoff', 'munnar_chip.toml')).read()
    config, count = re.subn(r'^design = "design.json"$', f'design = "{design_path}"', config, flags=re.M)
    if count != 1:
        sys.exit('bench_periods: signoff/munnar_chip.toml has no design line to replace')
    config_path = os.path.join(folder, 'munnar_chip.toml')
    with open(config_path, 'w') as handle:
        handle.write(config)

    report_folder = os.path.join(folder, 'signoff')
    with open(os.path.join(folder, 'signoff.log'), 'w') as log:
        subprocess.run(['signoff', 'run', config_path, '--only', 'bench', '--out', report_folder,
                        '-j', str(args.jobs)], cwd=REPO, stdout=log, stderr=subprocess.STDOUT)
    rows = []
    try:
        bench = json.load(open(os.path.join(report_folder, 'report.json')))['checks']['bench']
    except (OSError, ValueError, KeyError):
        return [('verilator', period, run, 'FAIL', '') for run in runs] + [('verilator', period, 'all', 'FAIL', '')]
    items = {item['name']: item['status'] for item in bench['items']}
    for run in runs:
        seconds = ''
        log_path = os.path.join(report_folder, 'bench', f'run.test={run}.log')
        if os.path.exists(log_path):
            found = re.search(r'walltime ([0-9.]+) s', open(log_path, errors='replace').read())
            seconds = found.group(1) if found else ''
        rows.append(('verilator', period, run, 'PASS' if items.get(f'run/test={run}') == 'pass' else 'FAIL', seconds))

    # The whole bench check, build included, against the command's 40 seconds
    rows.append(('verilator', period, 'all', 'PASS' if bench['status'] == 'pass' else 'FAIL', f'{bench["seconds"]:.1f}'))
    return rows


def team(period, run):
    folder = os.path.join(out, 'team', tag(period), run)
    command = [os.path.join(REPO, 'tools', 'sim_bench_run.sh'), '--test', run, '--period', period, '--out', folder]
    if testbench:
        command += ['--testbench', testbench]
    if rtl_tree:
        command += ['--design', os.path.join(rtl_tree, 'design.json')]
    start = time.monotonic()
    result = subprocess.run(command, cwd=REPO, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                            env=dict(os.environ, SIM_THREADS='1'))
    seconds = time.monotonic() - start
    print(result.stdout.strip(), flush=True)
    return ('team', period, run, 'PASS' if result.returncode == 0 else 'FAIL', f'{seconds:.1f}')


rows = []
if 'verilator' in simulators:
    for period in periods:
        rows += verilator(period)
        for row in rows[-len(runs) - 1:]:
            print(' '.join(row), flush=True)
if 'team' in simulators:
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(team, period, run) for period in periods for run in runs]
        team_rows = [future.result() for future in futures]
    rows += team_rows
    for period in periods:
        total = sum(float(row[4]) for row in team_rows if row[1] == period)
        passed = all(row[3] == 'PASS' for row in team_rows if row[1] == period)
        rows.append(('team', period, 'all', 'PASS' if passed else 'FAIL', f'{total:.1f}'))

table = os.path.join(out, 'bench_periods.tsv')
with open(table, 'w') as handle:
    handle.write('simulator\tperiod_ns\trun\tresult\tseconds\n')
    for row in rows:
        handle.write('\t'.join(row) + '\n')
failed = [row for row in rows if row[3] != 'PASS']
print(f'bench_periods: {len(rows) - len(failed)} rows passed, {len(failed)} failed; table in {table}')
sys.exit(1 if failed else 0)
