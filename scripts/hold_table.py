#!/usr/bin/env python3
"""A level's hold buffers by stage and by the class of the end that each pads, with those ends' hold slack
in each stage's view, at sign-off and flat."""

import argparse
import collections
import csv
import re
import statistics
import sys


def fail(message):
    print(f"hold_table: {message}", file=sys.stderr)
    sys.exit(1)


def pairs(values, what):
    found = []
    for value in values or []:
        if "=" not in value:
            fail(f"{what} {value} is not NAME=VALUE")
        found.append(tuple(value.split("=", 1)))
    return found


def read_tsv(path):
    with open(path) as file:
        return list(csv.DictReader(file, delimiter="\t"))


def number(value):
    return None if value in ("NA", "", None) else float(value)


def def_holds(path):
    names = set()
    with open(path) as file:
        for line in file:
            match = re.match(r"\s*-\s+(hold\d+)\s", line)
            if match:
                names.add(match.group(1))
    if not names:
        fail(f"{path} holds no hold buffer")
    return names


def signoff_slacks(path):
    slacks = {}
    with open(path) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[1] == "min":
                end, value = fields[5], float(fields[4]) * 1000.0
                slacks[end] = min(slacks.get(end, value), value)
    if not slacks:
        fail(f"{path} has no hold slack")
    return slacks


def stats(values):
    values = [v for v in values if v is not None]
    if not values:
        return "-"
    return (f"{statistics.mean(values):+.1f} / {statistics.pstdev(values):.1f} / "
            f"{max(values):+.1f} / {min(values):+.1f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--buffers", required=True, help="buffers.tsv of one hold_ends run, with its ends.tsv beside it")
    parser.add_argument("--view", action="append", help="NAME=FOLDER, a hold_ends run whose slacks form a column")
    parser.add_argument("--signoff", action="append", help="MODE=FILE, sign-off's sta.tsv of that mode at FF")
    parser.add_argument("--flat", action="append", help="MODE=FILE, a hold_ends_flat result")
    parser.add_argument("--stage", action="append", help="NAME=DEF of a stage, in flow order; later buffers belong to eco")
    parser.add_argument("--split", action="append", help="STAGE=COUNT, the first COUNT buffers made on the placement's estimate")
    parser.add_argument("--compare", action="append", help="STAGE=VIEW[,VIEW], the views that stand for a stage")
    parser.add_argument("--combine", action="append", help="NAME=VIEW,VIEW, the worst of the views as a further row")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    buffers = read_tsv(args.buffers)
    base = {row["end"]: row for row in read_tsv(args.buffers.replace("buffers.tsv", "ends.tsv"))}
    views = {name: {row["end"]: row for row in read_tsv(f"{folder}/ends.tsv")} for name, folder in pairs(args.view, "view")}
    signoff = {mode: signoff_slacks(path) for mode, path in pairs(args.signoff, "signoff")}
    flat = {mode: {row["end"]: number(row["flat_slack_ps"]) for row in read_tsv(path)} for mode, path in pairs(args.flat, "flat")}

    # stage of each buffer
    stages = pairs(args.stage, "stage")
    seen = set()
    stage_of = {}
    stage_names = []
    for name, path in stages:
        holds = def_holds(path) - seen
        for holder in holds:
            stage_of[holder] = name
        seen |= holds
        stage_names.append(name)
    for row in buffers:
        stage_of.setdefault(row["buffer"], "eco")
    if "eco" not in stage_names:
        stage_names.append("eco")
    for stage, count in pairs(args.split, "split"):
        members = sorted((b for b, s in stage_of.items() if s == stage), key=lambda b: int(b[4:]))
        for holder in members[int(count):]:
            stage_of[holder] = f"{stage} (trial global route)"
        index = stage_names.index(stage)
        stage_names[index:index + 1] = [stage, f"{stage} (trial global route)"]

    def signoff_slack(end):
        values = [s[end] for s in signoff.values() if end in s]
        return min(values) if values else None

    def flat_slack(end):
        values = [f[end] for f in flat.values() if f.get(end) is not None]
        return min(values) if values else None

    def view_slack(name, end):
        row = views[name].get(end)
        return number(row["slack_ps"]) if row else None

    # sign-off holds scan_en by case analysis in both modes, so it times no scan-enable pin; those ends
    # stand in the counts and are left out of the comparisons
    for end, row in base.items():
        if signoff and signoff_slack(end) is None and row["class"] != "scan enable":
            fail(f"end {end} has no hold slack at sign-off")

    # buffers and area by class and stage
    classes = sorted({row["class"] for row in base.values()})
    count = collections.Counter()
    area = collections.Counter()
    for row in buffers:
        if row["end"] not in base:
            fail(f"buffer {row['buffer']} pads {row['end']}, which has no class")
        key = (base[row["end"]]["class"], stage_of[row["buffer"]])
        count[key] += 1
        area[key] += float(row["area_um2"])

    print(args.title)
    print()
    print("Hold buffers by the class of the end that each pads and by stage (count; area in um2)")
    print()
    header = ["class", "ends"] + stage_names + ["all"]
    rows = []
    for cls in classes + ["all"]:
        members = [c for c in classes] if cls == "all" else [cls]
        ends = sum(1 for row in base.values() if row["class"] in members)
        cells = []
        for stage in stage_names + ["all"]:
            stage_set = stage_names if stage == "all" else [stage]
            n = sum(count[(c, s)] for c in members for s in stage_set)
            a = sum(area[(c, s)] for c in members for s in stage_set)
            cells.append(f"{n} ({a:.1f})")
        rows.append([cls, str(ends)] + cells)
    table(header, rows)

    # the mode that asked for the eco stage's buffers: the lower of its two readings of each end it padded
    if "eco_func" in views and "eco_shift" in views:
        eco_ends = {row["end"] for row in buffers if stage_of[row["buffer"]] == "eco"}
        print("Ends padded by the eco stage, by the mode whose reading at FF was the lower (equal: within 0.1 ps)")
        print()
        header = ["class", "func", "shift", "equal"]
        rows = []
        for cls in classes + ["all"]:
            tally = collections.Counter()
            for end in eco_ends:
                if cls not in ("all", base[end]["class"]):
                    continue
                func, shift = view_slack("eco_func", end), view_slack("eco_shift", end)
                if func is None or shift is None:
                    tally["func" if shift is None else "shift"] += 1
                elif abs(func - shift) <= 0.1:
                    tally["equal"] += 1
                else:
                    tally["func" if func < shift else "shift"] += 1
            rows.append([cls, str(tally["func"]), str(tally["shift"]), str(tally["equal"])])
        table(header, rows)

    # slack of the ends in each view; before padding is sign-off's figure less the padding on the path
    print("Hold slack of the padded ends at FF, ps: mean / spread (standard deviation) / most / least")
    print()
    header = ["class", "sign-off", "before padding (sign-off less padding)", "flat", "launch less capture clock"]
    rows = []
    timed = [c for c in classes if c != "scan enable"]
    for cls in timed + ["all"]:
        ends = [e for e, row in base.items() if cls in ("all", row["class"]) and row["class"] in timed]
        skew = []
        for end in ends:
            row = base[end]
            launch, capture = number(row["launch_clock_ps"]), number(row["capture_clock_ps"])
            skew.append(None if launch is None or capture is None else launch - capture)
        rows.append([cls, stats([signoff_slack(e) for e in ends]),
                     stats([signoff_slack(e) - float(base[e]["padding_ps"]) for e in ends]),
                     stats([flat_slack(e) for e in ends]), stats(skew)])
    table(header, rows)

    print("Differences on the same ends, ps: mean / spread / most / least (positive: the first reads more slack)")
    print()
    compare = pairs(args.compare, "compare")
    header = ["class"] + [f"{stage} less sign-off" for stage, _ in compare] + ["sign-off less flat"]
    rows = []
    for cls in timed + ["all"]:
        ends = [e for e, row in base.items() if cls in ("all", row["class"]) and row["class"] in timed]
        cells = []
        for stage, names in compare:
            diffs = []
            for end in ends:
                values = [view_slack(n, end) for n in names.split(",")]
                values = [v for v in values if v is not None]
                diffs.append(min(values) - signoff_slack(end) if values else None)
            cells.append(stats(diffs))
        cells.append(stats([signoff_slack(e) - flat_slack(e) if flat_slack(e) is not None else None for e in ends]))
        rows.append([cls] + cells)
    table(header, rows)

    # the srams' input pins: the hold time that their check asks, the hold buffers and padding on the worst
    # path to each pin, and the buffers before the fan-out to several copies against those after it
    sram_classes = [c for c in classes if c.startswith("SRAM ")]
    if sram_classes:
        print("SRAM input pins padded: hold time asked at FF, hold buffers and padding on the worst path to "
              "each pin (mean / most), and the buffers that pad them before the fan-out to several copies "
              "(reaching 2 or more SRAMs) and after it (one SRAM)")
        print()
        header = ["pins", "padded pins", "hold time asked, ps", "buffers on the path", "padding, ps",
                  "buffers before the fan-out", "buffers after the fan-out"]
        rows = []
        for cls in sram_classes:
            ends = [row for row in base.values() if row["class"] == cls]
            asked = sorted({row["hold_ps"] for row in ends})
            on_path = [int(row["hold_buffers"]) for row in ends]
            padding = [float(row["padding_ps"]) for row in ends]
            mine = [row for row in buffers if base[row["end"]]["class"] == cls]
            before = sum(1 for row in mine if int(row["srams"]) > 1)
            rows.append([cls, str(len(ends)), ", ".join(asked),
                         f"{statistics.mean(on_path):.1f} / {max(on_path)}",
                         f"{statistics.mean(padding):.1f} / {max(padding):.1f}",
                         str(before), str(len(mine) - before)])
        table(header, rows)

    # each view against the lower of sign-off's and the flat run's figure, by the origin of the data
    print("Each view less the lower of sign-off's and the flat figure, ps: mean / 99th percentile / most / least")
    print()
    header = ["view", "ends not fed from a port", "ends fed from a port"]
    rows = []
    combined = {name: names.split(",") for name, names in pairs(args.combine, "combine")}
    for name in list(views) + list(combined):
        cells = []
        for from_port in (False, True):
            diffs = []
            for end, row in base.items():
                if row["origin"].startswith(("top input", "input port")) != from_port or row["class"] not in timed:
                    continue
                if name in combined:
                    values = [view_slack(n, end) for n in combined[name]]
                    values = [v for v in values if v is not None]
                    value = min(values) if values else None
                else:
                    value = view_slack(name, end)
                reference = signoff_slack(end)
                if flat and flat_slack(end) is not None:
                    reference = min(reference, flat_slack(end))
                if value is not None:
                    diffs.append(value - reference)
            cells.append(percentiles(diffs))
        rows.append([name] + cells)
    table(header, rows)


def percentiles(values):
    if not values:
        return "-"
    values = sorted(values)
    p99 = values[max(0, int(0.99 * len(values)) - 1)]
    return (f"{statistics.mean(values):+.1f} / {p99:+.1f} / {values[-1]:+.1f} / {values[0]:+.1f} "
            f"({len(values)} ends)")


def table(header, rows):
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for row in [header] + rows:
        for index, cell in enumerate(row):
            print(f"   {'* -' if index == 0 else '  -'} {cell}")
    print()


if __name__ == "__main__":
    main()
