#!/usr/bin/env python3
"""Count the routed horizontal wire segments that cross a vertical line within a band, by layer.

Reads a routed DEF and, for each x given, counts the horizontal segments of signal and clock nets that cross x
between the band's lower and upper y, and the nets that own them, grouped by name pattern. It serves to see which
wires pass over a register file, where only M6 runs east and west. It fails on a DEF without a NETS section or
without routed segments.
"""

import argparse
import collections
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
LAYER = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s")


def pattern(name):
    """Group a net name: numbered nets and indices collapse."""
    name = re.sub(r"\\?\[\d+\\?\]", "[]", name)
    name = re.sub(r"_\d+_", "_N_", name)
    return re.sub(r"\d+", "N", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--x", type=float, nargs="+", required=True, help="vertical lines, um")
    parser.add_argument("--band", type=float, nargs=2, required=True, metavar=("Y0", "Y1"), help="band, um")
    parser.add_argument("--top", type=int, default=8, help="name patterns shown for each line and layer")
    args = parser.parse_args()

    units = None
    in_nets = False
    seen_nets = False
    segments = 0
    counts = {x: collections.Counter() for x in args.x}
    owners = {x: collections.defaultdict(set) for x in args.x}
    net = None
    y0, y1 = args.band
    with open(args.def_file) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if match:
                    units = float(match.group(1))
                continue
            if line.startswith("NETS"):
                in_nets = True
                seen_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                net = text.split()[1]
                continue
            match = LAYER.search(text)
            if not match:
                continue
            layer = match.group(1)
            previous = None
            for x_text, y_text in POINT.findall(text[match.end(1):]):
                if previous is None:
                    previous = (float(x_text) / units, float(y_text) / units)
                    continue
                x = previous[0] if x_text == "*" else float(x_text) / units
                y = previous[1] if y_text == "*" else float(y_text) / units
                segments += 1
                if y == previous[1] and y0 <= y <= y1:
                    low, high = sorted((x, previous[0]))
                    for line_x in args.x:
                        if low < line_x < high:
                            counts[line_x][layer] += 1
                            owners[line_x][layer].add(net)
                previous = (x, y)
    if units is None:
        sys.exit("macro_crossings: FAIL: no UNITS DISTANCE MICRONS in the DEF")
    if not seen_nets:
        sys.exit("macro_crossings: FAIL: the DEF has no NETS section")
    if segments == 0:
        sys.exit("macro_crossings: FAIL: the DEF has no routed segments")

    print(f"horizontal segments crossing each x within y {y0:g} to {y1:g} um")
    for line_x in args.x:
        layers = "  ".join(f"{layer} {count}" for layer, count in sorted(counts[line_x].items()))
        print(f"x {line_x:7.1f}  {layers}")
        for layer in sorted(owners[line_x]):
            groups = collections.Counter(pattern(name) for name in owners[line_x][layer])
            shown = ", ".join(f"{name} {count}" for name, count in groups.most_common(args.top))
            print(f"    {layer}: {shown}")


if __name__ == "__main__":
    main()
