#!/usr/bin/env python3
"""Fit per-layer wire RC to an extracted layout, and compare an estimate's parasitics with extraction.

fit DEF SPEF [--min-length UM]: least squares of each net's extracted capacitance and resistance on its
routed length per layer (and via count), over nets at least --min-length long.
compare ESTIMATE_SPEF EXTRACTED_SPEF: total and per-net capacitance and resistance ratios.
"""
import argparse
import re
import statistics
import sys

import numpy

LAYERS = ['Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5']
POINT = re.compile(r'\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)|[^\s()]+')


def read_spef(path):
    nets = {}
    names = {}
    ohms_per_unit = 1.0
    section = None
    name = None
    with open(path) as spef:
        for line in spef:
            if line.startswith('*R_UNIT'):
                value, unit = line.split()[1:3]
                ohms_per_unit = float(value) * (1000.0 if unit.upper() == 'KOHM' else 1.0)
            elif line.startswith('*NAME_MAP'):
                section = 'map'
            elif section == 'map' and line[:1] == '*' and line[1:2].isdigit():
                key, value = line.split(None, 1)
                names[key] = value.strip()
            elif line.startswith('*D_NET'):
                section = 'net'
                key, capacitance = line.split()[1:3]
                name = names.get(key, key)
                nets[name] = [float(capacitance), 0.0]
            elif line.startswith('*RES'):
                section = 'res'
            elif line.startswith(('*CAP', '*CONN')):
                section = 'other'
            elif line.startswith('*END'):
                section = None
            elif section == 'res' and line.strip():
                nets[name][1] += float(line.split()[3]) * ohms_per_unit
    if not nets:
        sys.exit(f'fit_wire_rc: no nets in {path}')
    return nets


def read_def_lengths(path):
    nets = {}
    units = None
    text = []
    in_nets = False

    def close(statement):
        tokens = [m for m in POINT.finditer(statement)]
        name = tokens[0].group(0)
        lengths = {}
        vias = 0
        mode = None
        layer = None
        last = None
        for token in tokens[1:]:
            if token.group(1) is None:
                word = token.group(0)
                if word in ('ROUTED', 'NEW', 'FIXED', 'COVER'):
                    mode = 'layer'
                    last = None
                elif mode == 'layer':
                    layer = word
                    mode = 'route'
                elif word == '+':
                    mode = None
                elif mode == 'route' and word not in ('RECT', 'MASK', 'VIRTUAL', 'STYLE'):
                    vias += 1
                continue
            if mode != 'route':
                continue
            x, y = token.group(1), token.group(2)
            if last is None:
                last = (int(x), int(y))
                continue
            point = (last[0] if x == '*' else int(x), last[1] if y == '*' else int(y))
            lengths[layer] = lengths.get(layer, 0.0) + (abs(point[0] - last[0]) + abs(point[1] - last[1])) / units
            last = point
        nets[name] = (lengths, vias)

    with open(path) as layout:
        for line in layout:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = int(line.split()[3])
            elif line.startswith('NETS'):
                in_nets = True
            elif line.startswith('END NETS'):
                in_nets = False
            elif in_nets:
                stripped = line.strip()
                if stripped.startswith('- '):
                    if text:
                        close(' '.join(text))
                    text = [stripped[2:]]
                elif text:
                    text.append(stripped)
    if text:
        close(' '.join(text))
    if units is None or not nets:
        sys.exit(f'fit_wire_rc: no units or no routed nets in {path}')
    return nets


def fit(arguments):
    extracted = read_spef(arguments.spef)
    routed = read_def_lengths(arguments.layout)
    rows, capacitance, resistance = [], [], []
    for name, (lengths, vias) in routed.items():
        if name in extracted and sum(lengths.values()) >= arguments.min_length:
            rows.append([lengths.get(layer, 0.0) for layer in LAYERS] + [vias])
            capacitance.append(extracted[name][0])
            resistance.append(extracted[name][1])
    if len(rows) < 50:
        sys.exit(f'fit_wire_rc: only {len(rows)} nets over {arguments.min_length} um')
    matrix = numpy.array(rows)
    c_fit = numpy.linalg.lstsq(matrix, numpy.array(capacitance), rcond=None)[0]
    r_fit = numpy.linalg.lstsq(matrix, numpy.array(resistance), rcond=None)[0]
    print(f'{len(rows)} nets of at least {arguments.min_length} um')
    print('layer     C fF/um   R ohm/um')
    for index, layer in enumerate(LAYERS):
        print(f'{layer:8s} {c_fit[index] * 1000:8.4f} {r_fit[index]:9.4f}')
    print(f'via      {c_fit[5] * 1000:8.4f} fF {r_fit[5]:7.3f} ohm')


def compare(arguments):
    estimate = read_spef(arguments.estimate)
    extracted = read_spef(arguments.extracted)
    common = [n for n in estimate if n in extracted and extracted[n][0] > 0.02 and estimate[n][0] > 0]
    if not common:
        sys.exit('fit_wire_rc: no common nets over 20 fF')
    for label, nets in (('over 20 fF', common), ('over 100 fF', [n for n in common if extracted[n][0] > 0.1])):
        c_ratio = sum(extracted[n][0] for n in nets) / sum(estimate[n][0] for n in nets)
        r_ratio = sum(extracted[n][1] for n in nets) / max(1e-9, sum(estimate[n][1] for n in nets))
        print(f'{len(nets)} nets {label}: extracted over estimate, C {c_ratio:.3f}, R {r_ratio:.3f}')
    print(f'median per-net C ratio {statistics.median(extracted[n][0] / estimate[n][0] for n in common):.3f}')


parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
commands = parser.add_subparsers(dest='command', required=True)
fit_parser = commands.add_parser('fit')
fit_parser.add_argument('layout')
fit_parser.add_argument('spef')
fit_parser.add_argument('--min-length', type=float, default=300.0)
fit_parser.set_defaults(run=fit)
compare_parser = commands.add_parser('compare')
compare_parser.add_argument('estimate')
compare_parser.add_argument('extracted')
compare_parser.set_defaults(run=compare)
arguments = parser.parse_args()
arguments.run(arguments)
