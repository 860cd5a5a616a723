#!/usr/bin/env python3
"""Draw the outlines that picture.tcl wrote as a PNG: macros blue, flops red, other cells grey, pins green."""

import struct
import sys
import zlib

COLOURS = {"cell": (170, 170, 170), "tap": (120, 120, 120), "flop": (200, 60, 60),
           "macro": (70, 110, 190), "pin": (20, 160, 60)}


def main(data, picture, width_px=2400):
    shapes = []
    with open(data) as handle:
        for line in handle:
            kind, *values = line.split()
            shapes.append((kind, [float(v) for v in values]))
    x0, y0, x1, y1 = next(v for k, v in shapes if k == "die")
    scale = width_px / (x1 - x0)
    height_px = max(1, int((y1 - y0) * scale))
    pixels = [bytearray(b"\xff\xff\xff" * width_px) for _ in range(height_px)]

    def fill(box, colour, outline=False):
        left = max(0, int((box[0] - x0) * scale))
        right = min(width_px - 1, max(left, int((box[2] - x0) * scale)))
        top = max(0, int((y1 - box[3]) * scale))
        bottom = min(height_px - 1, max(top, int((y1 - box[1]) * scale)))
        for row in range(top, bottom + 1):
            line = pixels[row]
            if outline and top < row < bottom:
                for col in (left, right):
                    line[3 * col:3 * col + 3] = bytes(colour)
            else:
                line[3 * left:3 * (right + 1)] = bytes(colour) * (right - left + 1)

    # pins are drawn at least 1 um wide, so that they show
    for kind in ("cell", "tap", "flop", "macro", "pin"):
        for shape_kind, box in shapes:
            if shape_kind == kind:
                if kind == "pin":
                    cx, cy = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
                    box = [cx - 0.5, cy - 0.5, cx + 0.5, cy + 0.5]
                fill(box, COLOURS[kind])
                if kind == "macro":
                    fill(box, (20, 40, 90), outline=True)
    fill((x0, y0, x1, y1), (0, 0, 0), outline=True)

    raw = b"".join(b"\x00" + bytes(line) for line in pixels)
    chunks = [(b"IHDR", struct.pack(">IIBBBBB", width_px, height_px, 8, 2, 0, 0, 0)),
              (b"IDAT", zlib.compress(raw, 9)), (b"IEND", b"")]
    with open(picture, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        for tag, body in chunks:
            out.write(struct.pack(">I", len(body)) + tag + body)
            out.write(struct.pack(">I", zlib.crc32(tag + body) & 0xFFFFFFFF))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], int(sys.argv[3]) if len(sys.argv) > 3 else 2400)
