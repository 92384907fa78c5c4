#!/usr/bin/env python3
"""Draws a database's instance boxes, coloured by unit, as a PNG.

Usage: layout_image.py BOXES PNG [TITLE]

BOXES is the file that scripts/layout_boxes.tcl writes. The picture shows the
SRAM macros, the standard cells coloured by the unit that their instance name
places them in, the outline, and each signal pin as a tick in a band outside
the outline on its edge, so that the pin edges show. A legend to the right
names the colours; TITLE, if given, heads it. Cells that the boxes file marks as
new (an ECO's, against its reference database) are drawn on top, enlarged, in
their own colour.
"""

import re
import struct
import sys
import zlib

UNITS = [
    (r"^core\.bank\\?\[0\\?\]", (230, 159, 0), "BANK 0"),
    (r"^core\.bank\\?\[1\\?\]", (86, 180, 233), "BANK 1"),
    (r"^core\.bank\\?\[2\\?\]", (0, 158, 115), "BANK 2"),
    (r"^core\.bank\\?\[3\\?\]", (213, 94, 0), "BANK 3"),
    (r"^core\.pft", (204, 121, 167), "PENDING-FILL TABLE"),
    (r"^core\.tracker", (240, 228, 66), "TRACKER"),
    (r"^core\.arrival", (120, 60, 160), "ARRIVAL ORDER"),
    (r"^core\.results", (150, 150, 40), "RESULTS"),
    (r"^spill_fill", (0, 114, 178), "SPILL AND FILL"),
    (r"^host_link", (200, 40, 40), "HOST LINK"),
    (r"^(regs|ring_node)", (100, 100, 100), "REGISTER RING"),
]
OTHER = (200, 200, 200)
MACRO = (60, 60, 90)
TAP = (225, 225, 225)
PIN = (0, 0, 0)
NEW = (255, 0, 255)
OUTLINE = (120, 120, 120)
BACKGROUND = (255, 255, 255)
TEXT = (0, 0, 0)

# 5x7 glyphs, one string of five characters a row, top row first
GLYPHS = {
    " ": ["00000"] * 7,
    "-": ["00000", "00000", "00000", "11111", "00000", "00000", "00000"],
    ",": ["00000", "00000", "00000", "00000", "01100", "00100", "01000"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    "(": ["00010", "00100", "01000", "01000", "01000", "00100", "00010"],
    ")": ["01000", "00100", "00010", "00010", "00010", "00100", "01000"],
    "/": ["00001", "00010", "00010", "00100", "01000", "01000", "10000"],
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11111", "00010", "00100", "00010", "00001", "10001", "01110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    "A": ["01110", "10001", "10001", "11111", "10001", "10001", "10001"],
    "B": ["11110", "10001", "10001", "11110", "10001", "10001", "11110"],
    "C": ["01110", "10001", "10000", "10000", "10000", "10001", "01110"],
    "D": ["11100", "10010", "10001", "10001", "10001", "10010", "11100"],
    "E": ["11111", "10000", "10000", "11110", "10000", "10000", "11111"],
    "F": ["11111", "10000", "10000", "11110", "10000", "10000", "10000"],
    "G": ["01110", "10001", "10000", "10111", "10001", "10001", "01111"],
    "H": ["10001", "10001", "10001", "11111", "10001", "10001", "10001"],
    "I": ["01110", "00100", "00100", "00100", "00100", "00100", "01110"],
    "J": ["00111", "00010", "00010", "00010", "00010", "10010", "01100"],
    "K": ["10001", "10010", "10100", "11000", "10100", "10010", "10001"],
    "L": ["10000", "10000", "10000", "10000", "10000", "10000", "11111"],
    "M": ["10001", "11011", "10101", "10101", "10001", "10001", "10001"],
    "N": ["10001", "10001", "11001", "10101", "10011", "10001", "10001"],
    "O": ["01110", "10001", "10001", "10001", "10001", "10001", "01110"],
    "P": ["11110", "10001", "10001", "11110", "10000", "10000", "10000"],
    "Q": ["01110", "10001", "10001", "10001", "10101", "10010", "01101"],
    "R": ["11110", "10001", "10001", "11110", "10100", "10010", "10001"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
    "T": ["11111", "00100", "00100", "00100", "00100", "00100", "00100"],
    "U": ["10001", "10001", "10001", "10001", "10001", "10001", "01110"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    "W": ["10001", "10001", "10001", "10101", "10101", "10101", "01010"],
    "X": ["10001", "10001", "01010", "00100", "01010", "10001", "10001"],
    "Y": ["10001", "10001", "10001", "01010", "00100", "00100", "00100"],
    "Z": ["11111", "00001", "00010", "00100", "01000", "10000", "11111"],
}
FONT_SCALE = 2
MARGIN = 16      # pixels round the die, where the pin ticks are drawn
TICK = 10        # length of a pin's tick outside the outline
LEGEND = 270     # width of the legend in pixels


def colour(name):
    for pattern, rgb, _ in UNITS:
        if re.search(pattern, name):
            return rgb
    return OTHER


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.rows = [bytearray(BACKGROUND * width) for _ in range(height)]

    def rect(self, left, top, right, bottom, rgb, outline=False):
        left, right = max(0, int(left)), min(self.width - 1, int(right))
        top, bottom = max(0, int(top)), min(self.height - 1, int(bottom))
        for row in range(top, bottom + 1):
            for column in range(left, right + 1):
                edge = row in (top, bottom) or column in (left, right)
                if outline and not edge:
                    continue
                self.rows[row][3 * column:3 * column + 3] = bytes(rgb)

    def text(self, left, top, string):
        for character in string.upper():
            glyph = GLYPHS.get(character)
            if glyph is None:
                raise ValueError(f"no glyph for {character!r} in {string!r}")
            for y, bits in enumerate(glyph):
                for x, bit in enumerate(bits):
                    if bit == "1":
                        self.rect(left + x * FONT_SCALE, top + y * FONT_SCALE,
                                  left + (x + 1) * FONT_SCALE - 1,
                                  top + (y + 1) * FONT_SCALE - 1, TEXT)
            left += 6 * FONT_SCALE

    def png(self, path):
        raw = b"".join(b"\x00" + bytes(row) for row in self.rows)
        chunks = [(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)),
                  (b"IDAT", zlib.compress(raw, 9)), (b"IEND", b"")]
        with open(path, "wb") as png:
            png.write(b"\x89PNG\r\n\x1a\n")
            for tag, data in chunks:
                png.write(struct.pack(">I", len(data)) + tag + data)
                png.write(struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF))


def main(boxes_path, png_path, title="", pixels_per_micron=4.0):
    lines = open(boxes_path).read().split("\n")
    head = lines[0].split()
    if len(head) != 6 or head[0] != "die":
        raise ValueError(f"{boxes_path}: first line is not the die: {lines[0]!r}")
    x0, y0, x1, y1, dbu = (int(value) for value in head[1:])
    scale = pixels_per_micron / dbu
    die_width = int((x1 - x0) * scale) + 1
    die_height = int((y1 - y0) * scale) + 1
    canvas = Canvas(die_width + 2 * MARGIN + LEGEND, die_height + 2 * MARGIN)

    def pixels(box):
        return ((box[0] - x0) * scale + MARGIN, (y1 - box[3]) * scale + MARGIN,
                (box[2] - x0) * scale + MARGIN, (y1 - box[1]) * scale + MARGIN)

    order = {"tap": 0, "cell": 1, "macro": 2, "new": 3, "pin": 4}
    records = []
    for number, line in enumerate(lines[1:], start=2):
        if not line:
            continue
        record = line.split(maxsplit=5)
        if len(record) != 6 or record[0] not in order:
            raise ValueError(f"{boxes_path}:{number}: unparsed line {line!r}")
        records.append(record)
    records.sort(key=lambda record: order[record[0]])
    counts = {"cell": 0, "macro": 0, "pin": 0, "tap": 0, "new": 0}
    canvas.rect(*pixels((x0, y0, x1, y1)), OUTLINE, outline=True)
    for kind, a, b, c, d, name in records:
        box = (int(a), int(b), int(c), int(d))
        counts[kind] += 1
        left, top, right, bottom = pixels(box)
        if kind == "macro":
            canvas.rect(left, top, right, bottom, MACRO)
        elif kind == "tap":
            canvas.rect(left, top, right, bottom, TAP)
        elif kind == "new":
            canvas.rect(left - 2, top - 2, right + 2, bottom + 2, NEW)
        elif kind == "pin":
            # a tick outward from the edge that the pin lies on
            centre_x, centre_y = (left + right) / 2, (top + bottom) / 2
            edges = {"west": box[0] - x0, "east": x1 - box[2],
                     "south": box[1] - y0, "north": y1 - box[3]}
            edge = min(edges, key=edges.get)
            if edge == "west":
                canvas.rect(MARGIN - TICK, centre_y - 1, MARGIN, centre_y + 1, PIN)
            elif edge == "east":
                canvas.rect(MARGIN + die_width - 1, centre_y - 1,
                            MARGIN + die_width - 1 + TICK, centre_y + 1, PIN)
            elif edge == "north":
                canvas.rect(centre_x - 1, MARGIN - TICK, centre_x + 1, MARGIN, PIN)
            else:
                canvas.rect(centre_x - 1, MARGIN + die_height - 1, centre_x + 1,
                            MARGIN + die_height - 1 + TICK, PIN)
        else:
            canvas.rect(left, top, right, bottom, colour(name))
    if counts["cell"] == 0:
        raise ValueError(f"{boxes_path}: no cells")

    left = die_width + 2 * MARGIN + 10
    top = MARGIN
    step = 9 * FONT_SCALE + 6
    if title:
        canvas.text(left, top, title)
        top += step + 6
    entries = [(rgb, label) for _, rgb, label in UNITS]
    entries += [(OTHER, "OTHER LOGIC, BUFFERS"), (MACRO, "SRAM MACRO"),
                (PIN, "SIGNAL PIN (TICK)")]
    if counts["new"]:
        entries.append((NEW, "ADDED BY THE ECO"))
    for rgb, label in entries:
        canvas.rect(left, top, left + 7 * FONT_SCALE, top + 7 * FONT_SCALE - 1, rgb)
        canvas.text(left + 10 * FONT_SCALE, top, label)
        top += step
    top += 6
    canvas.text(left, top, f"{counts['cell'] + counts['new']} CELLS")
    if counts["new"]:
        top += step
        canvas.text(left, top, f"{counts['new']} ADDED BY THE ECO")
    canvas.text(left, top + step, f"{counts['macro']} MACROS, {counts['pin']} PINS")
    canvas.text(left, top + 2 * step, f"{(x1 - x0) / dbu:.1f} BY {(y1 - y0) / dbu:.1f} UM")
    canvas.png(png_path)


if __name__ == "__main__":
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2], sys.argv[3] if len(sys.argv) == 4 else "")
