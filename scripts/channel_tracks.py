#!/usr/bin/env python3
"""Track use of a routed DEF inside a box, by layer: the length of the wires that run along each
layer's tracks within the box, over the length that all its tracks there offer. Signal wires and the
supply grid (special nets) are counted apart.

The box is given in um (scripts/channel_cut.tcl prints the box of the channel in front of u_thread1 and
u_thread3). A layer's direction is its preferred one in the technology LEF, and its tracks are the DEF's
TRACKS lines across it (TRACKS Y for a horizontal layer). The script fails on a DEF without TRACKS or
routed NETS, on a layer without a direction, and on a box that holds no track.
"""

import argparse
import re
import sys


def fail(message):
    print(f"channel_tracks: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("def_file")
    parser.add_argument("--box", nargs=4, type=float, required=True, metavar=("LX", "LY", "UX", "UY"))
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--layers", default="M2,M3,M4,M5,M6,M7")
    args = parser.parse_args()
    layers = args.layers.split(",")

    units = None
    tracks = {}
    used = {("signal", layer): 0.0 for layer in layers}
    used.update({("supply", layer): 0.0 for layer in layers})
    section = None
    last = None
    with open(args.def_file) as file:
        text = file.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        fail("no UNITS line")
    units = int(match.group(1))
    lx, ly, ux, uy = (round(v * units) for v in args.box)
    directions = {}
    with open(args.lef) as file:
        for match in re.finditer(r"LAYER (\S+)(.*?)END \1", file.read(), re.S):
            found = re.search(r"DIRECTION (HORIZONTAL|VERTICAL)", match.group(2))
            if found:
                directions[match.group(1)] = found.group(1)
    for layer in layers:
        if layer not in directions:
            fail(f"{layer} has no direction in {args.lef}")
    for match in re.finditer(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text):
        axis, start, count, step, layer = match.groups()
        if layer in layers and (axis == "Y") == (directions[layer] == "HORIZONTAL"):
            # tracks of a Y line are horizontal wires at y = start + k * step; a layer may have several lines
            start, count, step = int(start), int(count), int(step)
            low, high = (ly, uy) if axis == "Y" else (lx, ux)
            inside = sum(1 for k in range(count) if low <= start + k * step <= high)
            direction, before = tracks.get(layer, (None, 0))
            tracks[layer] = ("horizontal" if axis == "Y" else "vertical", before + inside)
    if not tracks:
        fail("no TRACKS for the layers")

    def clip(x1, y1, x2, y2, direction):
        if direction == "horizontal":
            if y1 != y2 or not ly <= y1 <= uy:
                return 0
            a, b = sorted((x1, x2))
            return max(0, min(b, ux) - max(a, lx))
        if x1 != x2 or not lx <= x1 <= ux:
            return 0
        a, b = sorted((y1, y2))
        return max(0, min(b, uy) - max(a, ly))

    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    routed = 0
    for kind, section_name in (("signal", "NETS"), ("supply", "SPECIALNETS")):
        match = re.search(rf"\n{section_name} \d+ ;(.*?)\nEND {section_name}", text, re.S)
        if not match:
            if kind == "signal":
                fail("no NETS section")
            continue
        for statement in match.group(1).split(";"):
            for piece in re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|\bNEW\b", statement)[1:]:
                words = piece.split()
                if not words or words[0] not in tracks:
                    continue
                layer = words[0]
                coords = point.findall(piece)
                previous = None
                for x, y in coords:
                    if previous is None:
                        previous = (int(x), int(y))
                        continue
                    x = previous[0] if x == "*" else int(x)
                    y = previous[1] if y == "*" else int(y)
                    used[(kind, layer)] += clip(previous[0], previous[1], x, y, tracks[layer][0])
                    routed += 1
                    previous = (x, y)
    if not routed:
        fail("no routed segment on the layers")

    print(f"box {args.box[0]:.1f} {args.box[1]:.1f} to {args.box[2]:.1f} {args.box[3]:.1f} um")
    print("layer\tdirection\ttracks\tsignal %\tsupply %")
    for layer in layers:
        direction, count = tracks[layer]
        span = (ux - lx) if direction == "horizontal" else (uy - ly)
        capacity = count * span
        if capacity <= 0:
            fail(f"the box holds no track of {layer}")
        print(f"{layer}\t{direction}\t{count}\t{100 * used[('signal', layer)] / capacity:.1f}\t"
              f"{100 * used[('supply', layer)] / capacity:.1f}")


if __name__ == "__main__":
    main()
