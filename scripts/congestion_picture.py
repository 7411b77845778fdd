#!/usr/bin/env python3
"""usage: congestion_picture.py PLACED.def ROUTE.log CONGESTION.rpt OUT.svg [PARTITION.lef ...]"""
import collections
import re
import sys

BIN = 5.0
SCALE = 5.0
MARK = 1.2


def read_def(path):
    text = open(path).read()
    units = float(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    die = [float(v) / units for v in re.search(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text).groups()]
    section = text[text.index('\nCOMPONENTS'):text.index('END COMPONENTS')]
    cells = []
    for name, master, x, y in re.findall(
            r'^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', section, re.M):
        cells.append((name, master, float(x) / units, float(y) / units))
    if not cells:
        sys.exit(f'congestion_picture: no placed components in {path}')
    return die, cells


def read_sizes(paths):
    sizes = {}
    for path in paths:
        for master, width, height in re.findall(r'MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)', open(path).read(), re.S):
            sizes[master] = (float(width), float(height))
    return sizes


def read_overflow(log_path, report_path):
    log = open(log_path).read()
    at = log.find('Final congestion report')
    if at < 0:
        sys.exit(f'congestion_picture: no final congestion report in {log_path}')
    layers = {}
    for layer, total in re.findall(r'^(M\d+)\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s+\d+ /\s+(\d+)', log[at:at + 2000], re.M):
        layers[layer] = int(total)
    if not layers:
        sys.exit(f'congestion_picture: no layer rows in the congestion report of {log_path}')
    boxes = []
    if not sum(layers.values()):
        # the router writes no report when no gcell overflows, so a report found then is an older run's
        return layers, boxes
    report = open(report_path).read()
    for capacity, usage, low, high in re.findall(
            r'capacity:(\d+) usage:(\d+) congestion:\d+\s+bbox = \(([^)]*)\) - \(([^)]*)\)', report):
        x0, y0 = (float(v) for v in low.split(','))
        x1, y1 = (float(v) for v in high.split(','))
        boxes.append((x0, y0, x1, y1, int(usage) - int(capacity)))
    if report.count('violation type') != len(boxes):
        sys.exit(f'congestion_picture: {report.count("violation type")} entries in {report_path}, {len(boxes)} read')
    return layers, boxes


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    def_path, log_path, report_path, out_path = sys.argv[1:5]
    die, cells = read_def(def_path)
    sizes = read_sizes(sys.argv[5:])
    layers, boxes = read_overflow(log_path, report_path)
    width = (die[2] - die[0]) * SCALE
    height = (die[3] - die[1]) * SCALE
    top = 60

    def px(x, y):
        return (x - die[0]) * SCALE, top + height - (y - die[1]) * SCALE

    shapes = []
    density = collections.Counter()
    for name, master, x, y in cells:
        if master in sizes:
            w, h = sizes[master]
            left, upper = px(x, y + h)
            shapes.append(f'<rect x="{left:.1f}" y="{upper:.1f}" width="{w * SCALE:.1f}" height="{h * SCALE:.1f}" '
                          f'fill="#d8dde6" stroke="#7a8599"/>')
            shapes.append(f'<text x="{left + 6:.1f}" y="{upper + 18:.1f}" font-size="14" fill="#445">{name}</text>')
        elif not master.startswith(('TAPCELL', 'FILLER', 'DECAP')):
            density[(int(x // BIN), int(y // BIN))] += 1
    peak = max(density.values())
    for (i, j), count in density.items():
        # bins along the die's north and east edges are cut at the die
        right, upper_y = min((i + 1) * BIN, die[2]), min((j + 1) * BIN, die[3])
        left, upper = px(i * BIN, upper_y)
        shade = int(235 - 175 * count / peak)
        shapes.append(f'<rect x="{left:.1f}" y="{upper:.1f}" width="{(right - i * BIN) * SCALE:.1f}" '
                      f'height="{(upper_y - j * BIN) * SCALE:.1f}" fill="rgb({shade},{shade},255)"/>')
    for x0, y0, x1, y1, excess in boxes:
        # gcells are about half a micron, so each is marked at least MARK um wide to stay visible
        middle_x, middle_y = (x0 + x1) / 2, (y0 + y1) / 2
        side = max(MARK, x1 - x0)
        left, upper = px(middle_x - side / 2, middle_y + side / 2)
        strength = min(1.0, 0.35 + 0.15 * excess)
        shapes.append(f'<rect x="{left:.1f}" y="{upper:.1f}" width="{side * SCALE:.1f}" '
                      f'height="{side * SCALE:.1f}" fill="red" fill-opacity="{strength:.2f}"/>')
    total = sum(layers.values())
    by_layer = ', '.join(f'{layer} {count}' for layer, count in layers.items() if count)
    title = f'global route overflow: {total} tracks' + (f' ({by_layer})' if by_layer else '') + \
        f' in {len(boxes)} gcells (red)'
    legend = f'blue: standard cells per {BIN:g} um bin, up to {peak}'
    with open(out_path, 'w') as out:
        out.write(f'<svg xmlns="http://www.w3.org/2000/svg" font-family="DejaVu Sans" width="{width:.0f}" height="{height + top:.0f}">\n')
        out.write(f'<rect width="100%" height="100%" fill="white"/>\n')
        out.write(f'<text x="8" y="24" font-size="20" fill="black">{title}</text>\n')
        out.write(f'<text x="8" y="50" font-size="18" fill="#333">{legend}</text>\n')
        out.write(f'<rect x="0" y="{top}" width="{width:.1f}" height="{height:.1f}" fill="none" stroke="black"/>\n')
        out.write('\n'.join(shapes) + '\n</svg>\n')
    print(title)


if __name__ == '__main__':
    main()
