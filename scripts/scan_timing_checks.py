#!/usr/bin/env python3
import collections
import re
import sys

COLUMNS = ("instance", "cell", "check")
LEVELS = (("u_thread", "exu_thread"), ("u_exec", "exu_exec"))


def level_of(instance):
    parts = instance.split(".")
    if "dut" not in parts:
        return None
    inside = parts[parts.index("dut") + 1:]
    for prefix, level in LEVELS:
        if inside and re.fullmatch(re.escape(prefix) + r"\d*", inside[0]):
            return level
    return "exu_top"


def read_report(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"timing checks: FAIL, {error}")
    if not lines:
        sys.exit(f"timing checks: FAIL, {path} has no header")
    header = lines[0].split("\t")
    missing = [column for column in COLUMNS if column not in header]
    if missing:
        sys.exit(f"timing checks: FAIL, {path} has no column {', '.join(missing)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            sys.exit(f"timing checks: FAIL, {path} line {number} has {len(fields)} fields, {len(header)} expected")
        row = dict(zip(header, fields))
        level = level_of(row["instance"])
        if level is None or not row["check"]:
            sys.exit(f"timing checks: FAIL, {path} line {number} names no instance of the design or no check")
        rows.append((row["check"].lstrip("$"), level, row["cell"], row["instance"]))
    return rows


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: scan_timing_checks.py RUN=REPORT ...")
    total = 0
    for argument in sys.argv[1:]:
        run, separator, path = argument.partition("=")
        if not separator:
            sys.exit(f"timing checks: FAIL, {argument} is not RUN=REPORT")
        rows = read_report(path)
        total += len(rows)
        if not rows:
            print(f"timing checks {run}: none")
            continue
        counts = collections.Counter((kind, level) for kind, level, cell, instance in rows)
        for (kind, level), count in sorted(counts.items()):
            cells = sorted({cell for row_kind, row_level, cell, instance in rows if (row_kind, row_level) == (kind, level)})
            print(f"timing checks {run}: {kind} {level} {count} ({', '.join(cells[:4])})")
        first = list(dict.fromkeys((kind, instance, cell) for kind, level, cell, instance in rows))
        for kind, instance, cell in first[:5]:
            print(f"timing checks {run}: {kind} at {instance} ({cell})")
    if total:
        print(f"TIMING CHECKS FAIL: {total} messages")
        sys.exit(1)
    print(f"TIMING CHECKS PASS: no message in {len(sys.argv) - 1} runs")


if __name__ == "__main__":
    main()
