#!/usr/bin/env python3
"""Compare the fan-in cones of registers in two synthesized netlists."""
import argparse
import collections
import re
import sys

INSTANCE = re.compile(r'^\s*(\S+)\s+(\\\S+|\S+)\s*\($')
PIN = re.compile(r'^\s*\.(\w+)\((.*)\),?$')
OUTPUTS = {'Y', 'QN', 'Q', 'CON', 'SN', 'H', 'L', 'GCLK'}


def read_netlist(path):
    cells = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match and not line.lstrip().startswith(('module', 'input', 'output', 'wire', 'assign')):
                current = match.group(2).lstrip('\\')
                cells[current] = {'type': match.group(1), 'pins': {}}
                continue
            if current is None:
                continue
            match = PIN.match(line)
            if match:
                cells[current]['pins'][match.group(1)] = match.group(2).strip()
            elif line.strip() == ');':
                current = None
    return cells


def matcher(pattern):
    """A name pattern in which * is the only wildcard."""
    return re.compile('.*'.join(re.escape(part) for part in pattern.split('*')) + '$')


def is_register(cell):
    kind = cell['type']
    return kind.startswith(('DFF', 'SDF', 'DHL', 'DLL', 'ICG')) or 'fakeram' in kind or kind in ('mfib_way', 'tvsense')


def cone(cells, start):
    drivers = {}
    for name, cell in cells.items():
        for pin, net in cell['pins'].items():
            if pin in OUTPUTS:
                drivers[net] = name
    found = set()
    edge = set(cells[start]['pins'].get(pin) for pin in ('D',))
    while edge:
        net = edge.pop()
        name = drivers.get(net)
        if name is None or name in found or is_register(cells[name]):
            continue
        found.add(name)
        edge.update(net for pin, net in cells[name]['pins'].items() if pin not in OUTPUTS)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('before')
    parser.add_argument('after')
    parser.add_argument('--register', action='append', required=True)
    args = parser.parse_args()
    before = read_netlist(args.before)
    after = read_netlist(args.after)
    if not before or not after:
        sys.exit('logic_difference: a netlist holds no cells')
    print(f'cells: before {len(before)}, after {len(after)}, difference {len(after) - len(before):+d}')
    union_before = set()
    union_after = set()
    for pattern in args.register:
        names = sorted(name for name in after if matcher(pattern).match(name) and is_register(after[name]))
        if not names or any(name not in before for name in names):
            sys.exit(f'logic_difference: register {pattern} is missing from a netlist')
        for name in names:
            old = cone(before, name)
            new = cone(after, name)
            union_before |= old
            union_after |= new
            print(f'{name}: cone before {len(old)} cells, after {len(new)} cells')
    types_before = collections.Counter(before[name]['type'] for name in union_before)
    types_after = collections.Counter(after[name]['type'] for name in union_after)
    print(f'cones together: before {len(union_before)} cells, after {len(union_after)} cells')
    for kind in sorted(set(types_before) | set(types_after)):
        if types_before[kind] != types_after[kind]:
            print(f'  {kind}: {types_before[kind]} -> {types_after[kind]}')


if __name__ == '__main__':
    main()
