#!/usr/bin/env python3
"""Minimum input delays that the top gives the partitions' inputs, by partition and port."""

import collections
import csv
import re
import sys


def fail(message):
    print(f"port_table: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    if len(sys.argv) < 2:
        fail("usage: port_table.py MODE=FILE ...")
    modes = []
    for argument in sys.argv[1:]:
        if "=" not in argument:
            fail(f"{argument} is not MODE=FILE")
        modes.append(tuple(argument.split("=", 1)))
    groups = collections.defaultdict(dict)
    untimed = collections.Counter()
    for mode, path in modes:
        with open(path) as file:
            rows = list(csv.DictReader(file, delimiter="\t"))
        if not rows:
            fail(f"{path} has no pins")
        for row in rows:
            key = (row["master"], re.sub(r"\[\d+\]$", "", row["pin"]))
            groups[key].setdefault(mode, [])
            if row["input_delay_ps"] == "NA":
                untimed[(key, mode)] += 1
                continue
            groups[key][mode].append((float(row["input_delay_ps"]), f"{row['instance']}/{row['pin']}"))
    print("Minimum input delay that the top gives the partitions' inputs at FF, flat, in ps against the "
          "reference register of the partition's own port delays (their constraints assume 0)")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    header = ["partition", "port", "pins"]
    for mode, _ in modes:
        header += [f"{mode}: least", f"{mode}: 1st percentile", f"{mode}: pin of the least"]
    rows = []
    for (master, port), by_mode in sorted(groups.items()):
        cells = [master, port, str(max(len(v) + untimed[((master, port), m)] for m, v in by_mode.items()))]
        for mode, _ in modes:
            if mode not in by_mode:
                fail(f"{master} {port} is missing from mode {mode}")
            values = sorted(by_mode[mode])
            if not values:
                cells += ["constant", "-", "-"]
                continue
            p01 = values[max(0, int(0.01 * len(values)) - 1)][0]
            cells += [f"{values[0][0]:+.1f}", f"{p01:+.1f}", values[0][1]]
        rows.append(cells)
    for row in [header] + rows:
        for index, cell in enumerate(row):
            print(f"   {'* -' if index == 0 else '  -'} {cell}")
    print()


if __name__ == "__main__":
    main()
