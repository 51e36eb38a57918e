#!/usr/bin/env python3
"""Turn a scan chain description into the scan shift testbench's include."""
import argparse
import fnmatch
import re
import sys

CHAINS = 4
SIMPLE_NAME = re.compile(r'[A-Za-z_][A-Za-z0-9_$]*$')
SCAN_FLOP = re.compile(r'^\s*sg13g2_sdf\w+\s+(\\\S+|\w+)\s*\(', re.M)


# One line per scan flop, 'chain index instance'. Index 0 is the flop that scan_in[chain] feeds
# and the highest index drives scan_out[chain]. Instance names are written as in the netlist,
# without the backslash of an escaped name.
def read_chains(path):
    chains = [dict() for _ in range(CHAINS)]
    seen = {}
    errors = []
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            line = line.strip()
            if not line or line.startswith('#'):
                continue
            fields = line.split()
            if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
                errors.append(f'{path}:{number}: expected "chain index instance"')
                continue
            chain, index, name = int(fields[0]), int(fields[1]), fields[2]
            # A name from the layout database may still carry its bracket escapes.
            name = name.lstrip('\\').replace('\\[', '[').replace('\\]', ']')
            if chain >= CHAINS:
                errors.append(f'{path}:{number}: chain {chain} out of 0 to {CHAINS - 1}')
            elif index in chains[chain]:
                errors.append(f'{path}:{number}: chain {chain} index {index} given twice')
            elif name in seen:
                errors.append(f'{path}:{number}: {name} already in chain {seen[name][0]} index {seen[name][1]}')
            else:
                chains[chain][index] = name
                seen[name] = (chain, index)
    for chain, flops in enumerate(chains):
        if not flops:
            errors.append(f'{path}: chain {chain} is empty')
        elif sorted(flops) != list(range(len(flops))):
            missing = sorted(set(range(max(flops) + 1)) - set(flops))
            errors.append(f'{path}: chain {chain} lacks index {missing[0]}')
    if errors:
        sys.exit('\n'.join(errors[:20]))
    return [[flops[i] for i in range(len(flops))] for flops in chains]


def compare_netlist(chains, netlist, spares):
    described = {name for flops in chains for name in flops}
    present = {name.lstrip('\\') for name in SCAN_FLOP.findall(open(netlist).read())}
    errors = [f'{netlist}: spare flop {name} is on a chain' for name in sorted(described) if fnmatch.fnmatchcase(name, spares)]
    # Spare flops stay off the chains until a fix joins one in metal.
    functional = {name for name in present if not fnmatch.fnmatchcase(name, spares)}
    errors += [f'{netlist}: scan flop {name} is on no chain' for name in sorted(functional - described)]
    errors += [f'{netlist}: no scan flop {name}' for name in sorted(described - present)]
    if errors:
        sys.exit('\n'.join(errors[:20] + [f'{len(errors)} differences in all']))


def reference(name):
    return name if SIMPLE_NAME.match(name) else '\\' + name + ' '


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('description')
    parser.add_argument('-o', '--output', required=True)
    parser.add_argument('--netlist', help='stitched netlist whose scan flops must all be on a chain')
    parser.add_argument('--spares', default='spare_*', help='name pattern of the spare cells, which no chain holds')
    args = parser.parse_args()

    chains = read_chains(args.description)
    if args.netlist:
        compare_netlist(chains, args.netlist, args.spares)
    longest = max(len(flops) for flops in chains)
    lengths = ', '.join(str(len(flops)) for flops in chains)

    out = [f'// Scan chains of {args.description}',
           f'localparam int CHAINS = {CHAINS};',
           f'localparam int LONGEST = {longest};',
           f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};",
           '',
           'wire [LONGEST-1:0] chain_state [CHAINS];',
           'string flop_names [CHAINS][LONGEST];']
    for chain, flops in enumerate(chains):
        out.append('')
        for index, name in enumerate(flops):
            out.append(f'assign chain_state[{chain}][{index}] = dut.{reference(name)}.Q;')
        if len(flops) < longest:
            out.append(f"assign chain_state[{chain}][LONGEST-1:{len(flops)}] = '0;")
    out += ['', 'initial begin']
    for chain, flops in enumerate(chains):
        for index, name in enumerate(flops):
            out.append(f'  flop_names[{chain}][{index}] = "{name}";')
    out.append('end')

    with open(args.output, 'w') as include:
        include.write('\n'.join(out) + '\n')
    print(f'{sum(len(flops) for flops in chains)} scan flops in chains of {lengths}')


if __name__ == '__main__':
    main()
