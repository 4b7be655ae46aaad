#!/usr/bin/env python3
"""Pinout table of the pad ring from a final DEF, in reStructuredText."""
import argparse
import os
import re
import sys
from pathlib import Path

EDGES = ("north", "east", "south", "west")
PAD_MASTER = re.compile(r"^sg13g2_IOPad")
BOND_PREFIX = "IO_BOND_"
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
SIGNAL_DIRECTIONS = {
    "sg13g2_IOPadIn": ("INPUT", "in"),
    "sg13g2_IOPadOut16mA": ("OUTPUT", "out"),
    "sg13g2_IOPadTriOut16mA": ("OUTPUT", "out, tri-state"),
}

# Point transforms of the DEF orientations, as (xx, xy, yx, yy)
ORIENTATIONS = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0),
}


class PinoutError(Exception):
    pass


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def statements(lines):
    # One DEF statement at a time, from its "- NAME" line to the closing semicolon
    parts = []
    for line in lines:
        if line.startswith("END "):
            break
        parts.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(parts)
            parts = []


def read_def(path):
    scale = None
    die = None
    components = {}
    connections = {}
    net_use = {}
    pins = {}
    section = None
    lines = iter(Path(path).read_text().splitlines())
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            scale = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            die = numbers[:4]
        elif words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
            section = words[0]
            for statement in statements(lines):
                parse_statement(section, statement, components, connections, net_use, pins)
    if scale is None or die is None:
        raise PinoutError(f"{path}: no UNITS or DIEAREA")
    return scale, die, components, connections, net_use, pins


def parse_statement(section, statement, components, connections, net_use, pins):
    words = statement.split()
    if words[:1] != ["-"]:
        return
    name = words[1]
    if section == "COMPONENTS":
        match = re.search(r"\+ (?:FIXED|PLACED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if match:
            components[name] = (words[2], int(match.group(1)), int(match.group(2)), match.group(3))
    elif section == "PINS":
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        ports = []
        for port in statement.split("+ PORT")[1:] or [statement]:
            rect = re.search(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if rect and place:
                x0, y0, x1, y1 = (int(value) for value in rect.groups())
                xx, xy, yx, yy = ORIENTATIONS[place.group(3)]
                dx, dy = (x0 + x1) / 2, (y0 + y1) / 2
                ports.append((int(place.group(1)) + xx * dx + xy * dy, int(place.group(2)) + yx * dx + yy * dy))
        net = re.search(r"\+ NET (\S+)", statement)
        pins[net.group(1) if net else name] = (direction.group(1) if direction else None, ports)
    else:
        use = re.search(r"\+ USE (\w+)", statement)
        if use:
            net_use[name] = use.group(1)
        for instance, pin in CONNECTION.findall(statement):
            if pin == "pad" and instance != "PIN":
                connections.setdefault(instance, set()).add(name)


def edge_of(x, y, die):
    distances = {"west": x - die[0], "south": y - die[1], "east": die[2] - x, "north": die[3] - y}
    return min(distances, key=distances.get)


def pinout(def_path, lef_paths):
    sizes = macro_sizes(lef_paths)
    scale, die, components, connections, net_use, pins = read_def(def_path)
    pads = {name: value for name, value in components.items() if PAD_MASTER.match(value[0])}
    if not pads:
        raise PinoutError(f"{def_path}: no sg13g2_IOPad instance")

    orphans = sorted(name[len(BOND_PREFIX):].replace("\\", "") for name in components
                     if name.startswith(BOND_PREFIX) and name[len(BOND_PREFIX):] not in pads)
    if orphans:
        raise PinoutError(f"bond pads without their pad: {', '.join(orphans)}")

    rows = []
    signal_nets = set()
    for name, (master, *_) in sorted(pads.items()):
        label = name.replace("\\", "")
        bond_name = BOND_PREFIX + name
        if bond_name not in components:
            raise PinoutError(f"pad {label} has no bond pad {BOND_PREFIX}{label}")
        bond_master, bond_x, bond_y, orientation = components[bond_name]
        if bond_master not in sizes:
            raise PinoutError(f"no LEF size for the bond pad cell {bond_master}")
        width, height = (size * scale for size in sizes[bond_master])
        if orientation in ("W", "E", "FW", "FE"):
            width, height = height, width
        centre = (bond_x + width / 2, bond_y + height / 2)

        nets = connections.get(bond_name, set())
        if len(nets) != 1:
            raise PinoutError(f"bond pad of {label} is on {len(nets)} nets, not one")
        net = nets.pop()
        if master in SIGNAL_DIRECTIONS:
            def_direction, direction = SIGNAL_DIRECTIONS[master]
            if net not in pins:
                raise PinoutError(f"signal {net} of pad {label} has no PIN")
            pin_direction, ports = pins[net]
            if pin_direction != def_direction:
                raise PinoutError(f"PIN {net} is {pin_direction}, but pad {label} is a {master}")
            if net not in connections.get(name, set()):
                raise PinoutError(f"pad {label} does not drive or receive its bond pad's net {net}")
            signal_nets.add(net)
        elif net_use.get(net) in ("POWER", "GROUND"):
            direction = net_use[net].lower()
        else:
            raise PinoutError(f"pad {label} ({master}) is no known signal pad, and its net {net} is no supply")
        ports = pins.get(net, (None, []))[1]
        if not any(abs(x - centre[0]) <= scale and abs(y - centre[1]) <= scale for x, y in ports):
            raise PinoutError(f"no PIN of {net} is centred on the bond pad of {label}")
        edge = edge_of(*centre, die)
        along = centre[0] if edge in ("north", "south") else centre[1]
        rows.append((EDGES.index(edge), along, edge, net, master, direction, centre[0] / scale, centre[1] / scale))

    unpadded = sorted(net for net, (direction, _) in pins.items()
                      if direction in ("INPUT", "OUTPUT", "INOUT") and net not in signal_nets
                      and net_use.get(net) not in ("POWER", "GROUND"))
    if unpadded:
        raise PinoutError(f"signal PINs without a pad: {', '.join(unpadded)}")
    return sorted(rows)


def table(rows):
    header = ("edge", "n", "signal", "pad cell", "direction", "x (um)", "y (um)")
    lines = []
    position = {}
    for _, _, edge, net, master, direction, x, y in rows:
        position[edge] = position.get(edge, 0) + 1
        lines.append((edge, str(position[edge]), f"``{net}``", f"``{master}``", direction, f"{x:,.1f}", f"{y:,.1f}"))
    widths = [max(len(column) for column in columns) for columns in zip(header, *lines)]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    out += ["  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip() for line in lines]
    out.append(rule)
    return "\n".join(out)


def main():
    platform_lef = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms/ihp-sg13g2/lef/bondpad_70x70.lef"
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="final DEF with pads and bond pads placed")
    parser.add_argument("--lef", action="append", help=f"LEF with the bond pad's SIZE (default {platform_lef})")
    args = parser.parse_args()
    try:
        rows = pinout(args.def_file, args.lef or [platform_lef])
    except (OSError, PinoutError, ValueError, KeyError, IndexError) as error:
        sys.exit(f"pinout: {error}")
    print(table(rows))
    counts = ", ".join(f"{sum(row[2] == edge for row in rows)} {edge}" for edge in EDGES)
    print(f"\n{len(rows)} pads: {counts}", file=sys.stderr)


if __name__ == "__main__":
    main()
