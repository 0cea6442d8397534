#!/usr/bin/env python3
"""Cut the supply pin strips of a block's abstract into pieces.

The abstract writes each supply strap as one pin shape across the block.
The sign-off grid analysis feeds a block at the centre of each pin shape,
so one shape a strap puts the whole strap's current into one point. The
pieces abut, so the metal is the same; only the feed points multiply.
"""

import argparse
import math
import re
import sys

RECT = re.compile(r"^(\s*)RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;\s*$")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;")


def cut(low, high, first, pitch):
    """Cut points strictly inside (low, high) at first + k * pitch."""
    start = math.ceil((low - first) / pitch + 1e-9)
    points = []
    k = start
    while True:
        point = round(first + k * pitch, 4)
        if point >= high - 1e-6:
            break
        if point > low + 1e-6:
            points.append(point)
        k += 1
    return points


def pieces(x1, y1, x2, y2, first, pitch):
    """Abutting pieces of a rectangle, cut across its long side."""
    if x2 - x1 >= y2 - y1:
        edges = [x1] + cut(x1, x2, first, pitch) + [x2]
        return [(a, y1, b, y2) for a, b in zip(edges, edges[1:])]
    edges = [y1] + cut(y1, y2, first, pitch) + [y2]
    return [(x1, a, x2, b) for a, b in zip(edges, edges[1:])]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--layer", default="M6")
    parser.add_argument("--first", type=float, default=2.7)
    parser.add_argument("--pitch", type=float, default=5.4)
    args = parser.parse_args()

    lines = open(args.source).read().splitlines()
    output = []
    pin = None
    layer = None
    shapes = {net: [0, 0] for net in args.nets}
    for line in lines:
        words = line.split()
        if len(words) >= 2 and words[0] == "PIN":
            pin = words[1] if words[1] in args.nets else None
            layer = None
        elif pin and len(words) >= 2 and words[0] == "END" and words[1] == pin:
            pin = None
        match = LAYER.match(line)
        if pin and match:
            layer = match.group(1)
        match = RECT.match(line)
        if pin and layer == args.layer and match:
            indent = match.group(1)
            x1, y1, x2, y2 = (float(value) for value in match.groups()[1:])
            parts = pieces(x1, y1, x2, y2, args.first, args.pitch)
            shapes[pin][0] += 1
            shapes[pin][1] += len(parts)
            for part in parts:
                output.append(indent + "RECT %.4f %.4f %.4f %.4f ;" % part)
            continue
        output.append(line)

    for net in args.nets:
        if shapes[net][0] == 0:
            print("segment_supply_pins: no %s shape on %s in %s" % (net, args.layer, args.source), file=sys.stderr)
            return 1
    with open(args.target, "w") as handle:
        handle.write("\n".join(output) + "\n")
    for net in args.nets:
        print("%s: %d shapes on %s cut into %d" % (net, shapes[net][0], args.layer, shapes[net][1]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
