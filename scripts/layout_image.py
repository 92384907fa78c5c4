#!/usr/bin/env python3
"""Draws a placed database's instance boxes, coloured by unit, as a PNG."""

import re
import struct
import sys
import zlib

UNITS = [
    (r"^core\.bank\\?\[0\\?\]", (230, 159, 0)),
    (r"^core\.bank\\?\[1\\?\]", (86, 180, 233)),
    (r"^core\.bank\\?\[2\\?\]", (0, 158, 115)),
    (r"^core\.bank\\?\[3\\?\]", (213, 94, 0)),
    (r"^core\.pft", (204, 121, 167)),
    (r"^core\.tracker", (240, 228, 66)),
    (r"^core\.arrival", (120, 60, 160)),
    (r"^core\.results", (150, 150, 40)),
    (r"^spill_fill", (0, 114, 178)),
    (r"^host_link", (200, 40, 40)),
    (r"^(regs|ring_node)", (100, 100, 100)),
]
OTHER = (200, 200, 200)
MACRO = (60, 60, 90)
TAP = (225, 225, 225)
PIN = (0, 0, 0)
BACKGROUND = (255, 255, 255)


def colour(name):
    for pattern, rgb in UNITS:
        if re.search(pattern, name):
            return rgb
    return OTHER


def main(boxes_path, png_path, pixels_per_micron=4.0):
    lines = open(boxes_path).read().split("\n")
    _, x0, y0, x1, y1, dbu = lines[0].split()
    x0, y0, x1, y1, dbu = int(x0), int(y0), int(x1), int(y1), int(dbu)
    scale = pixels_per_micron / dbu
    width = int((x1 - x0) * scale) + 1
    height = int((y1 - y0) * scale) + 1
    image = [bytearray(BACKGROUND * width) for _ in range(height)]

    def fill(box, rgb, outline=False):
        left = max(0, int((box[0] - x0) * scale))
        right = min(width - 1, int((box[2] - x0) * scale))
        top = max(0, int((y1 - box[3]) * scale))
        bottom = min(height - 1, int((y1 - box[1]) * scale))
        for row in range(top, bottom + 1):
            for column in range(left, right + 1):
                edge = row in (top, bottom) or column in (left, right)
                if outline and not edge:
                    continue
                image[row][3 * column:3 * column + 3] = bytes(rgb)

    order = {"tap": 0, "cell": 1, "macro": 2, "pin": 3}
    records = [line.split(maxsplit=5) for line in lines[1:] if line]
    records.sort(key=lambda record: order[record[0]])
    for kind, a, b, c, d, name in records:
        box = (int(a), int(b), int(c), int(d))
        if kind == "macro":
            fill(box, MACRO)
        elif kind == "tap":
            fill(box, TAP)
        elif kind == "pin":
            # pins are drawn at least 5 pixels square, so that the pin edges show
            grow = int(2 / scale)
            fill((box[0] - grow, box[1] - grow, box[2] + grow, box[3] + grow), PIN)
        else:
            fill(box, colour(name))

    raw = b"".join(b"\x00" + bytes(row) for row in image)
    chunks = [(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)),
              (b"IDAT", zlib.compress(raw, 9)), (b"IEND", b"")]
    with open(png_path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        for tag, data in chunks:
            png.write(struct.pack(">I", len(data)) + tag + data)
            png.write(struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
