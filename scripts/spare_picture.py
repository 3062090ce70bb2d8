#!/usr/bin/env python3
"""Picture of the BBMUX spare-cell map: rows in reach of a group, rows beyond it, macros and groups."""

import argparse
import csv
import math
import struct
import sys
import zlib

COLOURS = {
    "outside": (255, 255, 255),
    "core": (235, 235, 235),
    "macro": (150, 150, 160),
    "near": (170, 220, 170),
    "far": (230, 70, 60),
    "group": (20, 40, 160),
    "edge": (0, 0, 0),
}


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("map", help="spare_map.csv")
    parser.add_argument("outline", help="spare_outline.csv")
    parser.add_argument("png")
    parser.add_argument("--reach", type=float, default=150.0, help="reach of a group in um")
    parser.add_argument("--scale", type=float, default=4.0, help="um a pixel")
    args = parser.parse_args()

    with open(args.outline) as handle:
        shapes = [(row["kind"], *(float(row[key]) for key in ("x1_um", "y1_um", "x2_um", "y2_um")))
                  for row in csv.DictReader(handle)]
    with open(args.map) as handle:
        groups = [(float(row["x_um"]), float(row["y_um"])) for row in csv.DictReader(handle)]
    cores = [shape[1:] for shape in shapes if shape[0] == "core"]
    if not cores:
        print(f"no core in {args.outline}")
        return 1
    x1, y1, x2, y2 = cores[0]

    margin = 10
    width = int(math.ceil((x2 - x1) / args.scale)) + 2 * margin
    height = int(math.ceil((y2 - y1) / args.scale)) + 2 * margin

    def box_pixels(bx1, by1, bx2, by2):
        left = max(0, int((bx1 - x1) / args.scale) + margin)
        right = min(width, int(math.ceil((bx2 - x1) / args.scale)) + margin)
        top = max(0, height - margin - int(math.ceil((by2 - y1) / args.scale)))
        bottom = min(height, height - margin - int((by1 - y1) / args.scale))
        return left, right, top, bottom

    # Placeable pixels are those of the rows; each gets the kind of its centre
    kind = bytearray(width * height)
    left, right, top, bottom = box_pixels(x1, y1, x2, y2)
    for y in range(top, bottom):
        kind[y * width + left:y * width + right] = b"\x01" * (right - left)
    for shape, bx1, by1, bx2, by2 in shapes:
        if shape in ("macro", "row"):
            left, right, top, bottom = box_pixels(bx1, by1, bx2, by2)
            value = b"\x02" if shape == "macro" else b"\x03"
            for y in range(top, bottom):
                kind[y * width + left:y * width + right] = value * (right - left)

    # Rows within reach of a group
    radius = args.reach / args.scale
    for gx, gy in groups:
        cx = (gx - x1) / args.scale + margin
        cy = height - margin - (gy - y1) / args.scale
        for y in range(max(0, int(cy - radius)), min(height, int(cy + radius) + 2)):
            span = radius * radius - (y + 0.5 - cy) ** 2
            if span < 0:
                continue
            half = math.sqrt(span)
            for x in range(max(0, int(cx - half)), min(width, int(cx + half) + 2)):
                if (x + 0.5 - cx) ** 2 + (y + 0.5 - cy) ** 2 <= radius * radius and kind[y * width + x] == 3:
                    kind[y * width + x] = 4

    palette = [COLOURS["outside"], COLOURS["core"], COLOURS["macro"], COLOURS["far"], COLOURS["near"]]
    pixels = bytearray(width * height * 3)
    for index, value in enumerate(kind):
        pixels[3 * index:3 * index + 3] = bytes(palette[value])

    # Core edge and the groups
    left, right, top, bottom = box_pixels(x1, y1, x2, y2)
    for x in range(left, right):
        for y in (top, bottom - 1):
            pixels[3 * (y * width + x):3 * (y * width + x) + 3] = bytes(COLOURS["edge"])
    for y in range(top, bottom):
        for x in (left, right - 1):
            pixels[3 * (y * width + x):3 * (y * width + x) + 3] = bytes(COLOURS["edge"])
    for gx, gy in groups:
        cx = int((gx - x1) / args.scale) + margin
        cy = height - margin - int((gy - y1) / args.scale)
        for y in range(cy - 2, cy + 3):
            for x in range(cx - 2, cx + 3):
                if 0 <= x < width and 0 <= y < height:
                    pixels[3 * (y * width + x):3 * (y * width + x) + 3] = bytes(COLOURS["group"])

    write_png(args.png, width, height, pixels)
    far = sum(1 for value in kind if value == 3)
    rows = far + sum(1 for value in kind if value == 4)
    print(f"INFO spare_picture: {len(groups)} groups, {far} of {rows} row pixels beyond {args.reach:g} um, "
          f"{args.scale:g} um a pixel, written to {args.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
