#!/usr/bin/env python3
# draws cell density and macros from the boxes that placement_dump.tcl writes
import struct
import sys
import zlib

boxes, image, width = sys.argv[1], sys.argv[2], int(sys.argv[3]) if len(sys.argv) > 3 else 1200

with open(boxes) as handle:
    rows = [line.split() for line in handle]
die = [float(value) for value in rows[0][1:]]
scale = width / (die[2] - die[0])
height = int((die[3] - die[1]) * scale) + 1
area = [[0.0] * width for _ in range(height)]
macro = [[False] * width for _ in range(height)]

for kind, *values in rows[1:]:
    x0, y0, x1, y1 = [float(value) for value in values]
    left = int((x0 - die[0]) * scale)
    bottom = int((y0 - die[1]) * scale)
    right = min(width - 1, int((x1 - die[0]) * scale))
    top = min(height - 1, int((y1 - die[1]) * scale))
    if kind == "macro":
        for y in range(bottom, top + 1):
            for x in range(left, right + 1):
                macro[y][x] = True
    else:
        area[min(bottom, height - 1)][min(left, width - 1)] += (x1 - x0) * (y1 - y0)

# density over bins of about 20 um as a grey level (white is full), macros in green, north at the top
step = max(1, round(20.0 * scale))
bins = {}
for y in range(height):
    for x in range(width):
        key = (y // step, x // step)
        bins[key] = bins.get(key, 0.0) + area[y][x]
free = {}
for y in range(height):
    for x in range(width):
        if not macro[y][x]:
            key = (y // step, x // step)
            free[key] = free.get(key, 0) + 1
pixel = 1.0 / (scale * scale)
lines = []
for y in range(height - 1, -1, -1):
    line = bytearray([0])
    for x in range(width):
        if macro[y][x]:
            line += bytes((120, 200, 90))
        else:
            key = (y // step, x // step)
            level = min(255, int(255 * bins[key] / (free[key] * pixel)))
            line += bytes((level, level, level))
    lines.append(bytes(line))


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(image, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(b"".join(lines), 9)))
    handle.write(chunk(b"IEND", b""))
