#!/usr/bin/env python3
"""Routed-wire congestion map of a final DEF, as a PNG.

    scripts/congestion_map.py FINAL.def OUTPUT.png [BIN_UM]

Each bin's figure is the routed signal wire on M2 to M7 over the track length that the bin offers on those layers
(ASAP7 pitches), so 1.0 would be every track of every layer used. The scale runs from black (0) through blue and
green to red (at 0.5 and above). The first line of output gives the largest and the mean figure.
"""
import re
import struct
import sys
import zlib

PITCH_UM = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}

path, output = sys.argv[1], sys.argv[2]
bin_um = float(sys.argv[3]) if len(sys.argv) > 3 else 2.0

text = open(path).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
die = [int(value) for value in re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", text, re.M).groups()]
nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
if "ROUTED" not in nets:
    sys.exit(f"congestion map FAILED: no routed net in {path}")

columns = int((die[2] - die[0]) / units / bin_um) + 1
rows = int((die[3] - die[1]) / units / bin_um) + 1
used = [[0.0] * columns for _ in range(rows)]
point = re.compile(r"\( (\S+) (\S+)(?: \S+)? \)")
for statement in re.finditer(r"(?:ROUTED|NEW) (M\d) ([^\n]*)", nets):
    layer, rest = statement.groups()
    if layer not in PITCH_UM:
        continue
    last = None
    for x_text, y_text in point.findall(rest):
        x = last[0] if x_text == "*" else int(x_text)
        y = last[1] if y_text == "*" else int(y_text)
        if last is not None and (x, y) != last:
            # spread a straight segment over the bins that it crosses, in steps of a tenth of a bin
            length = (abs(x - last[0]) + abs(y - last[1])) / units
            steps = max(1, int(length / bin_um * 10))
            for step in range(steps):
                fraction = (step + 0.5) / steps
                px = (last[0] + (x - last[0]) * fraction - die[0]) / units
                py = (last[1] + (y - last[1]) * fraction - die[1]) / units
                used[int(py / bin_um)][int(px / bin_um)] += length / steps * PITCH_UM[layer]
        last = (x, y)

# capacity: every layer's tracks across the bin, each as long as the bin
capacity = len(PITCH_UM) * bin_um * bin_um
figures = [[value / capacity for value in row] for row in used]
largest = max(max(row) for row in figures)
mean = sum(sum(row) for row in figures) / (rows * columns)


def colour(value):
    level = min(value / 0.5, 1.0)
    if level < 1 / 3:
        return (0, 0, int(255 * level * 3))
    if level < 2 / 3:
        return (0, int(255 * (level - 1 / 3) * 3), int(255 * (1 - (level - 1 / 3) * 3)))
    return (int(255 * (level - 2 / 3) * 3), int(255 * (1 - (level - 2 / 3) * 3)), 0)


scale = 4
raw = bytearray()
for row in reversed(figures):
    line = bytearray([0])
    for value in row:
        line += bytes(colour(value)) * scale
    raw += bytes(line) * scale
width, height = columns * scale, rows * scale


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(output, "wb") as stream:
    stream.write(b"\x89PNG\r\n\x1a\n")
    stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    stream.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
    stream.write(chunk(b"IEND", b""))
print(f"congestion map of {path}: {columns} x {rows} bins of {bin_um:g} um, largest {largest:.3f}, mean {mean:.3f}, "
      f"in {output}")
