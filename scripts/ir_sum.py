#!/usr/bin/env python3
import json
import sys

LIMIT_PCT = 2.5


def drop(report_path):
    with open(report_path) as report_file:
        report = json.load(report_file)
    figures = report.get("figures", {})
    if "ir_drop_pct" not in figures:
        raise SystemExit(f"FAIL: {report_path} has no ir_drop_pct (verdict {report.get('verdict')})")
    return float(figures["ir_drop_pct"])


def main():
    if len(sys.argv) != 5:
        raise SystemExit("usage: ir_sum.py GRADE TOP_REPORT THREAD_REPORT EXEC_REPORT")
    grade = sys.argv[1]
    top, thread, execution = (drop(path) for path in sys.argv[2:])

    # a cell inside a partition sees the top's drop and its own partition's
    worst_partition = max(thread, execution)
    total = top + worst_partition
    print(f"ir drop at {grade} MHz: top {top:.3f}%, exu_thread {thread:.3f}%, exu_exec {execution:.3f}%")
    print(f"ir drop sum at {grade} MHz: {total:.3f}% (top and worst partition), at most {LIMIT_PCT}%")
    if total > LIMIT_PCT:
        print(f"FAIL: ir drop sum at {grade} MHz")
        sys.exit(1)
    print(f"pass: ir drop sum at {grade} MHz")


if __name__ == "__main__":
    main()
