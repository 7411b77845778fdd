#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERx|DECAP)", re.I)
FIELDS = ["level", "stage", "cells", "registers", "clock_gates", "macros", "lvt", "slvt", "slvt_pct"]


def count(netlist):
    masters = [master for master, _ in INSTANCE.findall(Path(netlist).read_text()) if master not in KEYWORDS]
    cells = [master for master in masters if "_ASAP7_75t_" in master and not PHYSICAL.match(master)]
    slvt = sum(master.endswith("_ASAP7_75t_SL") for master in cells)
    return {
        "cells": len(cells),
        "registers": sum(master.startswith(("DFF", "SDF")) for master in cells),
        "clock_gates": sum(master.startswith("ICG") for master in cells),
        "macros": len(masters) - len(cells) - sum(bool(PHYSICAL.match(master)) for master in masters),
        "lvt": sum(master.endswith("_ASAP7_75t_L") for master in cells),
        "slvt": slvt,
        "slvt_pct": round(100.0 * slvt / len(cells), 1) if cells else 0.0,
    }


def main():
    parser = argparse.ArgumentParser(description="count the cells of a netlist and keep them in a table")
    parser.add_argument("level")
    parser.add_argument("stage")
    parser.add_argument("netlist")
    parser.add_argument("--table", default="runs/cell_counts.csv")
    parser.add_argument("--max-slvt-pct", type=float, default=32.0)
    args = parser.parse_args()

    row = {"level": args.level, "stage": args.stage, **count(args.netlist)}
    table = Path(args.table)
    rows = list(csv.DictReader(table.open())) if table.exists() else []
    rows = [old for old in rows if (old["level"], old["stage"]) != (args.level, args.stage)] + [row]
    table.parent.mkdir(parents=True, exist_ok=True)
    with table.open("w", newline="") as file:
        writer = csv.DictWriter(file, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(sorted(rows, key=lambda entry: (entry["level"], entry["stage"])))

    print(" ".join(f"{key}={row[key]}" for key in FIELDS))
    if row["cells"] == 0:
        sys.exit(f"{args.netlist}: no cells found")
    # vt mix
    if row["slvt_pct"] > args.max_slvt_pct:
        sys.exit(f"{args.level} {args.stage}: SLVT is {row['slvt_pct']}% of the cells, over {args.max_slvt_pct}%")


if __name__ == "__main__":
    main()
