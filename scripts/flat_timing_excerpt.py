#!/usr/bin/env python3
import re
import sys

CLASSES = {
    ("exu_thread", "issue_out"): "Issue loop out",
    ("exu_thread", "issue_in"): "Issue loop in",
    ("exu_thread", "writeback"): "Writeback in",
    ("exu_thread", "registered_in"): "Registered inputs of the thread",
    ("exu_thread", "registered_out"): "Registered outputs of the thread",
    ("exu_exec", "registered_in"): "Registered inputs of exu_exec",
    ("exu_exec", "registered_out"): "Registered outputs of exu_exec",
    ("exu_exec", "east_in"): "East inputs of exu_exec",
    ("exu_exec", "east_out"): "East outputs of exu_exec",
}
INSTANCES = {"exu_thread": ["u_thread0", "u_thread1", "u_thread2", "u_thread3"], "exu_exec": ["u_exec"]}
CORNERS = (("slow", "SS"), ("fast", "FF"))


def read(path):
    table = {}
    paths = []
    current = None
    for line in open(path).read().splitlines():
        match = re.match(r"boundary (\S+)\s+(\S+)\s+\d+ pins\s+setup\s+(\S+)\s+hold\s+(\S+)", line)
        if match:
            table[(match[1], match[2])] = (float(match[3]), float(match[4]))
            continue
        match = re.match(r"boundary path: (\S+) (\S+) (setup|hold), worst at (\S+)", line)
        if match:
            current = [match.groups(), []]
            paths.append(current)
        elif current is not None:
            current[1].append(line)
    if not table or not paths:
        raise SystemExit(f"flat_timing_excerpt: {path} has no boundary report")
    result = []
    for head, body in paths:
        ends = [index for index, line in enumerate(body) if "slack (" in line]
        if not ends:
            raise SystemExit(f"flat_timing_excerpt: the path {' '.join(head)} in {path} has no slack line")
        body = body[:ends[0] + 1]
        while body and not body[0].strip():
            body.pop(0)
        result.append((head, body))
    return table, result


# the level that a pin of a path belongs to, or none for lines that are not pins
def owner(line):
    if "external delay" in line:
        return None
    match = re.search(r"[\^v] (\S+)", line)
    if not match:
        return None
    match_instance = re.match(r"(u_thread[0-3]|u_exec)/", match.group(1))
    return match_instance.group(1) if match_instance else "top"


# keep the launch, each crossing of a partition boundary, the capture and the slack
def trim(lines):
    starts = [index for index, line in enumerate(lines) if line.startswith("-----")]
    arrivals = [index for index, line in enumerate(lines) if line.strip().endswith("data arrival time")]
    if not starts or not arrivals:
        raise SystemExit("flat_timing_excerpt: a path report has no data section")
    start = starts[0] + 1
    arrival = arrivals[0]
    data = lines[start:arrival]
    owners = [owner(line) for line in data]
    pins = [index for index, name in enumerate(owners) if name]
    keep = {index for index, name in enumerate(owners) if name is None}
    if pins:
        keep.update([pins[0], pins[-1]])
        for first, second in zip(pins, pins[1:]):
            if owners[first] != owners[second]:
                keep.update([first, second])
    out = lines[:start]
    skipped = False
    for index, line in enumerate(data):
        if index in keep:
            out.append(line)
            skipped = False
        elif not skipped:
            out.append("   ...")
            skipped = True
    out += lines[arrival:]
    while out and not out[-1].strip():
        out.pop()
    return out


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: flat_timing_excerpt.py SLOW_LOG FAST_LOG")
    logs = dict(zip(("slow", "fast"), sys.argv[1:]))
    tables = {}
    paths = {}
    for corner, _ in CORNERS:
        tables[corner], paths[corner] = read(logs[corner])

    print("Flat timing across the partition boundaries")
    print("===========================================")
    print()
    print("Written by ``scripts/flat_timing_excerpt.py`` from the logs of ``make flat-timing``, which times the top")
    print("with each partition's netlist and parasitics under its instances, in func mode. The table gives the")
    print("worst slack over the instances of each boundary class of the partitions' port budgets, and the")
    print("reports below the worst path of each class, cut to the launch, every crossing of a partition")
    print("boundary, the capture and the slack. Lines left out are marked with an ellipsis.")
    print()
    print(".. list-table:: Worst slack over the instances of each class, in ps")
    print("   :header-rows: 1")
    print()
    print("   * - class")
    for _, title in CORNERS:
        print(f"     - setup, {title}")
        print(f"     - hold, {title}")
    for (master, group), name in CLASSES.items():
        print(f"   * - {name}")
        for corner, _ in CORNERS:
            for side, side_name in ((0, "setup"), (1, "hold")):
                values = [(tables[corner][(instance, group)][side], instance) for instance in INSTANCES[master]]
                slack, instance = min(values)
                print(f"     - {slack:.1f} ({instance})")
    for corner, title in CORNERS:
        print()
        print(title)
        print("-" * len(title))
        for (master, group, side, worst), body in paths[corner]:
            print()
            print(f"{CLASSES[(master, group)]}, {side}, worst at ``{worst}``::")
            print()
            for line in trim(body):
                print(("    " + line).rstrip())


if __name__ == "__main__":
    main()
