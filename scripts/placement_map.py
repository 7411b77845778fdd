#!/usr/bin/env python3
"""usage: placement_map.py PLACED.def OUT.svg CELL.lef [CELL.lef ...] [PARTITION.lef ...]

Draws the top's own cells by kind over the partitions' outlines, so that the picture shows where the
top's logic stands against the partition pins it serves. Partitions are grey boxes with their pins as
dots; a cell is a box of its own size, coloured by the unit that its name gives (registers and the
gates that keep a module's prefix), by the flow step that made it (repair buffers, hold buffers, clock
tree), or as other synthesized logic. Fill and tap cells are left out. The script fails on a DEF
without placed components or with a master that no LEF gives, so that an empty picture is never drawn.
"""
import re
import sys

SCALE = 5.0

UNIT_COLOURS = [
    ('u_writeback', '#d62728'),
    ('u_bypass', '#1f77b4'),
    ('u_crossbar', '#2ca02c'),
    ('u_pick', '#9467bd'),
    ('u_redirect_merge', '#8c564b'),
    ('u_axi_slave', '#e377c2'),
    ('u_control_registers', '#bcbd22'),
    ('u_clock_reset', '#17becf'),
]
STEP_COLOURS = [
    ('port and repair buffers', re.compile(r'^(input|output|rebuffer|split|max_length|load_slew|max_fanout|max_cap|wire)\d+$'), '#ff7f0e'),
    ('hold buffers', re.compile(r'^hold\d+$'), '#7f7f7f'),
    ('clock tree', re.compile(r'^(clkbuf_|sram_clock_buffer_)'), '#000000'),
    ('spares', re.compile(r'^spare_g'), '#c5b0d5'),
]
OTHER = ('other synthesized logic', '#98df8a')
SKIP = re.compile(r'^(TAPCELL|FILLER|DECAP)')


def read_def(path):
    text = open(path).read()
    units = re.search(r'UNITS DISTANCE MICRONS (\d+)', text)
    area = re.search(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text)
    if not units or not area or '\nCOMPONENTS' not in text:
        sys.exit(f'placement_map: {path} is no placed DEF')
    units = float(units.group(1))
    die = [float(v) / units for v in area.groups()]
    section = text[text.index('\nCOMPONENTS'):text.index('END COMPONENTS')]
    cells = []
    for name, master, x, y, orient in re.findall(
            r'^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', section, re.M):
        cells.append((name.replace('\\', ''), master, float(x) / units, float(y) / units, orient))
    if not cells:
        sys.exit(f'placement_map: no placed components in {path}')
    return die, cells


def read_lefs(paths):
    sizes = {}
    pins = {}
    for path in paths:
        text = open(path).read()
        for master, body in re.findall(r'^MACRO (\S+)\n(.*?)^END \1', text, re.S | re.M):
            size = re.search(r'SIZE ([\d.]+) BY ([\d.]+)', body)
            if size:
                sizes[master] = (float(size.group(1)), float(size.group(2)))
            points = []
            for pin_body in re.findall(r'^\s*PIN \S+\n(.*?)^\s*END \S+', body, re.S | re.M):
                if re.search(r'USE (POWER|GROUND)', pin_body):
                    continue
                rect = re.search(r'RECT\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)', pin_body)
                if rect:
                    x0, y0, x1, y1 = (float(v) for v in rect.groups())
                    points.append(((x0 + x1) / 2, (y0 + y1) / 2))
            pins[master] = points
    return sizes, pins


def kind_of(name):
    for unit, colour in UNIT_COLOURS:
        if name.startswith(unit + '.'):
            return unit, colour
    for label, pattern, colour in STEP_COLOURS:
        if pattern.match(name):
            return label, colour
    return OTHER


def place_point(x, y, width, height, orient, px, py):
    # DEF origin is the lower left of the placed box; MX mirrors about the x axis, MY about the y axis
    if orient in ('FS', 'MX'):
        py = height - py
    elif orient in ('FN', 'MY'):
        px = width - px
    elif orient in ('S', 'R180'):
        px, py = width - px, height - py
    return x + px, y + py


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    die, cells = read_def(sys.argv[1])
    sizes, pins = read_lefs(sys.argv[3:])
    width = (die[2] - die[0]) * SCALE
    height = (die[3] - die[1]) * SCALE
    out = [f'<svg xmlns="http://www.w3.org/2000/svg" font-family="DejaVu Sans" width="{width:.0f}" height="{height + 80:.0f}">',
           f'<rect x="0" y="0" width="{width:.0f}" height="{height + 80:.0f}" fill="white"/>',
           f'<rect x="0" y="0" width="{width:.1f}" height="{height:.1f}" fill="#f4f4f4" stroke="black"/>']

    def box(x, y, w, h, fill, extra=''):
        return (f'<rect x="{(x - die[0]) * SCALE:.2f}" y="{height - (y + h - die[1]) * SCALE:.2f}" '
                f'width="{w * SCALE:.2f}" height="{h * SCALE:.2f}" fill="{fill}" {extra}/>')

    counts = {}
    for name, master, x, y, orient in cells:
        if SKIP.match(master):
            continue
        if master not in sizes:
            sys.exit(f'placement_map: no LEF gives the size of {master}')
        w, h = sizes[master]
        if pins.get(master) and w > 20:
            out.append(box(x, y, w, h, '#c8c8c8', 'stroke="#606060"'))
            cx, cy = (x - die[0] + w / 2) * SCALE, height - (y - die[1] + h / 2) * SCALE
            out.append(f'<text x="{cx:.0f}" y="{cy:.0f}" font-size="28" text-anchor="middle">{name}</text>')
            for px, py in pins[master]:
                gx, gy = place_point(x, y, w, h, orient, px, py)
                out.append(f'<circle cx="{(gx - die[0]) * SCALE:.1f}" cy="{height - (gy - die[1]) * SCALE:.1f}" '
                           f'r="1.2" fill="#404040"/>')
            continue
        label, colour = kind_of(name)
        counts[label] = counts.get(label, 0) + w * h
        out.append(box(x, y, w, h, colour))
    if not counts:
        sys.exit('placement_map: no top cells in the DEF')

    legend = [(unit, colour) for unit, colour in UNIT_COLOURS] + \
             [(label, colour) for label, _, colour in STEP_COLOURS] + [OTHER]
    x = 10
    y = height + 15
    for label, colour in legend:
        area = counts.get(label, 0.0)
        text = f'{label} {area:.0f} um2'
        step = 24 + 7 * len(text)
        if x + step > width:
            x = 10
            y += 22
        out.append(f'<rect x="{x}" y="{y:.0f}" width="14" height="14" fill="{colour}"/>')
        out.append(f'<text x="{x + 18}" y="{y + 12:.0f}" font-size="13">{text}</text>')
        x += step
    out.append('</svg>')
    with open(sys.argv[2], 'w') as handle:
        handle.write('\n'.join(out) + '\n')


if __name__ == '__main__':
    main()
