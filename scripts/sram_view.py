#!/usr/bin/env python3
import re
import sys


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise SystemExit(f"sram_view: group at offset {start} is not closed")


# the limits count 2 mW for each sram in all, and sign-off adds that figure to whatever the view
# states, so the view written here keeps the kit's timing and states no power of its own
def strip_power(text):
    kept = []
    position = 0
    removed = 0
    pattern = re.compile(r"^[ \t]*(internal_power|leakage_power)\s*\([^)]*\)\s*\{", re.M)
    while True:
        match = pattern.search(text, position)
        if not match:
            break
        kept.append(text[position:match.start()])
        end = group_end(text, match.start())
        position = end + 1 if text[end:end + 1] == "\n" else end
        removed += 1
    kept.append(text[position:])
    text, attributes = re.subn(r"^[ \t]*cell_leakage_power\s*:[^;]*;\n", "", "".join(kept), flags=re.M)
    return text, removed, attributes


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: sram_view.py KIT_LIB OUT_LIB")
    source, target = sys.argv[1:]
    original = open(source).read()
    text, groups, attributes = strip_power(original)

    # the view must keep every timing arc and lose every power figure
    if groups == 0 or attributes == 0:
        raise SystemExit(f"sram_view: {source} has {groups} power groups and {attributes} leakage figures, expected both")
    for word in ("timing", "pin", "bus", "cell_rise", "rise_constraint"):
        count = len(re.findall(rf"\b{word}\s*\(", original))
        if len(re.findall(rf"\b{word}\s*\(", text)) != count:
            raise SystemExit(f"sram_view: {word} groups changed")
    if re.search(r"\b(internal_power|leakage_power|cell_leakage_power)\b", text):
        raise SystemExit("sram_view: power is left in the view")
    if text.count("{") != text.count("}"):
        raise SystemExit("sram_view: braces do not balance")

    header = f"/* written by scripts/sram_view.py from {source.rsplit('/', 1)[-1]}: power removed, timing unchanged */\n"
    with open(target, "w") as out:
        out.write(header + text)
    print(f"sram_view: removed {groups} power groups and {attributes} leakage figure from {source}")


if __name__ == "__main__":
    main()
