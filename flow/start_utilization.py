"""Starting utilization of the synthesized netlist in the fixed outline: cells, taps and macros over the core."""
import argparse
import re
from collections import Counter

ROW_HEIGHT = 0.270
SITE_WIDTH = 0.054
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


def fixed_outline(path):
    settings = {}
    for line in open(path):
        match = re.match(r'\s*export\s+(CORE_AREA|DIE_AREA)\s*=\s*(.*?)\s*$', line)
        if match:
            settings[match.group(1)] = [float(v) for v in match.group(2).split()]
    if set(settings) != {'CORE_AREA', 'DIE_AREA'}:
        raise SystemExit(f'{path}: CORE_AREA and DIE_AREA must both be set')
    return settings['CORE_AREA'], settings['DIE_AREA']


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--config', required=True)
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    sizes, classes = lef_sizes(args.lef)
    counts = netlist_masters(args.netlist, args.top, sizes)
    macro_area = sum(sizes[m] * n for m, n in counts.items() if classes.get(m) == 'BLOCK')
    cell_area = sum(sizes[m] * n for m, n in counts.items() if classes.get(m) != 'BLOCK')
    cells = sum(n for m, n in counts.items() if classes.get(m) != 'BLOCK')
    macros = sum(n for m, n in counts.items() if classes.get(m) == 'BLOCK')

    core, die = fixed_outline(args.config)
    width, height = core[2] - core[0], core[3] - core[1]
    for value, grid, name in ((width, SITE_WIDTH, 'core width'), (height, ROW_HEIGHT, 'core height')):
        if abs(value / grid - round(value / grid)) > 1e-6:
            raise SystemExit(f'{args.config}: the {name} {value:.3f} is no multiple of {grid}')

    # one tap at each row end and every TAP_DISTANCE along it
    rows = round(height / ROW_HEIGHT)
    tap_area = rows * (width / TAP_DISTANCE + 2) * TAP_AREA
    utilization = (cell_area + macro_area + tap_area) / (width * height)
    die_width, die_height = die[2] - die[0], die[3] - die[1]

    with open(args.report, 'w') as out:
        out.write(f'cells {cells}\n')
        out.write(f'cell_area_um2 {cell_area:.1f}\n')
        out.write(f'macros {macros}\n')
        out.write(f'macro_area_um2 {macro_area:.1f}\n')
        out.write(f'tap_area_um2 {tap_area:.1f}\n')
        out.write(f'core_um {width:.3f} x {height:.3f}\n')
        out.write(f'die_um {die_width:.3f} x {die_height:.3f}\n')
        out.write(f'die_area_um2 {die_width * die_height:.1f}\n')
        out.write(f'die_aspect {die_width / die_height:.4f}\n')
        out.write(f'utilization_pct {100 * utilization:.1f}\n')


if __name__ == '__main__':
    main()
