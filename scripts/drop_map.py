"""Draws the static drop that the sign-off command wrote for one supply net as a PNG map.

Each pixel is one square of the die, coloured by the largest drop of any cell or memory supply pin in it, from
dark blue at no drop through green and yellow to red at the limit. Pins over the limit are drawn white.
"""

import argparse
import csv
import re
import struct
import sys
import zlib


def colour(fraction):
    if fraction > 1.0:
        return (255, 255, 255)
    stops = [(0.0, (20, 20, 120)), (0.35, (0, 150, 200)), (0.6, (40, 190, 60)), (0.8, (240, 220, 0)), (1.0, (220, 0, 0))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            part = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * part) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def die_size(def_path):
    scale = None
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            match = re.match(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match and scale:
                x1, y1, x2, y2 = (int(value) for value in match.groups())
                return (x2 - x1) / scale, (y2 - y1) / scale
    sys.exit(f"no DIEAREA in {def_path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltages", help="NET.voltage.csv from the sign-off command's ir folder")
    parser.add_argument("--supply", type=float, required=True, help="the net's nominal voltage (0 for ground)")
    parser.add_argument("--limit-mv", type=float, required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the layout's DEF, for the die area")
    parser.add_argument("--step", type=float, default=1.0, help="square size in um")
    parser.add_argument("--scale", type=int, default=3, help="pixels for each square")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    width, height = die_size(arguments.def_file)
    columns = int(width / arguments.step) + 1
    lines = int(height / arguments.step) + 1
    worst = [[None] * columns for _ in range(lines)]
    count = 0
    peak = 0.0
    with open(arguments.voltages) as handle:
        for row in csv.DictReader(handle):
            drop = abs(float(row["Voltage"]) - arguments.supply) * 1000.0
            column = int(float(row["X location"]) / arguments.step)
            line = int(float(row["Y location"]) / arguments.step)
            if not (0 <= column < columns and 0 <= line < lines):
                sys.exit(f"pin outside the die: {row}")
            if worst[line][column] is None or drop > worst[line][column]:
                worst[line][column] = drop
            peak = max(peak, drop)
            count += 1
    if not count:
        sys.exit(f"no pins in {arguments.voltages}")

    rows = []
    for line in reversed(range(lines)):
        pixels = []
        for column in range(columns):
            drop = worst[line][column]
            rgb = (0, 0, 0) if drop is None else colour(drop / arguments.limit_mv)
            pixels.extend(rgb * arguments.scale)
        rows.extend([pixels] * arguments.scale)
    write_png(arguments.out, columns * arguments.scale, lines * arguments.scale, rows)
    print(f"{count} pins, worst drop {peak:.1f} mV against {arguments.limit_mv:.1f} mV, map in {arguments.out}")


if __name__ == "__main__":
    main()
