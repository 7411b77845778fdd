#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

LEVEL_SCOPES = {
    "exu_thread": [f"dut.u_thread{copy}" for copy in range(4)],
    "exu_exec": ["dut.u_exec"],
    "exu_top": ["dut"],
}
ELEMENT = re.compile(r"(\[\d+\])+$")


def read_banks(path):
    with path.open() as file:
        rows = list(csv.DictReader((line for line in file if not line.startswith("#")), delimiter="\t"))
    if not rows:
        sys.exit(f"{path}: no banks")
    for row in rows:
        if row.get("level") not in LEVEL_SCOPES:
            sys.exit(f"{path}: unknown level {row.get('level')!r}")
    return rows


def read_header(file, vcd):
    scopes = []
    variables = defaultdict(list)
    version = ""
    for line in file:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scopes.append(words[2])
        elif words[0] == "$upscope":
            scopes.pop()
        elif words[0] == "$var":
            width, code, name = int(words[2]), words[3], words[4]
            variables[(".".join(scopes), ELEMENT.sub("", name))].append((code, width, name))
        elif words[0] == "$version":
            version = " ".join(word for word in words[1:] if word != "$end")
        elif words[0] == "$enddefinitions":
            return variables, version
    sys.exit(f"{vcd}: no end of definitions")


def normal(value):
    if value[0] in "01":
        value = value.lstrip("0") or "0"
    return value


def main():
    parser = argparse.ArgumentParser(description="share of clock edges at which each register bank loads")
    parser.add_argument("banks", type=Path, help="bank table written by power_table.py")
    parser.add_argument("vcd", type=Path, help="waveform of the bench, rooted at the bench")
    parser.add_argument("--bench", default="exu_tb")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--reset", default="rst_n")
    parser.add_argument("--label", default="", help="how the waveform was made")
    parser.add_argument("--idle", type=float, default=30.0, help="load share in percent below which a bank counts as idle")
    args = parser.parse_args()

    banks = read_banks(args.banks)
    with args.vcd.open() as file:
        variables, version = read_header(file, args.vcd)

        def single(name):
            found = variables.get((args.bench, name))
            if not found:
                sys.exit(f"{args.vcd}: no {args.bench}.{name}")
            return found[0][0]

        clock = single(args.clock)
        reset = single(args.reset)

        # each copy of a bank is watched on its own
        copies = []
        unmatched = []
        for index, row in enumerate(banks):
            scope, _, base = row["bank"].rpartition(".")
            for root in LEVEL_SCOPES[row["level"]]:
                path = ".".join(part for part in (args.bench, root, scope) if part)
                found = variables.get((path, base))
                if not found:
                    unmatched.append(f"{row['level']} {row['bank']} ({path}.{base})")
                    continue
                codes = {code: width for code, width, _ in found}
                copies.append((index, root, codes))
        if unmatched:
            sys.exit(f"{args.vcd}: {len(unmatched)} banks of {args.banks} have no match in the waveform:\n  "
                     + "\n  ".join(unmatched))

        # clock gates: each scope with an enable and a gated clock, sampled as it stands before each edge
        gates = sorted(scope for (scope, name) in variables if name == "gclk" and (scope, "enable") in variables
                       and scope.startswith(args.bench + ".dut"))
        gate_code = {scope: variables[(scope, "enable")][0][0] for scope in gates}
        gate_open = defaultdict(int)
        enable_before = {}

        watched = defaultdict(list)
        for number, (_, _, codes) in enumerate(copies):
            for code in codes:
                watched[code].append(number)

        gate_enables = set(gate_code.values())
        value = {}
        settled = {}
        touched = set()
        loads = [0] * len(copies)
        edges = 0
        clock_value = "x"
        reset_before = "x"
        rising = False

        def close_step():
            nonlocal edges
            changed = set()
            for code in touched:
                if value[code] != settled.get(code):
                    settled[code] = value[code]
                    changed.update(watched[code])
            touched.clear()
            if reset_before == "1":
                edges += 1
                for number in changed:
                    loads[number] += 1
                for scope, code in gate_code.items():
                    if enable_before.get(code) == "1":
                        gate_open[scope] += 1

        for line in file:
            head = line[0] if line else ""
            if head == "#":
                if rising:
                    close_step()
                rising = False
                reset_before = value.get(reset, "x")
                for code in gate_code.values():
                    enable_before[code] = value.get(code, "x")
                continue
            if head in "01xzXZ":
                level, code = head, line[1:].strip()
            elif head in "bBrR":
                text, _, code = line[1:].partition(" ")
                level, code = normal(text), code.strip()
            else:
                continue
            if code == clock:
                if clock_value == "0" and level == "1":
                    rising = True
                clock_value = level
            if code in watched or code == reset or code in gate_enables:
                value[code] = level
                if code in watched:
                    touched.add(code)
        if rising:
            close_step()

    if edges == 0:
        sys.exit(f"{args.vcd}: no rising edge of {args.bench}.{args.clock} with {args.reset} high")

    share = defaultdict(list)
    bits = defaultdict(int)
    for number, (index, root, codes) in enumerate(copies):
        share[index].append(100.0 * loads[number] / edges)
        bits[index] = sum(codes.values())

    print("Register activity\n=================\n")
    print(f"Waveform {args.vcd.name} from {version or 'an unnamed simulator'}"
          f"{', ' + args.label if args.label else ''}. {edges} rising edges of {args.clock} with {args.reset} high. "
          f"The load share is the share of these edges at which any bit of the bank changes value, the least "
          f"share for which a clock gate must be open. A thread bank gives the mean of u_thread0 to u_thread3 "
          f"and the range of the four copies. Bits count the whole RTL variable, registers only the bits "
          f"that synthesis kept.\n")
    header = ["level", "unit", "bank", "registers", "bits", "power mW", "clock", "load share %", "range %"]
    rows = []
    for index, row in enumerate(banks):
        values = share[index]
        spread = f"{min(values):.1f} to {max(values):.1f}" if len(values) > 1 else ""
        rows.append([row["level"], row["unit"], f"``{row['bank']}``", row["registers"], str(bits[index]),
                     f"{float(row['power_mw']):.3f}", row["clock"], f"{sum(values) / len(values):.1f}", spread])
    print(table("register banks, load share on the workload run", header, rows))

    idle = [(row, sum(share[index]) / len(share[index])) for index, row in enumerate(banks)
            if sum(share[index]) / len(share[index]) < args.idle]
    idle.sort(key=lambda item: -float(item[0]["power_mw"]))
    copies_of = {level: len(roots) for level, roots in LEVEL_SCOPES.items()}
    cluster = sum(float(row["power_mw"]) * copies_of[row["level"]] for row, _ in idle)
    ungated = sum(float(row["power_mw"]) * copies_of[row["level"]] for row, _ in idle if row["clock"] == "no")
    print(f"Banks that load at fewer than {args.idle:.0f}% of the edges hold "
          f"{sum(float(row['power_mw']) for row, _ in idle):.3f} mW of register power in one copy of each level, "
          f"and {cluster:.3f} mW in the cluster with its four thread partitions. Of this, {ungated:.3f} mW is in "
          f"banks without a clock gate.\n")
    rows = [[row["level"], f"``{row['bank']}``", row["registers"], f"{float(row['power_mw']):.3f}", row["clock"],
             f"{mean:.1f}"] for row, mean in idle]
    print(table(f"banks loading at fewer than {args.idle:.0f}% of the edges",
                ["level", "bank", "registers", "power mW", "clock", "load share %"], rows))
    if gates:
        print(f"A gate is open at an edge when its enable, as it stood before the edge, is high. Every gate of the "
              f"design is listed, each copy of a thread's on its own.\n")
        print(gate_table(args.bench, gates, gate_open, edges))


def gate_table(bench, gates, gate_open, edges):
    rows = []
    for scope in gates:
        path = scope[len(bench) + 5:] if scope.startswith(bench + ".dut.") else scope
        rows.append([f"``{path}``", f"{100.0 * gate_open[scope] / edges:.1f}"])
    return table("clock gates, share of edges with the enable high", ["gate", "open %"], rows)


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" if cell else "     -" for cell in row[1:])
    return "\n".join(lines) + "\n"


if __name__ == "__main__":
    main()
