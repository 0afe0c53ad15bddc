#!/usr/bin/env python3
"""Map of a placed design: other cells grey, ingress counters red, egress counters blue, overflow black."""
import argparse
import re
import struct
import sys
import zlib

import numpy


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cells", help="CSV written by scripts/counter_map.tcl")
    parser.add_argument("--congestion", help="global route congestion report, whose markers are drawn in black")
    parser.add_argument("--scale", type=float, default=5.0, help="pixels per um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the cells
    with open(args.cells) as handle:
        lines = handle.read().split("\n")
    if not lines[0].startswith("die,"):
        sys.exit("counter_map: no die line in " + args.cells)
    _, die_x, die_y = lines[0].split(",")
    width = int(float(die_x) * args.scale) + 1
    height = int(float(die_y) * args.scale) + 1
    image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)
    colours = {0: (200, 200, 200), 1: (220, 30, 30), 2: (30, 60, 220)}
    counts = {0: 0, 1: 0, 2: 0}
    for line in lines[1:]:
        if not line:
            continue
        kind, x, y = line.split(",")
        kind = int(kind)
        column = int(float(x) * args.scale)
        row = height - 1 - int(float(y) * args.scale)
        image[max(row - 1, 0):row + 1, max(column - 1, 0):column + 1] = colours[kind]
        counts[kind] += 1
    print(f"counter_map: {counts[0]} other cells, {counts[1]} ingress and {counts[2]} egress counter cells")
    if counts[1] == 0 or counts[2] == 0:
        sys.exit("counter_map: no counter cells in " + args.cells)

    # Draw the overflow markers
    if args.congestion:
        with open(args.congestion) as handle:
            report = handle.read()
        boxes = re.findall(r"bbox = \(\s*([\d.]+),\s*([\d.]+)\)\s*-\s*\(\s*([\d.]+),\s*([\d.]+)\)", report)
        if not boxes and "violation type" in report:
            sys.exit("counter_map: markers without a box in " + args.congestion)
        for x0, y0, x1, y1 in boxes:
            columns = slice(int(float(x0) * args.scale), int(float(x1) * args.scale) + 1)
            rows = slice(height - 1 - int(float(y1) * args.scale), height - int(float(y0) * args.scale))
            image[rows, columns] = (0, 0, 0)
        print(f"counter_map: {len(boxes)} overflow markers")
    write_png(args.out, image)


if __name__ == "__main__":
    main()
