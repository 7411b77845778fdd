#!/usr/bin/env python3
"""Table of the nets of the eco stage's slew round: driver, fanout, routed length by layer, and the
slew that the route stage's global-route estimate and the extraction give them.

Arguments: the extraction's list and the global route's list that scripts/slew_nets.tcl writes (the
same nets), and the routed DEF whose wires give each net's length by layer. Fails on a net that is
missing from either list or has no wire in the DEF.
"""

import collections
import csv
import re
import sys


def fail(message):
    print(f"slew_table: {message}", file=sys.stderr)
    sys.exit(1)


def read(path):
    with open(path) as file:
        return {row["net"]: row for row in csv.DictReader(file, delimiter="\t")}


def lengths(def_path, names):
    found = {name: collections.Counter() for name in names}
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    with open(def_path) as file:
        text = file.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    if not section:
        fail(f"{def_path} has no NETS section")
    for statement in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)", statement)
        if not match or match.group(1) not in found:
            continue
        name = match.group(1)
        for piece in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
            words = piece.split()
            if not words or not re.fullmatch(r"M\d", words[0]):
                continue
            previous = None
            for x, y in point.findall(piece):
                if previous is None:
                    previous = (int(x), int(y))
                    continue
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                found[name][words[0]] += (abs(x - previous[0]) + abs(y - previous[1])) / units
                previous = (x, y)
    for name, counter in found.items():
        if not counter:
            fail(f"net {name} has no wire in {def_path}")
    return found


def main():
    if len(sys.argv) != 4:
        fail("usage: slew_table.py EXTRACTED.tsv GLOBAL_ROUTE.tsv ROUTED.def")
    extracted, routed = read(sys.argv[1]), read(sys.argv[2])
    for name in extracted:
        if name not in routed:
            fail(f"net {name} is missing from {sys.argv[2]}")
    wires = lengths(sys.argv[3], list(extracted))
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    header = ["net", "driver", "fanout", "length, um", "by layer, um", "slew on global route, ps",
              "slew extracted, ps"]
    for index, cell in enumerate(header):
        print(f"   {'* -' if index == 0 else '  -'} {cell}")
    for name, row in extracted.items():
        layers = wires[name]
        cells = [name.replace("_", r"\_"), row["driver"], row["fanout"], f"{sum(layers.values()):.0f}",
                 " ".join(f"{layer} {value:.0f}" for layer, value in sorted(layers.items()) if value >= 0.5),
                 routed[name]["slew_ps"], row["slew_ps"]]
        for index, cell in enumerate(cells):
            print(f"   {'* -' if index == 0 else '  -'} {cell}")
    print()
    over = sum(1 for row in routed.values() if float(row["slew_ps"]) > 290)
    print(f"{len(extracted)} nets over 290 ps on the extraction; {over} of them over 290 ps on the global route.")


if __name__ == "__main__":
    main()
