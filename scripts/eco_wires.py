#!/usr/bin/env python3
"""Routed length of each net that a metal-only change routed again, before and after, from two DEF files."""
import argparse
import re
import sys


def routed_lengths(path, names):
    """Manhattan length in um of the regular wiring of each named net."""
    lengths = {}
    units = None
    net = None
    with open(path) as handle:
        in_nets = False
        for line in handle:
            if units is None and line.startswith('UNITS DISTANCE MICRONS'):
                units = float(line.split()[3])
            if line.startswith('NETS '):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith('END NETS'):
                break
            start = re.match(r'\s*-\s+(\S+)', line)
            if start:
                net = start.group(1) if start.group(1) in names else None
                if net is not None:
                    lengths[net] = 0.0
                continue
            if net is None or not re.search(r'\b(ROUTED|NEW)\b', line):
                continue
            points = re.findall(r'\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)', line)
            last = None
            for x, y in points:
                x = last[0] if x == '*' else float(x)
                y = last[1] if y == '*' else float(y)
                if last is not None:
                    lengths[net] += abs(x - last[0]) + abs(y - last[1])
                last = (x, y)
    if units is None:
        sys.exit(f'eco_wires: no UNITS line in {path}')
    return {name: length / units for name, length in lengths.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('start_def')
    parser.add_argument('eco_def')
    parser.add_argument('nets', help='the ECO stage\'s list of rerouted nets, one a line')
    arguments = parser.parse_args()
    names = set(open(arguments.nets).read().split())
    if not names:
        sys.exit('eco_wires: no nets listed')
    before = routed_lengths(arguments.start_def, names)
    after = routed_lengths(arguments.eco_def, names)
    missing = sorted(names - set(after))
    if missing:
        sys.exit(f'eco_wires: not in {arguments.eco_def}: {" ".join(missing)}')
    for name in sorted(names):
        print(f'eco_wires net {name} {before.get(name, 0.0):.1f} um before, {after[name]:.1f} um after')
    total_before = sum(before.get(name, 0.0) for name in names)
    total_after = sum(after.values())
    print(f'eco_wires {len(names)} nets: {total_before:.1f} um before, {total_after:.1f} um after, '
          f'{total_after - total_before:+.1f} um')


if __name__ == '__main__':
    main()
