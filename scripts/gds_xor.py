import argparse
import collections
import csv
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

METAL_FAMILY = re.compile(r"^(M[1-9]|V[1-9]|PAD)$", re.IGNORECASE)
METAL_PURPOSES = {"drawing", "pin", "label"}


class CheckError(Exception):
    pass


def split_name(name):
    if "." in name:
        family, purpose = name.split(".", 1)
    elif " " in name:
        family, purpose = name.split(None, 1)
    else:
        family, purpose = name, "drawing"
    return family, purpose.strip().lower()


def is_metal(name):
    family, purpose = split_name(name)
    return bool(METAL_FAMILY.match(family)) and purpose in METAL_PURPOSES


def kit_layers(platform_dir):
    properties_file = os.path.join(platform_dir, "KLayout", "asap7.lyp")
    technology_file = os.path.join(platform_dir, "KLayout", "asap7.lyt")
    names = collections.defaultdict(list)

    # layer properties: the name repeats the numbers ahead of the layer and its purpose
    for entry in ElementTree.parse(properties_file).getroot().iter("properties"):
        source = re.match(r"^\s*(\d+)/(\d+)", entry.findtext("source") or "")
        label = re.match(r"^\s*\d+\s*/\s*\d+\s+(\S.*)$", entry.findtext("name") or "")
        if source and label:
            names[(int(source.group(1)), int(source.group(2)))].append(" ".join(label.group(1).split()))

    # layer map of the lef/def reader, which wrote the routing into the layout
    layer_map = ElementTree.parse(technology_file).getroot().findtext("reader-options/lefdef/layer-map") or ""
    for name, layer, datatype in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", layer_map):
        names[(int(layer), int(datatype))].append(name.strip())

    if not names:
        raise CheckError("no layer names found in " + properties_file + " or " + technology_file)

    # both sources must agree on whether a layer is metal
    kit = {}
    for key, found in names.items():
        if len({is_metal(name) for name in found}) > 1:
            raise CheckError("layer %d/%d is named both %s" % (key + (" and ".join(found),)))
        kit[key] = (found[0], is_metal(found[0]))
    return kit


def extra_layers(specifications, kit):
    extra = {}
    for specification in specifications:
        match = re.match(r"^(\d+)/(\d+)=(\S+)$", specification)
        if not match:
            raise CheckError("cannot read --layer " + specification)
        key = (int(match.group(1)), int(match.group(2)))
        if key in kit:
            raise CheckError("--layer %d/%d is named %s by the kit already" % (key + (kit[key][0],)))
        extra[key] = (match.group(3), False)
    return extra


def read_layout(path):
    if not os.path.isfile(path):
        raise CheckError("no such file " + path)
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError("%s has %d top cells" % (path, len(tops)))
    return layout


def placements(layout):
    count = collections.Counter()
    count[layout.top_cell().name] = 1
    for index in layout.each_cell_top_down():
        cell = layout.cell(index)
        if count[cell.name] == 0:
            continue
        for instance in cell.each_inst():
            count[instance.cell.name] += count[cell.name] * instance.size()
    return count


def base_content(layout, cell_name, base_layers):
    cell = layout.cell(cell_name)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) in base_layers and not cell.begin_shapes_rec(index).at_end():
            return True
    return False


def flat_texts(layout, key):
    texts = collections.Counter()
    index = layout.find_layer(key[0], key[1])
    if index is None:
        return texts
    iterator = layout.top_cell().begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        texts[(text.string, text.x, text.y)] += 1
        iterator.next()
    return texts


def region(layout, key, store):
    index = layout.find_layer(key[0], key[1])
    if index is None:
        return db.Region()
    return db.Region(layout.top_cell().begin_shapes_rec(index), store)


def compare(arguments):
    start = time.time()
    kit = kit_layers(arguments.platform)
    names = dict(kit)
    names.update(extra_layers(arguments.layer, kit))
    failures = []

    base = read_layout(arguments.base)
    changed = read_layout(arguments.changed)
    print("read both layouts in %.1f s" % (time.time() - start))
    if abs(base.dbu - changed.dbu) > 1e-12:
        raise CheckError("database units differ: %g and %g um" % (base.dbu, changed.dbu))

    # top cell
    base_top = base.top_cell().name
    changed_top = changed.top_cell().name
    if base_top != changed_top:
        failures.append("top cell is %s in the base and %s in the changed layout" % (base_top, changed_top))
    print("top cell", base_top, changed_top)

    # layer names
    keys = set()
    for layout, path in ((base, arguments.base), (changed, arguments.changed)):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            key = (info.layer, info.datatype)
            keys.add(key)
            if key not in names:
                failures.append("layer %d/%d in %s has no name in the layer properties or layer map" % (key + (path,)))
    base_layers = {key for key in keys if not names.get(key, ("", False))[1]}

    # cells and their placements
    base_count = placements(base)
    changed_count = placements(changed)
    for name in sorted(set(base_count) | set(changed_count)):
        if base_count[name] == changed_count[name]:
            continue
        holder = base if base_count[name] else changed
        note = "cell %s is placed %d times in the base and %d times in the changed layout" % (
            name, base_count[name], changed_count[name])
        if base_content(holder, name, base_layers):
            failures.append(note)
        else:
            print("metal only:", note)
    print("cells %d in the base, %d in the changed layout" % (len(base_count), len(changed_count)))

    # xor of every layer, hierarchical
    store = db.DeepShapeStore()
    store.threads = arguments.threads
    rows = []
    for key in sorted(keys):
        name, metal = names.get(key, ("unknown", False))
        difference = region(base, key, store) ^ region(changed, key, store)
        polygons = difference.count()
        area = difference.area() * base.dbu * base.dbu
        base_texts = flat_texts(base, key)
        changed_texts = flat_texts(changed, key)
        texts = sum(((base_texts - changed_texts) + (changed_texts - base_texts)).values())
        if polygons == 0 and texts == 0:
            continue
        row = {"name": name, "layer": key[0], "datatype": key[1], "polygons": polygons,
               "area_um2": "%.6f" % area, "texts": texts}
        if metal:
            rows.append(row)
            print("changed: %s %d/%d, %d polygons, %.6f um2, %d texts" % (name, key[0], key[1], polygons, area, texts))
        else:
            failures.append("base layer %s %d/%d differs, %d polygons, %.6f um2, %d texts" % (
                name, key[0], key[1], polygons, area, texts))
    print("xor of %d layers in %.1f s with %d threads" % (len(keys), time.time() - start, arguments.threads))

    # the list is written only on a pass, so that a stale one is never taken for a result
    if os.path.exists(arguments.csv):
        os.remove(arguments.csv)
    for failure in failures:
        print("FAIL:", failure)
    if failures:
        return 1
    os.makedirs(os.path.dirname(os.path.abspath(arguments.csv)), exist_ok=True)
    with open(arguments.csv, "w", newline="") as output:
        output.write("# written by scripts/gds_xor.py from %s and %s\n" % (arguments.base, arguments.changed))
        writer = csv.DictWriter(output, ["name", "layer", "datatype", "polygons", "area_um2", "texts"])
        writer.writeheader()
        writer.writerows(rows)
    print("PASS: %d changed layers, listed in %s" % (len(rows), arguments.csv))
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("csv")
    parser.add_argument("--layer", action="append", default=[], metavar="LAYER/DATATYPE=NAME")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--platform", default=os.environ.get(
        "PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")))
    arguments = parser.parse_args()

    # a check that cannot run exits with 2, a difference with 1
    try:
        return compare(arguments)
    except Exception as error:
        if os.path.exists(arguments.csv):
            os.remove(arguments.csv)
        print("FAIL: check did not run:", error)
        return 2


if __name__ == "__main__":
    sys.exit(main())
