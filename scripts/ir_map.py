#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ir_map.py   Static drop map and worst instance from sign-off's IR files
# ----------------------------------------------------------------------------

import argparse
import csv
import struct
import sys
import zlib

parser = argparse.ArgumentParser()
parser.add_argument("voltages", help="NET.voltage.csv of the sign-off run")
parser.add_argument("--supply", type=float, required=True, help="supply in V")
parser.add_argument("--ground", action="store_true", help="the net is a ground")
parser.add_argument("--die", type=float, default=3622.0, help="die side in um")
parser.add_argument("--png", required=True)
arguments = parser.parse_args()

# Worst drop by instance and by 4 um bin
scale = 4.0
size = int(arguments.die / scale) + 1
bins = {}
worst = (0.0, "")
worst_cell = (0.0, "")
rows = 0
with open(arguments.voltages) as file:
    for row in csv.DictReader(file):
        voltage = float(row["Voltage"])
        drop = voltage if arguments.ground else arguments.supply - voltage
        drop_mv = drop * 1000.0
        key = (int(float(row["X location"]) / scale),
               int(float(row["Y location"]) / scale))
        bins[key] = max(bins.get(key, 0.0), drop_mv)
        place = (f"{row['Instance']}/{row['Terminal']} at "
                 f"({row['X location']}, {row['Y location']}) um")
        if drop_mv > worst[0]:
            worst = (drop_mv, place)
        if drop_mv > worst_cell[0] and not row["Instance"].startswith("FILLER"):
            worst_cell = (drop_mv, place)
        rows += 1
if rows == 0:
    sys.exit(f"no voltages in {arguments.voltages}")
print(f"pins {rows}, worst drop {worst[0]:.2f} mV "
      f"({worst[0] / arguments.supply / 10.0:.2f}%) on {worst[1]}")
print(f"worst cell other than fill {worst_cell[0]:.2f} mV on {worst_cell[1]}")


# Dark blue for no drop through green and yellow to red for the worst
def colour(fraction):
    stops = [(0.0, (0, 0, 160)), (0.25, (0, 160, 255)), (0.5, (0, 200, 0)),
             (0.75, (255, 220, 0)), (1.0, (220, 0, 0))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


pixels = [[(40, 40, 40)] * size for _ in range(size)]
for (column, row), drop in bins.items():
    for dx in (0, 1):
        for dy in (0, 1):
            x, y = column + dx, row + dy
            if 0 <= x < size and 0 <= y < size:
                pixels[size - 1 - y][x] = colour(drop / worst[0])

# Colour scale along the bottom edge, 0 mV on the left
for x in range(size):
    for y in range(8):
        pixels[size - 1 - y][x] = colour(x / (size - 1))


def chunk(kind, data):
    body = kind + data
    return (struct.pack(">I", len(data)) + body
            + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF))


raw = b"".join(b"\x00" + bytes(sum(line, ())) for line in pixels)
title = f"static drop, 0 mV blue to {worst[0]:.2f} mV red"
with open(arguments.png, "wb") as file:
    file.write(b"\x89PNG\r\n\x1a\n")
    file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", size, size, 8, 2, 0, 0, 0)))
    file.write(chunk(b"tEXt", b"Title\x00" + title.encode()))
    file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    file.write(chunk(b"IEND", b""))
