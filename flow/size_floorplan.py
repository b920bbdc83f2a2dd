"""Size the core from the synthesized netlist: cells, taps and macros at the starting utilization."""
import argparse
import math
import re
from collections import Counter

UTILIZATION = 0.58
ASPECT = 1.6
ROW_HEIGHT = 0.270
SITE_WIDTH = 0.054
CORE_MARGIN = 2.160
TAP_DISTANCE = 25.0
TAP_AREA = 0.108 * 0.270


def lef_sizes(paths):
    sizes, classes = {}, {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                macro = words[1]
            elif words[0] == 'SIZE' and macro:
                sizes[macro] = float(words[1]) * float(words[3])
            elif words[0] == 'CLASS' and macro and macro not in classes:
                classes[macro] = words[1]
            elif words[0] == 'END' and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, classes


def netlist_masters(path, top, known):
    text = open(path).read()
    start = re.search(r'\bmodule\s+%s\b' % re.escape(top), text)
    if not start:
        raise SystemExit(f'{path}: module {top} not found')
    body = text[start.end():text.index('endmodule', start.end())]
    counts = Counter()
    for master in re.findall(r'^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?\\?[\w$\[\]./]+\s*\(', body, re.M | re.S):
        if master in known:
            counts[master] += 1
        elif master not in ('module', 'input', 'output', 'wire', 'assign', 'inout'):
            raise SystemExit(f'{path}: no LEF for cell {master}')
    return counts


def snap(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--outline', required=True)
    args = parser.parse_args()

    sizes, classes = lef_sizes(args.lef)
    counts = netlist_masters(args.netlist, args.top, sizes)
    macro_area = sum(sizes[m] * n for m, n in counts.items() if classes.get(m) == 'BLOCK')
    cell_area = sum(sizes[m] * n for m, n in counts.items() if classes.get(m) != 'BLOCK')
    cells = sum(n for m, n in counts.items() if classes.get(m) != 'BLOCK')
    macros = sum(n for m, n in counts.items() if classes.get(m) == 'BLOCK')

    # taps follow the outline, so size again with their area
    tap_area = 0.0
    for _ in range(3):
        core_area = (cell_area + macro_area + tap_area) / UTILIZATION
        height = math.sqrt(core_area / ASPECT)
        width = ASPECT * height
        rows = height / ROW_HEIGHT
        tap_area = rows * (width / TAP_DISTANCE + 2) * TAP_AREA
    width = ASPECT * height
    height = snap(height, ROW_HEIGHT)
    width = snap(width, SITE_WIDTH)
    utilization = (cell_area + macro_area + tap_area) / (width * height)

    x0 = y0 = CORE_MARGIN
    with open(args.outline, 'w') as out:
        out.write(f'CORE_AREA = {x0:.3f} {y0:.3f} {x0 + width:.3f} {y0 + height:.3f}\n')
        out.write(f'DIE_AREA = 0 0 {width + 2 * x0:.3f} {height + 2 * y0:.3f}\n')
    with open(args.report, 'w') as out:
        out.write(f'cells {cells}\n')
        out.write(f'cell_area_um2 {cell_area:.1f}\n')
        out.write(f'macros {macros}\n')
        out.write(f'macro_area_um2 {macro_area:.1f}\n')
        out.write(f'tap_area_um2 {tap_area:.1f}\n')
        out.write(f'core_um {width:.3f} x {height:.3f}\n')
        out.write(f'aspect {width / height:.3f}\n')
        out.write(f'utilization_pct {100 * utilization:.1f}\n')


if __name__ == '__main__':
    main()
