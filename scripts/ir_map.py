#!/usr/bin/env python3
# ============================================================================
# ir_map.py : static drop map picture from a rail's voltages
# ============================================================================
#
# Usage: ir_map.py RAIL.voltage.csv OUT.png [--width PIXELS] [--scale PERCENT]
# The CSV is a sign-off run's ir/RAIL.voltage.csv. Each pixel shows the worst
# drop of the cell pins under it, from blue (none) to red (--scale percent of
# the rail, 0.8 unless given), and white where no pin lies.

import csv
import struct
import sys
import zlib

arguments = []
options = {}
words = iter(sys.argv[1:])
for word in words:
    if word.startswith("--"):
        options[word] = next(words, "")
    else:
        arguments.append(word)
if len(arguments) < 2:
    sys.exit("usage: ir_map.py RAIL.voltage.csv OUT.png [--width PIXELS] [--scale PERCENT]")
source, target = arguments[0], arguments[1]
width = int(options.get("--width", 300))
scale = float(options.get("--scale", 0.8))

points = []
with open(source, newline="") as stream:
    for row in csv.DictReader(stream):
        points.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
if not points:
    sys.exit(f"ir_map: no pins in {source}")

# Ground rails rise from 0 V, supplies fall from the nominal 0.7 V
nominal = 0.7
ground = max(v for _, _, v in points) < nominal / 2
reference = 0.0 if ground else nominal
x_low = min(x for x, _, _ in points)
x_high = max(x for x, _, _ in points)
y_low = min(y for _, y, _ in points)
y_high = max(y for _, y, _ in points)
height = max(1, round(width * (y_high - y_low) / max(x_high - x_low, 1e-9)))

# Worst drop in each pixel
worst = [[None] * width for _ in range(height)]
for x, y, v in points:
    column = min(width - 1, int((x - x_low) / (x_high - x_low + 1e-9) * width))
    line = min(height - 1, int((y_high - y) / (y_high - y_low + 1e-9) * height))
    drop = abs(v - reference) / nominal * 100.0
    if worst[line][column] is None or drop > worst[line][column]:
        worst[line][column] = drop


def colour(drop):
    if drop is None:
        return (255, 255, 255)
    level = min(1.0, drop / scale)
    if level < 0.5:
        return (0, int(510 * level), int(255 * (1 - 2 * level)))
    return (int(510 * (level - 0.5)), int(255 * (2 - 2 * level)), 0)


raw = b"".join(b"\x00" + bytes(c for drop in row for c in colour(drop)) for row in worst)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(target, "wb") as stream:
    stream.write(b"\x89PNG\r\n\x1a\n")
    stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    stream.write(chunk(b"IEND", b""))

peak = max(d for row in worst for d in row if d is not None)
print(f"{source}: {len(points)} pins, worst drop {peak:.3f}% of {nominal} V, "
      f"{width} x {height} pixels, red at {scale}%")
