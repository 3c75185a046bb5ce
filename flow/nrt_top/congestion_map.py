#!/usr/bin/env python3
"""Congestion map of the top: gcells over capacity from a global-routing congestion report, drawn over
the die, the shards and the interface memories of a DEF, as a PNG."""
import argparse
import re
import struct
import zlib

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--report", required=True, help="the router's congestion report")
parser.add_argument("--title", default="")
parser.add_argument("--scale", type=float, default=2.0, help="pixels per um")
parser.add_argument("--png", required=True)
arguments = parser.parse_args()

text = open(arguments.def_path).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
die = [int(value) / units for value in re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", text, re.M).groups()]
# Macro outlines: the shard is 190.08 x 120.96 um and the interface memory 16.72 x 42.0 um.
sizes = {"nrt_shard": (190.08, 120.96), "fakeram_256x64": (16.72, 42.0)}
macros = []
for name, master, x, y, orientation in re.findall(
        r"^\s*- (\S+) (nrt_shard|fakeram_256x64) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
    width, height = sizes[master]
    if orientation in ("W", "E", "FW", "FE"):
        width, height = height, width
    macros.append((master, int(x) / units, int(y) / units, width, height))

cells = []
report = open(arguments.report).read()
for direction, capacity, usage, box in re.findall(
        r"violation type: (\w+) congestion.*?capacity:(\d+) usage:(\d+) congestion:\d+\s*\n\s*bbox = (\([^\n]*\))",
        report, re.S):
    x1, y1, x2, y2 = (float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", box)[:4])
    cells.append((direction, int(usage) - int(capacity), x1, y1, x2, y2))

scale = arguments.scale
width, height = int(die[2] * scale) + 1, int(die[3] * scale) + 1
image = [[(255, 255, 255)] * width for _ in range(height)]


def fill(x1, y1, x2, y2, colour):
    for row in range(max(0, int(y1 * scale)), min(height, int(y2 * scale) + 1)):
        for column in range(max(0, int(x1 * scale)), min(width, int(x2 * scale) + 1)):
            image[height - 1 - row][column] = colour


def outline(x1, y1, x2, y2, colour):
    fill(x1, y1, x2, y1 + 1 / scale, colour)
    fill(x1, y2 - 1 / scale, x2, y2, colour)
    fill(x1, y1, x1 + 1 / scale, y2, colour)
    fill(x2 - 1 / scale, y1, x2, y2, colour)


for master, x, y, w, h in macros:
    fill(x, y, x + w, y + h, (215, 225, 235) if master == "nrt_shard" else (200, 200, 200))
    outline(x, y, x + w, y + h, (90, 90, 90))
# Horizontal overflow in red, vertical in blue, both where a gcell has both; at least 2 px wide.
for direction, overflow, x1, y1, x2, y2 in cells:
    colour = (220, 30, 30) if direction == "Horizontal" else (30, 60, 220)
    grow = max(0.0, (2 / scale - (x2 - x1)) / 2)
    fill(x1 - grow, y1 - grow, x2 + grow, y2 + grow, colour)
outline(0, 0, die[2], die[3], (0, 0, 0))

raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in image)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(arguments.png, "wb") as stream:
    stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                 + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
print(f"{arguments.png}: {len(cells)} gcell edges over capacity, {len(macros)} macros, {width} x {height} px")
