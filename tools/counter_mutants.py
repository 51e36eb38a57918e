#!/usr/bin/env python3
"""Mutants of the lines that the CRC error counter of release 1.1 added to the RTL, each run through the
testbench in Poppy."""

import argparse
import concurrent.futures
import difflib
import json
import os
import queue
import re
import shlex
import shutil
import subprocess
import sys
import time

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument('--tree', default=REPO, help='checkout whose RTL holds the counter')
parser.add_argument('--release', required=True, help='folder whose rtl/ holds release 1.0\'s files, without the counter')
parser.add_argument('--list', help='mutant list, by default tests/mutants/crc_counter_mutants.txt of the tree')
parser.add_argument('--out', default='build/counter_mutants')
parser.add_argument('--jobs', type=int, default=4, help='simulations side by side, one thread each')
parser.add_argument('--timeout', type=int, default=900, help='seconds for one run')
parser.add_argument('--write', metavar='DIR', help='write each mutant\'s file to DIR/NAME/FILE and stop, with no run')
parser.add_argument('names', nargs='*', help='only these mutants')
args = parser.parse_args()


def stop(message):
    print(f'counter_mutants: {message}', file=sys.stderr)
    sys.exit(1)


tree = os.path.abspath(args.tree)
out = os.path.abspath(args.out)
if args.list is None:
    args.list = os.path.join(args.tree, 'tests', 'mutants', 'crc_counter_mutants.txt')
needed = [os.path.join(args.release, 'rtl', 'csi_rx.sv'), os.path.join(args.release, 'rtl', 'reg_bank.sv')]
if not args.write:
    needed += [os.path.join(tree, 'design.json'), os.path.join(tree, 'tools', 'sim_gate.sh')]
for path in needed:
    if not os.path.exists(path):
        stop(f'{path} is missing')
if not args.write and shutil.which('poppy') is None:
    stop('poppy not found')


# Mutant list

class Mutant:
    def __init__(self, name, runs, kind, arguments):
        self.name = name
        self.runs = runs
        self.kind = kind
        self.arguments = arguments
        self.file = arguments[0]


mutants = []
for number, text in enumerate(open(args.list), 1):
    text = text.strip()
    if not text or text.startswith('#'):
        continue
    fields = shlex.split(text)
    if len(fields) < 4:
        stop(f'{args.list}:{number}: too few fields')
    name, runs, kind, *arguments = fields
    shapes = {'replace': 4, 'stuck': 4, 'noreset': 2}
    if kind not in shapes or len(arguments) != shapes[kind]:
        stop(f'{args.list}:{number}: unknown change or wrong number of arguments')
    mutants.append(Mutant(name, runs, kind, arguments))
if len({mutant.name for mutant in mutants}) != len(mutants):
    stop('a mutant name appears twice')
if args.names:
    unknown = set(args.names) - {mutant.name for mutant in mutants}
    if unknown:
        stop(f'no mutant named {", ".join(sorted(unknown))}')
    mutants = [mutant for mutant in mutants if mutant.name in args.names]

if not args.write:
    description = json.load(open(os.path.join(tree, 'design.json')))
    bench_runs = [plusarg.split('=', 1)[1] for plusarg in description['bench']['plusargs']
                  if plusarg.startswith('+test=')]
    for mutant in mutants:
        mutant.bench_runs = bench_runs if mutant.runs == 'equivalent' else mutant.runs.split(',')
        if set(mutant.bench_runs) - set(bench_runs):
            stop(f'{mutant.name}: no bench run {mutant.runs}')


# Lines of the tree that release 1.0 does not have

patched_text = {}
eco_lines = {}
for path in sorted({mutant.file for mutant in mutants} | {'rtl/csi_rx.sv', 'rtl/reg_bank.sv'}):
    patched = open(os.path.join(tree, path)).read().splitlines(keepends=True)
    released = open(os.path.join(args.release, path)).read().splitlines(keepends=True)
    added = set()
    for tag, _, _, first, last in difflib.SequenceMatcher(None, released, patched, autojunk=False).get_opcodes():
        if tag in ('replace', 'insert'):
            added.update(range(first, last))
    patched_text[path] = patched
    eco_lines[path] = added


def declared(path):
    """New registers of a file: declared and assigned on added lines, with their widths."""
    widths = {}
    lines = patched_text[path]
    for index in eco_lines[path]:
        match = re.match(r'\s*logic\s*(?:\[(\d+):0\])?\s*(\w+)\s*;', lines[index])
        if match:
            widths[match.group(2)] = int(match.group(1) or 0) + 1
    assigned = {name for name in widths for index in eco_lines[path]
                if re.match(rf'\s*{name}\s*<=', lines[index])}
    return {name: widths[name] for name in assigned}


# Every new register bit stuck both ways, and every new register without its reset
missing = []
for path in eco_lines:
    for register, width in declared(path).items():
        wanted = {('noreset', register)} | {('stuck', register, str(bit), value)
                                            for bit in range(width) for value in '01'}
        listed = {(mutant.kind,) + tuple(mutant.arguments[1:]) for mutant in mutants
                  if mutant.file == path and mutant.kind in ('noreset', 'stuck')}
        missing += [f'{path} {" ".join(item)}' for item in sorted(wanted - listed)]
if missing and not args.names:
    stop('the list lacks ' + '; '.join(missing))


def mutate(mutant):
    """Text of the mutant's file with its change."""
    path = mutant.file
    lines = list(patched_text[path])
    if mutant.kind == 'replace':
        occurrence, old, new = int(mutant.arguments[1]), mutant.arguments[2], mutant.arguments[3]
        places = [(index, match.start()) for index in sorted(eco_lines[path])
                  for match in re.finditer(re.escape(old), lines[index])]
        if len(places) < occurrence:
            raise ValueError(f"{old!r} is found {len(places)} times on the counter's lines of {path}")
        index, column = places[occurrence - 1]
        lines[index] = lines[index][:column] + new + lines[index][column + len(old):]
    elif mutant.kind == 'stuck':
        register, bit, value = mutant.arguments[1], int(mutant.arguments[2]), mutant.arguments[3]
        width = declared(path).get(register)
        if width is None or bit >= width:
            raise ValueError(f'{register} is no new register of {path} with bit {bit}')
        if width == 1:
            replacement = f"1'b{value}"
        elif value == '0':
            replacement = f"({register} & {width}'b{((1 << width) - 1) ^ (1 << bit):0{width}b})"
        else:
            replacement = f"({register} | {width}'b{1 << bit:0{width}b})"
        reads = 0
        for index, text in enumerate(lines):
            if re.match(r'\s*logic\b', text):
                continue
            lines[index], count = re.subn(rf'\b{register}\b(?!\s*<=)', replacement, text)
            reads += count
        if reads == 0:
            raise ValueError(f'{register} is never read in {path}')
    else:
        register = mutant.arguments[1]
        found = None
        in_reset = False
        for index, text in enumerate(lines):
            if 'if (!rst_n)' in text:
                in_reset = True
            elif re.search(r'\bend\b', text):
                in_reset = False
            elif in_reset and index in eco_lines[path] and re.match(rf'\s*{register}\s*<=', text):
                found = index
        if found is None:
            raise ValueError(f"no reset of {register} on the counter's lines of {path}")
        del lines[found]
    return ''.join(lines)


# Mutated files alone, for the equivalence proofs

if args.write:
    for mutant in mutants:
        try:
            text = mutate(mutant)
        except ValueError as problem:
            stop(f'{mutant.name}: {problem}')
        if text == ''.join(patched_text[mutant.file]):
            stop(f'{mutant.name} leaves {mutant.file} unchanged')
        target = os.path.join(args.write, mutant.name, mutant.file)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        with open(target, 'w') as handle:
            handle.write(text)
        print(f'counter_mutants: {mutant.name} written to {target}')
    sys.exit(0)


# Runs, each in a work copy of the tree of its own

def copy_tree(destination):
    if os.path.exists(destination):
        shutil.rmtree(destination)
    shutil.copytree(tree, destination, symlinks=True, ignore=shutil.ignore_patterns('build', '.git'))


def run_bench(work, test, folder):
    """'pass', 'fail' (the bench failed or hung) or 'error' (no result of the bench)."""
    environment = dict(os.environ, SIM_THREADS='1')
    command = [os.path.join(work, 'tools', 'sim_gate.sh'), '--rtl', '--out', folder, '--tests', test]
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return 'fail', f'{test} still running after {args.timeout} s'
    log = os.path.join(folder, test, 'sim.log')
    text = open(log).read() if os.path.exists(log) else ''
    if result.returncode == 0 and re.search(r'^BENCH PASS', text, re.M):
        return 'pass', ''
    failed = re.findall(r'^(?:\[.*?\] ERROR .*|BENCH FAIL.*)$', text, re.M)
    if failed:
        return 'fail', f'{test}: {failed[0].strip()}'
    return 'error', f'{test}: no result line, see {log}'


os.makedirs(out, exist_ok=True)
works = queue.Queue()
for worker in range(args.jobs):
    work = os.path.join(out, 'work', str(worker))
    copy_tree(work)
    works.put(work)

# With no mutant on, every run that the list names must pass.
needed = sorted({test for mutant in mutants for test in mutant.bench_runs}, key=bench_runs.index)
clean = works.get()
for test in needed:
    verdict, detail = run_bench(clean, test, os.path.join(out, 'runs', 'unmutated'))
    if verdict != 'pass':
        stop(f'run {test} does not pass with no mutant on: {detail or verdict}')
works.put(clean)


def judge(mutant):
    work = works.get()
    started = time.time()
    try:
        target = os.path.join(work, mutant.file)
        try:
            text = mutate(mutant)
        except ValueError as problem:
            return mutant, 'error', str(problem), 0.0
        with open(target, 'w') as handle:
            handle.write(text)
        outcome, detail = 'survived', ''
        for test in mutant.bench_runs:
            verdict, detail = run_bench(work, test, os.path.join(out, 'runs', mutant.name))
            if verdict != 'pass':
                outcome = 'caught' if verdict == 'fail' else 'error'
                break
        return mutant, outcome, detail, time.time() - started
    finally:
        shutil.copyfile(os.path.join(tree, mutant.file), os.path.join(work, mutant.file))
        works.put(work)


results = []
with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
    for mutant, outcome, detail, seconds in pool.map(judge, mutants):
        expected = 'survived' if mutant.runs == 'equivalent' else 'caught'
        good = outcome == expected
        results.append((mutant, outcome, good))
        label = 'as listed' if good else 'NOT AS LISTED'
        print(f'{mutant.name:32s} {outcome:9s} {label:14s} {seconds:5.1f} s  {detail}', flush=True)

# Report
caught = sum(outcome == 'caught' for _, outcome, _ in results)
equivalent = sum(mutant.runs == 'equivalent' and good for mutant, _, good in results)
wrong = [mutant.name for mutant, _, good in results if not good]
with open(os.path.join(out, 'report.txt'), 'w') as handle:
    handle.write(f'# written by tools/counter_mutants.py from {args.list} on {args.tree}\n')
    for mutant, outcome, good in results:
        handle.write(f'{mutant.name} {outcome} {"as listed" if good else "not as listed"}\n')
print(f'counter_mutants: {len(results)} mutants, {caught} caught, {equivalent} listed as equivalent and survived, '
      f'{len(wrong)} not as listed{": " + ", ".join(wrong) if wrong else ""}')
sys.exit(1 if wrong else 0)
