#!/usr/bin/env python3
"""Routed wire length per layer inside windows of a DEF, as a share of the layer's tracks."""

import argparse
import re
import sys

PITCH_NM = {"M2": 36, "M3": 36, "M4": 48, "M5": 48, "M6": 64, "M7": 64}
SEGMENT = re.compile(r"(?:ROUTED|NEW) (M\d)\s+\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)"
                     r"\s*\(\s*(-?\d+|\*)\s+(-?\d+|\*)")


def parse_window(text):
    try:
        name, box = text.split("=")
        x0, y0, x1, y1 = (float(value) for value in box.split(","))
    except ValueError:
        sys.exit(f"layer_usage: FAIL: window '{text}' is not NAME=X0,Y0,X1,Y1 in um")
    if x1 <= x0 or y1 <= y0:
        sys.exit(f"layer_usage: FAIL: window '{text}' is empty")
    return name, (x0, y0, x1, y1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("windows", nargs="+", help="NAME=X0,Y0,X1,Y1 in um")
    args = parser.parse_args()
    windows = dict(parse_window(text) for text in args.windows)

    # Read the units and find the routed nets
    try:
        handle = open(args.def_file)
    except OSError as error:
        sys.exit(f"layer_usage: FAIL: {error}")
    units = None
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        if line.startswith("NETS "):
            break
    else:
        sys.exit("layer_usage: FAIL: no NETS section")
    if units is None:
        sys.exit("layer_usage: FAIL: no UNITS line ahead of NETS")
    print(f"layer_usage: reading routed nets of {args.def_file}")

    # Add up the wire length that falls inside each window
    length = {name: {layer: 0.0 for layer in PITCH_NM} for name in windows}
    segments = 0
    ended = False
    for line in handle:
        if line.startswith("END NETS"):
            ended = True
            break
        match = SEGMENT.search(line)
        if not match:
            continue
        layer, x0, y0, x1, y1 = match.groups()
        if layer not in PITCH_NM:
            continue
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        x0, y0, x1, y1 = (int(value) / units for value in (x0, y0, x1, y1))
        segments += 1
        for name, (wx0, wy0, wx1, wy1) in windows.items():
            low_x, high_x = max(min(x0, x1), wx0), min(max(x0, x1), wx1)
            low_y, high_y = max(min(y0, y1), wy0), min(max(y0, y1), wy1)
            if low_x > high_x or low_y > high_y:
                continue
            length[name][layer] += (high_x - low_x) + (high_y - low_y)
    if not ended:
        sys.exit("layer_usage: FAIL: the NETS section does not end")
    if segments == 0:
        sys.exit("layer_usage: FAIL: no routed segment found")

    # Report each layer's share of its tracks
    print("layer  " + "  ".join(f"{name:>10}" for name in windows))
    for layer, pitch in PITCH_NM.items():
        shares = []
        for name, (wx0, wy0, wx1, wy1) in windows.items():
            tracks = (wx1 - wx0) * 1000 / pitch * (wy1 - wy0)
            shares.append(f"{100 * length[name][layer] / tracks:9.0f}%")
        print(f"{layer:<5}  " + "  ".join(shares))


if __name__ == "__main__":
    main()
