#!/usr/bin/env python3
# draws the boxes that eco_region.tcl writes: cells grey, ECO cells red, macros green, north at the top
import struct
import sys
import zlib

boxes, image, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

with open(boxes) as handle:
    rows = [line.split() for line in handle]
if not rows or rows[0][0] != "window" or len(rows) < 2:
    sys.exit(f"eco_picture: {boxes} holds no window or no cell")
window = [float(value) for value in rows[0][1:]]
scale = width / (window[2] - window[0])
height = int((window[3] - window[1]) * scale) + 1
colours = {"cell": (150, 150, 150), "macro": (120, 200, 90), "eco": (220, 40, 40)}
pixels = [[(255, 255, 255)] * width for _ in range(height)]
eco = 0

# ECO cells last, so that they lie on top
for kind, *values in sorted(rows[1:], key=lambda row: row[0] == "eco"):
    if kind not in colours:
        sys.exit(f"eco_picture: unknown kind {kind}")
    eco += kind == "eco"
    x0, y0, x1, y1 = [float(value) for value in values]
    left = max(0, int((x0 - window[0]) * scale))
    right = min(width - 1, int((x1 - window[0]) * scale) - 1)
    bottom = max(0, int((y0 - window[1]) * scale))
    top = min(height - 1, int((y1 - window[1]) * scale) - 1)
    # an ECO cell is drawn at least 6 pixels wide and high, so that it shows at this scale
    if kind == "eco":
        x, y = (left + right) // 2, (bottom + top) // 2
        left, right = max(0, min(left, x - 3)), min(width - 1, max(right, x + 3))
        bottom, top = max(0, min(bottom, y - 3)), min(height - 1, max(top, y + 3))
    for y in range(bottom, top + 1):
        for x in range(left, right + 1):
            pixels[y][x] = colours[kind]
if not eco:
    sys.exit("eco_picture: no ECO cell in the window")


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


raw = b"".join(b"\0" + bytes(value for pixel in pixels[y] for value in pixel) for y in range(height - 1, -1, -1))
with open(image, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    handle.write(chunk(b"IEND", b""))
print(f"eco_picture: {eco} ECO cells, {width} x {height} pixels")
