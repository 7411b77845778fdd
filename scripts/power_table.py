#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

# classes of the cells that the layout flow adds, by instance name. every other name that holds no dot is
# the level's own, which includes the logic that synthesis leaves unnamed (_1234_) once it flattens the units
FLOW_CLASSES = [
    ("clock tree", re.compile(r"^(clkbuf_|sram_clock_buffer_)")),
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("timing repair", re.compile(r"^(rebuffer|load_slew|max_length|remap|split|clone|wire)\d+$")),
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("spares", re.compile(r"^spare_g\d+_")),
    ("fill and tap", re.compile(r"^(FILLER_|TAP_TAPCELL_ROW_|PHY_EDGE_ROW_)")),
]
OWN = "(level)"
MACROS = "macros"

REGISTER_CELL = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
CLOCK_GATE_CELL = re.compile(r"^ICG")
BUFFER_CELL = re.compile(r"^(BUF|INV|HB\dx)")
STANDARD_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
BIT_INDEX = re.compile(r"(\[\d+\])+$")

GROUPS = [
    ("clock network", "clock_power_mw"),
    ("registers", "sequential_power_mw"),
    ("combinational", "combinational_power_mw"),
    ("macros", "macro_power_mw"),
    ("total", "power_mw"),
]
KINDS = [("internal", "internal_power_mw"), ("switching", "switching_power_mw"), ("leakage", "leakage_power_mw")]


def unit_of(name):
    if "." in name:
        return name.split(".", 1)[0]
    for label, pattern in FLOW_CLASSES:
        if pattern.match(name):
            return label
    return OWN


def bank_of(name):
    return BIT_INDEX.sub("", REGISTER_SUFFIX.sub("", name))


def read_instances(path):
    rows = []
    with path.open() as file:
        reader = csv.DictReader(file, delimiter="\t")
        missing = {"instance", "cell", "total_w"} - set(reader.fieldnames or [])
        if missing:
            sys.exit(f"{path}: no column {', '.join(sorted(missing))}")
        for number, row in enumerate(reader, start=2):
            try:
                power = float(row["total_w"]) * 1e3
            except (TypeError, ValueError):
                sys.exit(f"{path}:{number}: unreadable power {row.get('total_w')!r}")
            rows.append((row["instance"], row["cell"], power))
    if not rows:
        sys.exit(f"{path}: no instances")
    return rows


# clock source of every register, traced back through buffers and inverters to a clock gate or a port
def clock_gates_of(netlist):
    text = netlist.read_text()
    body = re.search(r"^module\s.*?;(.*)^endmodule", text, re.S | re.M)
    if not body:
        sys.exit(f"{netlist}: no module")
    driver = {}
    register_clock = {}
    for cell, name, pins in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", body.group(1), re.S | re.M):
        if cell in ("input", "output", "inout", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        connections = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", pins)}
        if CLOCK_GATE_CELL.match(cell) and "GCLK" in connections:
            driver[connections["GCLK"]] = ("gate", name)
        elif BUFFER_CELL.match(cell) and "Y" in connections and "A" in connections:
            driver[connections["Y"]] = ("buffer", connections["A"])
        elif REGISTER_CELL.match(cell) and "CLK" in connections:
            register_clock[name] = connections["CLK"]
    for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body.group(1), re.M):
        driver.setdefault(left, ("buffer", right))
    if not register_clock:
        sys.exit(f"{netlist}: no register clock pins found")

    gate = {}
    for register, net in register_clock.items():
        seen = set()
        source = None
        while net in driver and net not in seen:
            seen.add(net)
            kind, target = driver[net]
            if kind == "gate":
                source = target
                break
            net = target
        gate[register] = source
    return gate


def netlist_of(run, level):
    path = run.resolve().parent.parent / level / "final" / f"{level}.v"
    if not path.exists():
        sys.exit(f"{run}: no final netlist at {path}")
    return path


def measure(run):
    report_path = run / "report.json"
    table_path = run / "power" / "instances.tsv"
    for path in (report_path, table_path):
        if not path.exists():
            sys.exit(f"{run}: {path.name} is missing")
    report = json.loads(report_path.read_text())
    level = report.get("top") or report.get("name")
    figures = report.get("figures", {})
    missing = [key for _, key in GROUPS + KINDS if not isinstance(figures.get(key), (int, float))]
    if not level or missing:
        sys.exit(f"{report_path}: no top or no figure {', '.join(missing)}")

    instances = read_instances(table_path)
    gate = clock_gates_of(netlist_of(run, level))

    units = defaultdict(lambda: {"registers": 0, "register_mw": 0.0, "other_mw": 0.0})
    banks = defaultdict(lambda: {"registers": 0, "power_mw": 0.0, "gated": 0, "gates": set()})
    macro_cells_mw = 0.0
    for name, cell, power in instances:
        if not STANDARD_CELL.search(cell):
            macro_cells_mw += power
            continue
        unit = unit_of(name)
        entry = units[unit]
        if REGISTER_CELL.match(cell):
            entry["registers"] += 1
            entry["register_mw"] += power
            if unit == "spares":
                continue
            if name not in gate:
                sys.exit(f"{level}: register {name} is not in the final netlist")
            bank = banks[bank_of(name)]
            bank["registers"] += 1
            bank["power_mw"] += power
            if gate[name]:
                bank["gated"] += 1
                bank["gates"].add(gate[name])
        else:
            entry["other_mw"] += power

    # the macro figure holds the macros' own cells and what the run adds for each macro
    units[MACROS]["other_mw"] = figures["macro_power_mw"]
    total = sum(entry["register_mw"] + entry["other_mw"] for entry in units.values())
    if abs(total - figures["power_mw"]) > 0.005 * figures["power_mw"]:
        sys.exit(f"{level}: the instances and macros add up to {total:.3f} mW, the run to {figures['power_mw']:.3f} mW")
    if macro_cells_mw > figures["macro_power_mw"] + 1e-6:
        sys.exit(f"{level}: macro cells of {macro_cells_mw:.3f} mW exceed the macro figure")

    return {"level": level, "run": run, "figures": figures, "units": units, "banks": banks}


def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def milliwatts(value):
    return f"{value:.3f}"


def gating(bank):
    if bank["gated"] == 0:
        return "no"
    if bank["gated"] == bank["registers"]:
        return "gated"
    return f"gated {bank['gated']} of {bank['registers']}"


def unit_order(units):
    flow = [label for label, _ in FLOW_CLASSES] + [MACROS]
    design = sorted((name for name in units if name not in flow and name != OWN), key=lambda name: -sum_of(units[name]))
    return design + [OWN] + [name for name in flow if name in units]


def sum_of(entry):
    return entry["register_mw"] + entry["other_mw"]


def main():
    parser = argparse.ArgumentParser(description="power of the sign-off runs by level, unit and register bank")
    parser.add_argument("runs", nargs="+", type=Path, help="sign-off run folders (<level>.whole)")
    parser.add_argument("--threshold", type=float, default=0.01, help="least bank power listed, in mW")
    parser.add_argument("--banks", type=Path, help="write the listed banks to this TSV")
    args = parser.parse_args()

    levels = [measure(run) for run in args.runs]

    print("Power by level\n==============\n")
    print("Power at the typical corner on the workload run. The groups are the figures ``clock_power_mw``, "
          "``sequential_power_mw``, ``combinational_power_mw``, ``macro_power_mw`` and ``power_mw`` of each "
          "run's report. The clock network holds the clock tree and the clock gates. The top's macros are "
          "the four thread partitions and the execution partition, each counted with its own run, so the "
          "top's total is that of the cluster.\n")
    rows = [[level["level"]] + [milliwatts(level["figures"][key]) for _, key in GROUPS] for level in levels]
    print(list_table("power by group, mW", ["level"] + [label for label, _ in GROUPS], rows))
    rows = [[level["level"]] + [milliwatts(level["figures"][key]) for _, key in KINDS] for level in levels]
    print(list_table("power by kind, mW (macros left out)", ["level"] + [label for label, _ in KINDS], rows))

    print("Power by unit\n=============\n")
    print("The unit is the first part of the instance name. Cells whose name holds no unit belong to the level "
          "itself, and among them is all the logic that synthesis leaves unnamed, so the units' other power "
          "holds only their clock gates and tie cells. The layout flow's cells are classes of their own, found "
          "by name: ``clkbuf_*`` and ``sram_clock_buffer_*`` (clock tree), ``hold*`` (hold buffers), "
          "``rebuffer*``, ``load_slew*``, ``max_length*`` and ``remap*`` (timing repair), ``input*`` and "
          "``output*`` (port buffers), ``spare_g*`` (spares), ``FILLER_*``, ``TAP_TAPCELL_ROW_*`` and "
          "``PHY_EDGE_ROW_*`` (fill and tap). Macros count with the run's macro figure.\n")
    for level in levels:
        units = level["units"]
        rows = []
        for name in unit_order(units):
            entry = units[name]
            rows.append([name, str(entry["registers"]), milliwatts(entry["register_mw"]),
                         milliwatts(entry["other_mw"]), milliwatts(sum_of(entry))])
        total = [sum(units[name][key] for name in units) for key in ("registers", "register_mw", "other_mw")]
        rows.append(["total", str(total[0]), milliwatts(total[1]), milliwatts(total[2]), milliwatts(total[1] + total[2])])
        print(list_table(f"{level['level']}, mW", ["unit", "registers", "register power", "other power", "total"], rows))

    print("Power by register bank\n======================\n")
    print(f"A bank is a register name without its bit indices. Banks of at least {args.threshold} mW are listed, "
          "highest first. A bank is gated where the clock pins of its registers are reached from a clock "
          "gate's GCLK in the final netlist, through clock tree buffers.\n")
    listed = []
    for level in levels:
        rows = []
        ordered = sorted(level["banks"].items(), key=lambda item: -item[1]["power_mw"])
        for name, bank in ordered:
            if bank["power_mw"] < args.threshold:
                continue
            listed.append((level["level"], unit_of(name), name, bank))
            rows.append([f"``{name}``", str(bank["registers"]), milliwatts(bank["power_mw"]), gating(bank)])
        shown = sum(1 for _, bank in ordered if bank["power_mw"] >= args.threshold)
        print(f"{level['level']}: {shown} of {len(ordered)} banks listed, holding "
              f"{sum(bank['power_mw'] for _, bank in ordered if bank['power_mw'] >= args.threshold):.3f} of "
              f"{sum(bank['power_mw'] for _, bank in ordered):.3f} mW of register power.\n")
        print(list_table(f"{level['level']}, register banks", ["bank", "registers", "power mW", "clock"], rows))

    print(f"Made by power_table.py from {', '.join(str(level['run']) for level in levels)}.")

    if args.banks:
        args.banks.parent.mkdir(parents=True, exist_ok=True)
        with args.banks.open("w", newline="") as file:
            file.write("# generated by scripts/power_table.py from " + " ".join(str(level["run"]) for level in levels) + "\n")
            writer = csv.writer(file, delimiter="\t", lineterminator="\n")
            writer.writerow(["level", "unit", "bank", "registers", "power_mw", "clock"])
            for level, unit, name, bank in listed:
                writer.writerow([level, unit, name, bank["registers"], f"{bank['power_mw']:.4f}", gating(bank)])


if __name__ == "__main__":
    main()
