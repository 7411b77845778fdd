#!/usr/bin/env python3
"""Count the cells of one level by the step of the flow that made them, from a DEF or a netlist.

The class of an instance follows from the name that the flow gives it, and from its master where the
name alone can't tell. The rules are tried in this order:

============================  =========================================================================
class                         rule
============================  =========================================================================
partitions and macros         master is a block (a partition or an SRAM)
fill and tap                  master is a tap, filler or decap cell
spares                        name starts with ``spare_g`` (spare stage, ties included)
clock tree                    name starts with ``clkbuf_`` or ``sram_clock_buffer_``, or the master is
                              a clock gate (ICG)
port buffers                  name starts with ``input`` or ``output`` followed by a number
                              (buffer_ports)
scan enable buffers           name starts with ``scan_en_buffer_``
repeaters of long nets        name starts with ``max_length``, ``load_slew``, ``max_fanout``,
                              ``max_cap`` or ``wire`` followed by a number (repair_design)
setup repair                  name starts with ``rebuffer``, ``split``, ``clone`` or ``remap`` followed
                              by a number (repair_timing and the timing-driven global placement, whose
                              buffers keep the same names)
hold buffers                  name starts with ``hold`` followed by a number (repair_timing -hold)
ties                          master is TIEHI or TIELO
synthesized logic             every other standard cell (synthesis names, scan flops and their gates)
============================  =========================================================================

A cell whose master is not of the kit, or a buffer or inverter named like neither synthesis (``_123_``,
``u_name.``) nor a rule above, matches no class, and the script fails on it, so that a new insertion step
of the flow is seen and given its own rule. It also fails on a DEF without a COMPONENTS section. Areas are
taken from the LEF macros. The own cell area counts every class but partitions, macros, fill and taps, as
the sign-off figure cell_area_um2 does.
"""

import argparse
import gzip
import os
import re
import sys

CLASSES = [
    "synthesized logic",
    "port buffers",
    "scan enable buffers",
    "repeaters of long nets",
    "setup repair",
    "hold buffers",
    "clock tree",
    "ties",
    "spares",
    "fill and tap",
    "partitions and macros",
]

OWN_EXCLUDED = {"fill and tap", "partitions and macros"}

NAMED_RULES = [
    ("spares", re.compile(r"^spare_g\d+_")),
    ("clock tree", re.compile(r"^(clkbuf_|sram_clock_buffer_\d+$)")),
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("scan enable buffers", re.compile(r"^scan_en_buffer_\d+$")),
    ("repeaters of long nets", re.compile(r"^(max_length|load_slew|max_fanout|max_cap|wire)\d+$")),
    ("setup repair", re.compile(r"^(rebuffer|split|clone|remap)\d+$")),
    ("hold buffers", re.compile(r"^hold\d+$")),
]

FILL_MASTER = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TIE_MASTER = re.compile(r"^TIE(HI|LO)x")
CLOCK_GATE_MASTER = re.compile(r"^ICGx")
BUFFER_MASTER = re.compile(r"^(BUF|INV|CKINV)")
KIT_MASTER = re.compile(r"_ASAP7_75t_(L|SL|R)$")
SYNTHESIS_NAME = re.compile(r"^(_\d+_|u_[A-Za-z0-9_]+[.\\/\[])")


def default_lefs():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    return [os.path.join(platform, name) for name in (
        "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_32x46.lef")]


def read_lef_sizes(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            macro = None
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                elif macro and words[0] == "CLASS" and len(words) > 1:
                    if words[1] in ("BLOCK", "RING", "PAD"):
                        blocks.add(macro)
                elif macro and words[0] == "SIZE" and len(words) >= 4:
                    sizes[macro] = float(words[1]) * float(words[3])
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, blocks


def def_components(path):
    with open(path) as file:
        text = file.read()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"cell_classes: {path} has no COMPONENTS section, so its cells can't be counted")
    declared = int(section.group(1))
    components = []
    for entry in section.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            sys.exit(f"cell_classes: {path}: can't read the component entry '{' '.join(words[:6])}'")
        components.append((words[1].replace("\\", ""), words[2]))
    if len(components) != declared:
        sys.exit(f"cell_classes: {path} declares {declared} components but lists {len(components)}")
    return components


def netlist_components(path, masters):
    with open(path) as file:
        text = file.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    components = []
    for statement in text.split(";"):
        words = statement.split()
        if len(words) >= 2 and words[0] in masters:
            name = words[1].split("(")[0]
            components.append((name.lstrip("\\"), words[0]))
    if not components:
        sys.exit(f"cell_classes: {path} instantiates no cell of the given LEF files")
    return components


def classify(name, master, blocks):
    if master in blocks:
        return "partitions and macros"
    if FILL_MASTER.match(master):
        return "fill and tap"
    for cell_class, pattern in NAMED_RULES:
        if pattern.match(name):
            return cell_class
    if CLOCK_GATE_MASTER.match(master):
        return "clock tree"
    if TIE_MASTER.match(master):
        return "ties"
    if not KIT_MASTER.search(master):
        return None
    if BUFFER_MASTER.match(master) and not SYNTHESIS_NAME.match(name):
        return None
    return "synthesized logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("design", help="DEF (with a COMPONENTS section) or Verilog netlist")
    parser.add_argument("--lef", action="append", default=[], help="more LEF files, such as partition abstracts")
    parser.add_argument("--label", default=None, help="name of the column in the output")
    parser.add_argument("--csv", action="store_true", help="print class,count,area lines")
    options = parser.parse_args()

    sizes, blocks = read_lef_sizes(default_lefs() + options.lef)
    if options.design.endswith((".v", ".v.gz")):
        components = netlist_components(options.design, set(sizes))
    else:
        components = def_components(options.design)

    counts = dict.fromkeys(CLASSES, 0)
    areas = dict.fromkeys(CLASSES, 0.0)
    unclassed = []
    for name, master in components:
        cell_class = classify(name, master, blocks)
        if cell_class is None:
            unclassed.append(f"{name} ({master})")
            continue
        if master not in sizes:
            sys.exit(f"cell_classes: no LEF size for {master} of {name}")
        counts[cell_class] += 1
        areas[cell_class] += sizes[master]
    if unclassed:
        sys.exit(f"cell_classes: {len(unclassed)} cells match no class rule (a partition needs its LEF"
                 f" with --lef), such as " + ", ".join(unclassed[:5]))

    label = options.label or options.design
    own = [cell_class for cell_class in CLASSES if cell_class not in OWN_EXCLUDED]
    own_count = sum(counts[cell_class] for cell_class in own)
    own_area = sum(areas[cell_class] for cell_class in own)
    if options.csv:
        for cell_class in CLASSES:
            print(f"{label},{cell_class},{counts[cell_class]},{areas[cell_class]:.2f}")
        print(f"{label},own cells,{own_count},{own_area:.2f}")
        return
    print(f"cell classes of {label}")
    print(f"{'class':<24} {'cells':>8} {'area um2':>10}")
    for cell_class in CLASSES:
        print(f"{cell_class:<24} {counts[cell_class]:>8} {areas[cell_class]:>10.2f}")
    print(f"{'own cells':<24} {own_count:>8} {own_area:>10.2f}")


if __name__ == "__main__":
    main()
