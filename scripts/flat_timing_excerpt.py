#!/usr/bin/env python3
import hashlib
import os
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
OWNERS = ["exu_top", "u_exec", "u_thread0", "u_thread1", "u_thread2", "u_thread3"]
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
GRADES = ["900", "800"]
RUNS = [("900", "func", "slow"), ("900", "func", "typical"), ("900", "func", "fast"), ("900", "shift", "slow"),
        ("900", "shift", "typical"), ("900", "shift", "fast"), ("800", "func", "slow"), ("800", "func", "fast")]


def fail(message):
    raise SystemExit(f"flat_timing_excerpt: {message}")


def title(run):
    return f"{run[0]} MHz, {run[1]}, {CORNERS[run[2]]}"


def read(path):
    log = {"path": path, "inputs": [], "derates": [], "boundary": {}, "sram": {}, "owners": {}, "paths": []}
    current = None
    lines = open(path).read().splitlines()
    for line in lines:
        match = re.match(r"run: exu_top, (\d+) MHz, (\w+) mode, (\w+) corner, (.+)$", line)
        if match:
            log["run"] = (match[1], match[2], match[3])
            log["started"] = match[4]
            continue
        match = re.match(r"input: (\S+)$", line)
        if match:
            log["inputs"].append(match[1])
            continue
        match = re.match(r"sram derate: (.+)$", line)
        if match:
            log["derates"].append(match[1])
            continue
        match = re.match(r"boundary (\S+)\s+(\S+)\s+\d+ pins\s+setup\s+(\S+)\s+hold\s+(\S+)$", line)
        if match:
            log["boundary"][(match[1], match[2])] = (float(match[3]), float(match[4]))
            continue
        match = re.match(r"sram (read|write)\s+setup\s+(\S+)\s+hold\s+(\S+)", line)
        if match:
            log["sram"][match[1]] = (float(match[2]), float(match[3]))
            continue
        match = re.match(r"(exu_top|u_thread[0-3]|u_exec)\s+(exu_\w+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$", line)
        if match:
            log["owners"][match[1]] = match.groups()[1:]
            continue
        match = re.match(r"boundary path: (\S+) (\S+) (setup|hold), worst at (\S+)", line)
        if match:
            current = [match.groups(), []]
            log["paths"].append(current)
        elif current is not None:
            current[1].append(line)

    if "run" not in log:
        fail(f"{path} has no run line")
    if not lines or lines[-1] != "flat timing: PASS":
        fail(f"{path} is not a passing run of flat timing")
    if not log["derates"]:
        fail(f"{path} applied no sram derate")
    missing = [f"{instance} {group}" for (master, group) in CLASSES for instance in INSTANCES[master]
               if (instance, group) not in log["boundary"]]
    missing += [owner for owner in OWNERS if owner not in log["owners"]]
    missing += [direction for direction in ("read", "write") if direction not in log["sram"]]
    if missing:
        fail(f"{path} lacks {', '.join(missing)}")

    # the layouts must be those that the run read
    finished = os.path.getmtime(path)
    for name in log["inputs"]:
        if os.path.getmtime(name) > finished:
            fail(f"{name} changed after the run of {path}")

    paths = []
    for head, body in log["paths"]:
        ends = [index for index, line in enumerate(body) if "slack (" in line]
        if not ends:
            fail(f"the path {' '.join(head)} in {path} has no slack line")
        body = body[:ends[0] + 1]
        while body and not body[0].strip():
            body.pop(0)
        paths.append((head, body))
    log["paths"] = paths
    return log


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
        fail("a path report has no data section")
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


def checksum(path):
    digest = hashlib.md5()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    if len(sys.argv) != len(RUNS) + 1:
        fail(f"usage: flat_timing_excerpt.py followed by the top's logs of the {len(RUNS)} runs")
    logs = {}
    for path in sys.argv[1:]:
        log = read(path)
        if log["run"] not in RUNS or log["run"] in logs:
            fail(f"{path} is a run of {title(log['run'])}, which is unexpected or given twice")
        logs[log["run"]] = log
    inputs = sorted({name for log in logs.values() for name in log["inputs"]
                     if re.search(r"/final/exu_\w+\.(v|spef)$", name)})
    derates = sorted({line for log in logs.values() for line in log["derates"]})

    print("Flat timing across the partition boundaries")
    print("===========================================")
    print()
    print("Written by ``scripts/flat_timing_excerpt.py`` from the logs of ``make flat-timing``, which times the top")
    print("with each partition's netlist and parasitics under its instances, against the top's constraints of the")
    print("grade and mode. The 900 MHz grade is timed in both modes at SS, TT and FF, and the 800 MHz grade in func")
    print("mode at SS and FF. Scan shift runs at 100 MHz in both grades, so its runs are listed under 900 MHz")
    print("alone. The register-file SRAMs keep the derate that exu_thread's constraints of the same grade and mode")
    print("give them. Each partition is also timed alone with its own constraints of the grade, mode and corner")
    print("for the comparison.")
    print()
    started = sorted(log["started"] for log in logs.values())
    print(f"The runs started between {started[0]} and {started[-1]}, on these final layouts:")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - file")
    print("     - MD5")
    for name in inputs:
        print(f"   * - ``{os.path.relpath(name)}``")
        print(f"     - ``{checksum(name)}``")
    print()
    print("The derate lines taken from the thread's constraints were these::")
    print()
    for line in derates:
        print(f"    {line}")
    print()
    print("The first two tables give the worst slack over the instances of each boundary class of the partitions'")
    print("port budgets, one table for each grade, with the instance where it occurs. The reports at the end give")
    print("the worst setup and hold path of each class in the run where its margin is least, cut to the launch,")
    print("every crossing of a partition boundary, the capture and the slack. Lines left out are marked with an")
    print("ellipsis. The other runs' paths are in their logs and are not copied here.")
    print()
    for grade in GRADES:
        runs = [run for run in RUNS if run[0] == grade]
        print(f".. list-table:: Worst slack over the instances of each class at {grade} MHz, in ps")
        print("   :header-rows: 1")
        print()
        print("   * - class")
        for run in runs:
            print(f"     - setup, {run[1]}, {CORNERS[run[2]]}")
            print(f"     - hold, {run[1]}, {CORNERS[run[2]]}")
        for (master, group), name in CLASSES.items():
            print(f"   * - {name}")
            for run in runs:
                for side in (0, 1):
                    values = [(logs[run]["boundary"][(instance, group)][side], instance)
                              for instance in INSTANCES[master]]
                    slack, instance = min(values)
                    print(f"     - {slack:.1f} ({instance})")
        print()
    print(".. list-table:: Worst slack at the registers of each instance, timed alone and flat, in ps")
    print("   :header-rows: 1")
    print()
    for heading in ("run", "instance", "level", "setup alone", "hold alone", "setup flat", "hold flat"):
        print(f"   {'*' if heading == 'run' else ' '} - {heading}")
    for run in RUNS:
        for name in OWNERS:
            level, own_setup, own_hold, flat_setup, flat_hold = logs[run]["owners"][name]
            print(f"   * - {title(run)}")
            for value in (name, level, own_setup, own_hold, flat_setup, flat_hold):
                print(f"     - {value}")
    print()
    print("exu_top is not timed alone here, so its columns of slack alone show a dash.")
    print()
    print(".. list-table:: Worst slack of the paths from and into the register-file SRAMs, flat, in ps")
    print("   :header-rows: 1")
    print()
    for heading in ("run", "read setup", "read hold", "write setup", "write hold"):
        print(f"   {'*' if heading == 'run' else ' '} - {heading}")
    for run in RUNS:
        print(f"   * - {title(run)}")
        for direction in ("read", "write"):
            for side in (0, 1):
                print(f"     - {logs[run]['sram'][direction][side]:.1f}")
    print()
    print("The SRAM has a typical view only, which every corner reads, so these figures are estimates.")
    # each class's worst path in the run where its margin is least; the other runs' paths stay in their logs
    print()
    print("Paths")
    print("-----")
    for (master, group), name in CLASSES.items():
        for side, side_name in enumerate(("setup", "hold")):
            run = min(RUNS, key=lambda run: min(logs[run]["boundary"][(instance, group)][side]
                                                for instance in INSTANCES[master]))
            found = [body for (path_master, path_group, path_side, worst), body in logs[run]["paths"]
                     if (path_master, path_group, path_side) == (master, group, side_name)]
            if len(found) != 1:
                fail(f"{len(found)} {side_name} paths of {name} in the {title(run)} log")
            worst = [worst for (path_master, path_group, path_side, worst), body in logs[run]["paths"]
                     if (path_master, path_group, path_side) == (master, group, side_name)][0]
            print()
            print(f"{name}, {side_name}, {title(run)}, worst at ``{worst}``::")
            print()
            for line in trim(found[0]):
                print(("    " + line).rstrip())

if __name__ == "__main__":
    main()
