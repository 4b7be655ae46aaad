#!/usr/bin/env python3
import argparse
import re
import sys

NAME = re.compile(r'[A-Za-z_][A-Za-z0-9_$\[\].\\]*')
NET = re.compile(r'\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)$')
PORT = re.compile(r'^\s*(?:input|output|inout)\b(?:\s+(?:wire|reg|logic))?(?:\s*\[[^]]*\])?\s*([^;]+);', re.M)
HEADER = re.compile(r'\((SAIFVERSION|DIRECTION|PROGRAM_NAME|DIVIDER|TIMESCALE|DURATION) ?(.*)\)$')


def fail(message):
    sys.exit(f'power_saif: {message}')


def read_saif(path, scope):
    """Nets of every instance under scope, keyed by the instance path below it."""
    header = {}
    nets = {}
    stack = []
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line or line.startswith('//'):
                continue
            if line == '(SAIFILE':
                stack.append('file')
            elif line == '(NET':
                stack.append('net')
            elif line.startswith('(INSTANCE '):
                stack.append(('instance', line.split(None, 1)[1]))
            elif line == ')':
                if not stack:
                    fail(f'{path}:{number}: unbalanced parenthesis')
                stack.pop()
            elif stack and stack[-1] == 'net':
                found = NET.match(line)
                if not found:
                    fail(f'{path}:{number}: unreadable net: {line}')
                path_names = tuple(frame[1] for frame in stack if isinstance(frame, tuple))
                if path_names[:len(scope)] != scope:
                    continue
                name = found.group(1)
                t0, t1, tz, tx, tb, tc = (int(value) for value in found.groups()[1:])
                if tz or tx or tb:
                    fail(f'{path}:{number}: {name} has Z or X time')
                nets.setdefault(path_names[len(scope):], {})[name] = (t1, tc)
            else:
                found = HEADER.match(line)
                if not found:
                    fail(f'{path}:{number}: unreadable line: {line}')
                header[found.group(1)] = found.group(2).strip()
    if stack:
        fail(f'{path}: ends inside {len(stack)} open groups')
    if not nets:
        fail(f'{path}: nothing under {"/".join(scope)}')
    timescale = re.fullmatch(r'(1|10|100) ?(fs|ps|ns|us)', header.get('TIMESCALE', ''))
    if not timescale or not header.get('DURATION', '').isdigit():
        fail(f'{path}: no TIMESCALE or DURATION')
    return timescale.group(1) + ' ' + timescale.group(2), int(header['DURATION']), nets


def pin_names(model_files):
    names = set()
    for model in model_files:
        with open(model) as handle:
            text = re.sub(r'//[^\n]*|/\*.*?\*/', '', handle.read(), flags=re.S)
        for declared in PORT.findall(text):
            names.update(name.strip() for name in declared.split(','))
    if not names:
        fail('no port declarations in the cell models')
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--window', required=True, help="Verilator's SAIF, dumped from the window start")
    parser.add_argument('--start', required=True, help="Verilator's SAIF, dumped for one step at the window start")
    parser.add_argument('--step', type=int, default=1, help='length of that step in SAIF time units')
    parser.add_argument('--from', dest='start_time', type=int, required=True, help='window start in SAIF units')
    parser.add_argument('--scope', required=True, help='path of the chip in the bench, as a/b/c')
    parser.add_argument('--root', default='vdec_tb/dut', help='path of the chip in the written file')
    parser.add_argument('--design', default='vdec_chip')
    parser.add_argument('--models', nargs='+', required=True)
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    scope = tuple(arguments.scope.split('/'))
    timescale, end, window = read_saif(arguments.window, scope)
    start_timescale, start_end, start = read_saif(arguments.start, scope)
    if start_timescale != timescale:
        fail(f'timescales differ: {timescale} and {start_timescale}')
    if start_end != arguments.start_time + arguments.step:
        fail(f'the start dump ends at {start_end}, not one step after {arguments.start_time}')
    duration = end - arguments.start_time
    if duration <= 0:
        fail(f'window from {arguments.start_time} to {end} is empty')
    pins = pin_names(arguments.models)

    # CORRECTIONS
    # Verilator's SAIF counts from time 0 with every bit at 0 before the first dump, so a bit that is 1
    # when the window opens gets one toggle too many and T0 takes all the time before the window. The
    # start dump gives each bit's value at the window start, and T0 is taken as what remains of the window.
    written = {}
    offset = 0
    for path, nets in window.items():
        if len(path) > 1:
            continue
        kept = {}
        for name, (high, toggles) in nets.items():
            if path and re.sub(r'\\\[\d+\\\]$', '', name) not in pins:
                continue
            if not NAME.fullmatch(name) or (path and not NAME.fullmatch(path[0])):
                fail(f'{"/".join(path + (name,))} is not a plain SAIF name')
            if name not in start.get(path, {}):
                fail(f'{"/".join(path + (name,))} is missing from the start dump')
            start_high, start_toggles = start[path][name]
            if start_toggles > 1 or start_high != start_toggles * arguments.step:
                fail(f'{"/".join(path + (name,))} moves within the start step')
            toggles -= start_toggles
            if toggles < 0 or high > duration:
                fail(f'{"/".join(path + (name,))}: T1 {high}, TC {toggles} do not fit the window')
            offset += start_toggles
            kept[name] = (duration - high, high, toggles)
        if kept:
            written[path] = kept

    cells = [path for path in written if path]
    if not cells or () not in written:
        fail(f'no cell pins or no chip nets under {arguments.scope}')

    # OUTPUT
    root = arguments.root.split('/')
    with open(arguments.out, 'w') as out:
        out.write(f'(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN "{arguments.design}")\n')
        out.write(f'(PROGRAM_NAME "power_saif.py")\n(DIVIDER / )\n(TIMESCALE {timescale})\n(DURATION {duration})\n')
        for depth, name in enumerate(root):
            out.write(' ' * depth + f'(INSTANCE {name}\n')
        indent = ' ' * len(root)
        for path, nets in written.items():
            inner = indent
            if path:
                out.write(f'{indent}(INSTANCE {path[0]}\n')
                inner += ' '
            out.write(f'{inner}(NET\n')
            for name, (low, high, toggles) in nets.items():
                out.write(f'{inner} ({name} (T0 {low}) (T1 {high}) (TC {toggles}))\n')
            out.write(f'{inner})\n')
            if path:
                out.write(f'{indent})\n')
        for depth in reversed(range(len(root))):
            out.write(' ' * depth + ')\n')
        out.write(')\n')

    pin_count = sum(len(written[path]) for path in cells)
    print(f'{pin_count} pins of {len(cells)} cells, {len(written[()])} chip nets, {offset} bits at 1 when the'
          f' window opens')


if __name__ == '__main__':
    main()
