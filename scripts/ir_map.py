#!/usr/bin/env python3
"""Drop maps of VDD and VSS from the sign-off command's ir/NET.voltage.csv, as one PNG.

Both panels share one colour scale, from 0.5 mV to the 24 mV limit (2% of 1.2 V, the limit at 1.25 times
the virus power), in the logarithm of the drop so that drops of a few millivolts stay apart. The bar at the
right marks 1, 2, 4, 8 and 16 mV and the limit. Hot spots (50 um windows whose worst drop is 90% or more of
that panel's worst, as scripts/ir_hotspots.py lists them) are outlined in black. Bins with no supply pin
are white.
"""
import argparse
import csv
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

SUPPLY_V = 1.2
LIMIT_MV = 24.0
FLOOR_MV = 0.5
HOT_SHARE = 0.9
HOT_WINDOW = 5
TICKS_MV = (1, 2, 4, 8, 16)

# A 3x5 pixel font for the labels
FONT = {
    "0": ("111", "101", "101", "101", "111"), "1": ("010", "110", "010", "010", "111"),
    "2": ("111", "001", "111", "100", "111"), "3": ("111", "001", "111", "001", "111"),
    "4": ("101", "101", "111", "001", "001"), "5": ("111", "100", "111", "001", "111"),
    "6": ("111", "100", "111", "101", "111"), "7": ("111", "001", "001", "001", "001"),
    "8": ("111", "101", "111", "101", "111"), "9": ("111", "101", "111", "001", "111"),
    ".": ("000", "000", "000", "000", "010"), " ": ("000", "000", "000", "000", "000"),
    "V": ("101", "101", "101", "101", "010"), "D": ("110", "101", "101", "101", "110"),
    "S": ("111", "100", "111", "001", "111"), "M": ("101", "111", "111", "101", "101"),
    "L": ("100", "100", "100", "100", "111"), "I": ("111", "010", "010", "010", "111"),
    "T": ("111", "010", "010", "010", "010"), "A": ("010", "101", "111", "101", "101"),
    "X": ("101", "101", "010", "101", "101"), "W": ("101", "101", "111", "111", "101"),
    "O": ("111", "101", "101", "101", "111"), "R": ("110", "101", "110", "101", "101"),
    "E": ("111", "100", "110", "100", "111"), "H": ("101", "101", "111", "101", "101"),
    "P": ("111", "101", "111", "100", "100"), "N": ("110", "101", "101", "101", "101"),
    "C": ("111", "100", "100", "100", "111"), "U": ("101", "101", "101", "101", "111"),
    "B": ("110", "101", "110", "101", "110"), "F": ("111", "100", "110", "100", "100"),
    "G": ("111", "100", "101", "101", "111"), "K": ("101", "110", "100", "110", "101"),
    "Y": ("101", "101", "010", "010", "010"), "(": ("010", "100", "100", "100", "010"),
    ")": ("010", "001", "001", "001", "010"), ",": ("000", "000", "000", "010", "100"),
    "%": ("101", "001", "010", "100", "101"), "-": ("000", "000", "111", "000", "000"),
}


def drop_grid(path, net, width, height, bin_um):
    columns = int(np.ceil(width / bin_um))
    rows = int(np.ceil(height / bin_um))
    grid = np.full((rows, columns), np.nan)
    count = 0
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = (SUPPLY_V - volts) if net == "VDD" else volts
            column = min(int(float(row["X location"]) / bin_um), columns - 1)
            line = min(int(float(row["Y location"]) / bin_um), rows - 1)
            if np.isnan(grid[line, column]) or drop > grid[line, column]:
                grid[line, column] = drop
            count += 1
    if count == 0:
        sys.exit(f"ir_map: no points in {path}")
    return grid * 1000.0


def level(drop_mv):
    return np.log(np.clip(drop_mv, FLOOR_MV, LIMIT_MV) / FLOOR_MV) / np.log(LIMIT_MV / FLOOR_MV)


def hot_windows(grid):
    """Bins that lie in a window of HOT_WINDOW bins a side whose worst drop is HOT_SHARE of the map's."""
    rows, columns = grid.shape
    filled = np.nan_to_num(grid, nan=0.0)
    hot = np.zeros_like(filled, dtype=bool)
    threshold = HOT_SHARE * filled.max()
    for row in range(0, rows, HOT_WINDOW):
        for column in range(0, columns, HOT_WINDOW):
            window = filled[row:row + HOT_WINDOW, column:column + HOT_WINDOW]
            if window.max() >= threshold:
                hot[row:row + HOT_WINDOW, column:column + HOT_WINDOW] = True
    return hot


def colour(values):
    # Blue at no drop through green and yellow to red at the limit.
    stops = np.array([[40, 60, 200], [40, 180, 80], [240, 220, 40], [220, 40, 30]], dtype=float)
    scaled = np.clip(values, 0.0, 1.0) * (len(stops) - 1)
    low = np.floor(scaled).astype(int).clip(0, len(stops) - 2)
    part = (scaled - low)[..., None]
    return stops[low] * (1 - part) + stops[low + 1] * part


def panel(grid, zoom):
    image = colour(level(np.nan_to_num(grid, nan=0.0)))
    image[np.isnan(grid)] = 255
    hot = hot_windows(grid)
    edge = hot & ~(np.roll(hot, 1, 0) & np.roll(hot, -1, 0) & np.roll(hot, 1, 1) & np.roll(hot, -1, 1))
    image = np.repeat(np.repeat(image, zoom, 0), zoom, 1)
    image[np.repeat(np.repeat(edge, zoom, 0), zoom, 1)] = 0
    return image[::-1]


def text(image, x, y, string, size):
    for index, char in enumerate(string.upper()):
        glyph = FONT.get(char)
        if glyph is None:
            sys.exit(f"ir_map: no glyph for {char!r}")
        for row, bits in enumerate(glyph):
            for column, bit in enumerate(bits):
                if bit == "1":
                    top = y + row * size
                    left = x + (index * 4 + column) * size
                    image[top:top + size, left:left + size] = 0


def colour_bar(height, size):
    width = 150
    bar = np.full((height, width, 3), 255.0)
    top, bottom = 10, height - 10
    span = bottom - top
    for pixel in range(span):
        bar[bottom - pixel - 1, 10:40] = colour(np.array([pixel / (span - 1)]))[0]
    for mark in TICKS_MV + (LIMIT_MV,):
        line = bottom - 1 - int(round(level(mark) * (span - 1)))
        thick = 3 if mark == LIMIT_MV else 1
        bar[line - thick // 2:line + thick // 2 + 1, 5:45] = 0
        label = "24 MV LIMIT" if mark == LIMIT_MV else f"{mark} MV"
        text(bar, 50, max(line - 2 * size, 0), label, size)
    text(bar, 50, bottom - 2 * size, "0.5 MV", size)
    return bar


def write_png(path, image):
    image = image.astype(np.uint8)
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[line].tobytes() for line in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                           + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ir_folder", help="the ir folder of a sign-off run")
    parser.add_argument("png")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--bin", type=float, default=10.0, help="bin size in um")
    parser.add_argument("--zoom", type=int, default=2, help="pixels a bin")
    parser.add_argument("--title", default="", help="a line above the panels")
    arguments = parser.parse_args()

    size = 2
    panels = []
    for net in ("VDD", "VSS"):
        path = Path(arguments.ir_folder) / f"{net}.voltage.csv"
        if not path.is_file():
            sys.exit(f"ir_map: missing {path}")
        grid = drop_grid(path, net, *arguments.die, arguments.bin)
        worst = np.nanmax(grid)
        print(f"{net}: worst drop {worst:.3f} mV, limit {LIMIT_MV:.1f} mV")
        image = panel(grid, arguments.zoom)
        label = np.full((8 * size, image.shape[1], 3), 255.0)
        text(label, 4, size, f"{net} WORST {worst:.2f} MV", size)
        panels.append(np.concatenate([label, image], axis=0))
    gap = np.full((panels[0].shape[0], 12, 3), 255.0)
    body = np.concatenate([panels[0], gap, panels[1], gap, colour_bar(panels[0].shape[0], size)], axis=1)
    if arguments.title:
        head = np.full((9 * size, body.shape[1], 3), 255.0)
        text(head, 4, size, arguments.title, size)
        body = np.concatenate([head, body], axis=0)
    write_png(arguments.png, body)


if __name__ == "__main__":
    main()
