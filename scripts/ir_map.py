#!/usr/bin/env python3
"""Drop maps of VDD and VSS from the sign-off command's ir/NET.voltage.csv, as one PNG."""
import argparse
import csv
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

SUPPLY_V = 1.2
LIMIT_MV = 24.0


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


def colour(grid, scale_mv):
    # Blue at no drop through green and yellow to red at the scale's top; white where no pin lies.
    stops = np.array([[40, 60, 200], [40, 180, 80], [240, 220, 40], [220, 40, 30]], dtype=float)
    level = np.clip(np.nan_to_num(grid, nan=0.0) / scale_mv, 0.0, 1.0) * (len(stops) - 1)
    low = np.floor(level).astype(int).clip(0, len(stops) - 2)
    part = (level - low)[..., None]
    image = stops[low] * (1 - part) + stops[low + 1] * part
    image[np.isnan(grid)] = 255
    return image[::-1].astype(np.uint8)


def write_png(path, image):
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
    parser.add_argument("--scale", type=float, default=LIMIT_MV / 4, help="drop in mV shown as red")
    arguments = parser.parse_args()

    panels = []
    for net in ("VDD", "VSS"):
        path = Path(arguments.ir_folder) / f"{net}.voltage.csv"
        if not path.is_file():
            sys.exit(f"ir_map: missing {path}")
        grid = drop_grid(path, net, *arguments.die, arguments.bin)
        print(f"{net}: worst drop {np.nanmax(grid):.3f} mV, limit {LIMIT_MV:.1f} mV")
        panels.append(colour(grid, arguments.scale))
    gap = np.full((panels[0].shape[0], 8, 3), 255, dtype=np.uint8)
    write_png(arguments.png, np.concatenate([panels[0], gap, panels[1]], axis=1))


if __name__ == "__main__":
    main()
