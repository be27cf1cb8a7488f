#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drop_map.py
# PNG map of static IR drop per rail
# ----------------------------------------------------------------------------

import argparse
import csv
import struct
import sys
import zlib

import numpy

BIN_UM = 1.0
SCALE_PX = 3


def fail(message):
    print(f"drop_map: {message}", file=sys.stderr)
    sys.exit(1)


def read_drop(path, supply):
    points = []
    try:
        with open(path, newline="") as handle:
            reader = csv.DictReader(handle)
            for row in reader:
                voltage = float(row["Voltage"])
                drop = supply - voltage if supply > 0 else voltage
                points.append((float(row["X location"]), float(row["Y location"]), drop))
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    if not points:
        fail(f"{path} has no pins")
    return points


# Blue through green and yellow to red, over 0 to the limit
def colour(fraction):
    stops = [(0.0, (20, 30, 120)), (0.35, (30, 160, 200)), (0.6, (60, 200, 60)),
             (0.8, (240, 220, 40)), (1.0, (230, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(int(a + share * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                     + chunk(b"IEND", b""))


parser = argparse.ArgumentParser(description="Map the worst drop in each square micron")
parser.add_argument("voltage_csv", help="ir/NET.voltage.csv of a sign-off run")
parser.add_argument("png")
parser.add_argument("--supply", type=float, default=0.7, help="supply in V, 0 for a ground rail")
parser.add_argument("--limit-mv", type=float, default=14.0, help="drop drawn in full red")
arguments = parser.parse_args()

points = read_drop(arguments.voltage_csv, arguments.supply)
width = int(max(x for x, _, _ in points) / BIN_UM) + 2
height = int(max(y for _, y, _ in points) / BIN_UM) + 2
worst = numpy.full((height, width), -1.0)
for x, y, drop in points:
    column = int(x / BIN_UM)
    row = height - 1 - int(y / BIN_UM)
    worst[row, column] = max(worst[row, column], drop)

pixels = numpy.zeros((height, width, 3))
for row in range(height):
    for column in range(width):
        if worst[row, column] >= 0:
            pixels[row, column] = colour(worst[row, column] * 1000 / arguments.limit_mv)
pixels = pixels.repeat(SCALE_PX, axis=0).repeat(SCALE_PX, axis=1)
write_png(arguments.png, pixels)

peak = max(drop for _, _, drop in points)
print(f"drop_map: {arguments.png}, worst {1000 * peak:.2f} mV, full red at {arguments.limit_mv:.1f} mV")
