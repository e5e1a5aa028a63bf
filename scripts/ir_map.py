#!/usr/bin/env python3
"""Static IR drop map of one rail as a PNG, from the sign-off command's NET.voltage.csv."""

import argparse
import csv
import struct
import sys
import zlib

parser = argparse.ArgumentParser()
parser.add_argument("--csv", required=True)
parser.add_argument("--supply", type=float, required=True, help="supply in volts")
parser.add_argument("--ground", action="store_true", help="the rail is a ground: drop is the voltage itself")
parser.add_argument("--bin", type=float, default=2.0, help="bin size in um")
parser.add_argument("--scale-mv", type=float, default=21.0, help="drop shown at full colour, in mV")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Worst drop in each bin
worst = {}
width = height = 0
with open(args.csv) as handle:
    for row in csv.DictReader(handle):
        x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
        drop = volts if args.ground else args.supply - volts
        key = (int(x / args.bin), int(y / args.bin))
        worst[key] = max(worst.get(key, 0.0), drop)
        width, height = max(width, key[0] + 1), max(height, key[1] + 1)
if not worst:
    sys.exit("ir_map: no voltages in " + args.csv)


# Blue (no drop) through green and yellow to red at the scale, white above it; grey where nothing is
def colour(drop_mv):
    if drop_mv is None:
        return (200, 200, 200)
    t = drop_mv / args.scale_mv
    if t > 1.0:
        return (255, 255, 255)
    stops = [(0.0, (0, 0, 160)), (0.33, (0, 170, 0)), (0.66, (240, 220, 0)), (1.0, (220, 0, 0))]
    for (t0, c0), (t1, c1) in zip(stops, stops[1:]):
        if t <= t1:
            f = (t - t0) / (t1 - t0)
            return tuple(int(a + f * (b - a)) for a, b in zip(c0, c1))
    return stops[-1][1]


scale = 2
rows = []
for j in reversed(range(height)):
    line = bytearray()
    for i in range(width):
        drop = worst.get((i, j))
        line += bytes(colour(None if drop is None else 1000.0 * drop)) * scale
    rows.extend([b"\x00" + bytes(line)] * scale)
raw = b"".join(rows)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width * scale, height * scale, 8, 2, 0, 0, 0))
png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
with open(args.out, "wb") as handle:
    handle.write(png)
peak = max(worst.values()) * 1000.0
print(f"ir_map: {args.out}, {width} x {height} bins of {args.bin} um, worst {peak:.1f} mV, full colour at {args.scale_mv} mV")
