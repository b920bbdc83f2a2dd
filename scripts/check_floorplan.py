"""Hold the placed design and the flow's settings to the floorplan and scan targets of the plan."""
import argparse
import math
import os
import re
import sys

UTILIZATION = 58.0
UTILIZATION_TOLERANCE = 1.0
DIE_ASPECT = (1.59, 1.61)
DIE_AREA_UM2 = (33100.0, 33360.0)
PAIR_CHANNEL_UM = 19.0
ROW_HALO_UM = 2.0
REGION_DENSITY = {'west band': 52.0, 'matrix': 57.0, 'east': 67.0}
DENSITY_TOLERANCE = 1.0
TOP_SIGNAL_LAYER = 'M7'
# M5 carries supply straps over the deskew macros only
SUPPLY_STRAP_LAYERS = {'M1', 'M2', 'M5', 'M7', 'M8', 'M9'}
SCAN_CHAIN_FLOPS = 700
DESKEW = 'fakeram_256x64'
STAGING = 'fakeregfile_128x64'
# pins of both macros lie on the west side of their outline in R0
PINS_WEST = {'N', 'FS'}
PINS_EAST = {'FN', 'S'}


class Report:
    def __init__(self, pending=()):
        self.lines = []
        self.failed = 0
        self.pending = 0
        self.listed = set(pending)

    def check(self, ok, name, detail):
        if not ok and 'floorplan:' + name.replace(' ', '_') in self.listed:
            self.lines.append(f'PENDING {name}: {detail}')
            self.pending += 1
            return
        self.lines.append(f'{"PASS" if ok else "FAIL"} {name}: {detail}')
        self.failed += not ok


def read_pending(path):
    """Keys of the pending list's rows; a row is a key and its reason, and a check's key is floorplan:NAME with _ for spaces."""
    if not os.path.exists(path):
        return []
    keys = []
    for line in open(path):
        if line.strip() and not line.lstrip().startswith('#'):
            keys.append(line.split()[0])
    return keys


def read_make_settings(path):
    """Variables of a make include, with those of the files that it includes first."""
    settings = {}
    for line in open(path):
        included = re.match(r'\s*include\s+\$\(PROJECT_DIR\)/(\S+)\s*$', line)
        if included:
            settings.update(read_make_settings(included.group(1)))
            continue
        match = re.match(r'\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$', line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ['MACRO']:
                macro = words[1]
            elif words[:1] == ['SIZE'] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def def_section(text, name):
    match = re.search(r'^%s \d+ ;(.*?)^END %s' % (name, name), text, re.S | re.M)
    if not match:
        raise SystemExit(f'the DEF has no {name} section')
    return [statement.split() and statement for statement in match.group(1).split(';') if statement.strip()]


def read_def(path):
    design = {'components': [], 'pins': {}, 'special_layers': set(), 'signal_layers': set()}
    text = open(path).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    design['die'] = [int(v) / units for v in re.search(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text).groups()]
    for statement in def_section(text, 'COMPONENTS'):
        words = statement.split()
        place = re.search(r'\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)', statement)
        design['components'].append({
            'name': words[1], 'master': words[2],
            'status': place.group(1) if place else 'UNPLACED',
            'x': int(place.group(2)) / units if place else None,
            'y': int(place.group(3)) / units if place else None,
            'orient': place.group(4) if place else None})
    for statement in def_section(text, 'PINS'):
        words = statement.split()
        if '+ USE POWER' in statement or '+ USE GROUND' in statement:
            continue
        layer = re.search(r'\+ LAYER (\w+)', statement)
        place = re.search(r'\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)', statement)
        design['pins'][words[1].replace('\\', '')] = {
            'layer': layer.group(1) if layer else None,
            'x': int(place.group(2)) / units if place else None,
            'y': int(place.group(3)) / units if place else None}
    wire = r'(?:ROUTED|NEW)\s+(M\d+)\s+(\d+)\s+\+\s+SHAPE\s+(STRIPE|FOLLOWPIN|RING)\s+\(\s*\S+\s+\S+\s*\)\s+\('
    for statement in def_section(text, 'SPECIALNETS'):
        for layer, width, shape in re.findall(wire, statement):
            if int(width) > 0:
                design['special_layers'].add(layer)
    for statement in def_section(text, 'NETS'):
        for layer in re.findall(r'(?:ROUTED|NEW)\s+(M\d+)', statement):
            design['signal_layers'].add(layer)
    return design


def box(component, sizes):
    width, height = sizes[component['master']]
    if component['orient'] in ('E', 'W', 'FE', 'FW'):
        width, height = height, width
    return (component['x'], component['y'], component['x'] + width, component['y'] + height)


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def layer_number(name):
    return int(name[1:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--config', required=True)
    parser.add_argument('--size', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--pending', default='signoff/pending')
    parser.add_argument('--platform', default=os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms/asap7'))
    args = parser.parse_args()

    report = Report(read_pending(args.pending))
    settings = read_make_settings(args.config)
    # a layout of its own outline names its targets in its settings
    utilization_target = float(settings.get('EPP_START_UTILIZATION', UTILIZATION))
    die_area_range = [float(v) for v in settings.get('EPP_DIE_AREA_RANGE', ' '.join(map(str, DIE_AREA_UM2))).split()]
    caps = [float(v) for v in settings.get('EPP_DENSITY_CAPS', ' '.join(map(str, REGION_DENSITY.values()))).split()]
    region_density = dict(zip(REGION_DENSITY, caps))
    matrix_share = float(settings.get('EPP_MATRIX_SHARE', 0.6))
    lefs = [os.path.join(args.platform, 'lef', name) for name in os.listdir(os.path.join(args.platform, 'lef'))
            if name.endswith('.lef') and ('_1x_' in name or name.startswith(('fakeram_256x64', 'fakeregfile_128x64')))]
    sizes = lef_sizes(lefs)
    design = read_def(args.def_file)
    die = design['die']
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    core = [float(v) for v in settings['CORE_AREA'].split()]
    fixed_die = [float(v) for v in settings['DIE_AREA'].split()]
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    core_area = core_width * core_height

    # outline
    report.check(all(abs(a - b) < 1e-3 for a, b in zip(die, fixed_die)), 'fixed outline',
                 f'die {die} in the layout, {fixed_die} in the settings')
    aspect = die_width / die_height
    report.check(DIE_ASPECT[0] <= aspect <= DIE_ASPECT[1], 'die aspect',
                 f'{aspect:.4f} wide to 1 tall, between {DIE_ASPECT[0]} and {DIE_ASPECT[1]}')
    die_area = die_width * die_height
    report.check(die_area_range[0] <= die_area <= die_area_range[1], 'die area',
                 f'{die_area:.1f} um2, between {die_area_range[0]:.0f} and {die_area_range[1]:.0f}')
    unknown = sorted({c['master'] for c in design['components'] if c['master'] not in sizes})
    report.check(not unknown, 'views', 'every cell has a LEF size' if not unknown else f'no LEF for {unknown[:5]}')
    if unknown:
        finish(report, args.report)
    macros = [c for c in design['components'] if c['master'] in (DESKEW, STAGING)]
    cells = [c for c in design['components'] if c['master'] not in (DESKEW, STAGING)]
    unplaced = [c['name'] for c in design['components'] if c['status'] == 'UNPLACED']
    report.check(not unplaced, 'placed', f'{len(unplaced)} instances unplaced')
    cell_area = sum(sizes[c['master']][0] * sizes[c['master']][1] for c in cells)
    macro_area = sum(sizes[c['master']][0] * sizes[c['master']][1] for c in macros)
    placed_utilization = 100 * (cell_area + macro_area) / core_area
    report.check(placed_utilization >= utilization_target - UTILIZATION_TOLERANCE, 'utilization',
                 f'{placed_utilization:.1f}% placed (cells, taps and macros over the core), starting target {utilization_target}%')
    size_report = args.size
    if os.path.exists(size_report):
        start = float(re.search(r'utilization_pct (\S+)', open(size_report).read()).group(1))
        # The outline was sized at 58% for the netlist frozen with the RTL. Later RTL changes may lower the
        # figure in the fixed outline, but not raise it past the target.
        report.check(start <= utilization_target + UTILIZATION_TOLERANCE, 'starting utilization',
                     f'{start:.1f}% from the synthesized netlist in the fixed outline, at most {utilization_target}%'
                     f' and {UTILIZATION_TOLERANCE} point')
    else:
        report.check(False, 'starting utilization', f'{size_report} is missing')

    # macros
    deskew = [c for c in macros if c['master'] == DESKEW]
    staging = [c for c in macros if c['master'] == STAGING]
    report.check(len(deskew) == 8 and len(staging) == 2, 'macro count', f'{len(deskew)} deskew, {len(staging)} staging')
    boxes = {c['name']: box(c, sizes) for c in macros}
    outside = [n for n, b in boxes.items() if b[0] < core[0] - 1e-3 or b[1] < core[1] - 1e-3 or b[2] > core[2] + 1e-3 or b[3] > core[3] + 1e-3]
    report.check(not outside, 'macros in core', f'{len(outside)} outside {outside[:4]}')
    names = list(boxes)
    overlaps = [(a, b) for i, a in enumerate(names) for b in names[i + 1:] if overlap(boxes[a], boxes[b]) > 1e-6]
    report.check(not overlaps, 'macro overlap', f'{len(overlaps)} overlapping pairs {overlaps[:2]}')
    north = sorted((c for c in deskew if abs(boxes[c['name']][3] - core[3]) < 0.3), key=lambda c: c['x'])
    south = sorted((c for c in deskew if abs(boxes[c['name']][1] - core[1]) < 0.3), key=lambda c: c['x'])
    report.check(len(north) == 4 and len(south) == 4, 'deskew rows',
                 f'{len(north)} along the north edge and {len(south)} along the south edge, 4 each')
    for label, row in (('north', north), ('south', south)):
        if len(row) != 4:
            continue
        for outer, inner in (row[0:2], row[2:4]):
            channel = boxes[inner['name']][0] - boxes[outer['name']][2]
            facing = outer['orient'] in PINS_EAST and inner['orient'] in PINS_WEST
            report.check(channel >= PAIR_CHANNEL_UM - 1e-3 and facing, f'{label} pair {outer["name"]}/{inner["name"]}',
                         f'channel {channel:.2f} um (at least {PAIR_CHANNEL_UM}), orientations {outer["orient"]} {inner["orient"]}, pins facing: {facing}')
        gap = boxes[row[2]['name']][0] - boxes[row[1]['name']][2]
        report.check(abs(gap) < 1e-3, f'{label} pair backs', f'{gap:.3f} um between neighbouring pairs, abutting')
        report.check(abs(boxes[row[0]['name']][0] - core[0]) < 0.06, f'{label} row west edge',
                     f'first macro at {boxes[row[0]["name"]][0]:.3f}, core edge {core[0]:.3f}')
    for c in staging:
        b = boxes[c['name']]
        corner = abs(b[2] - core[2]) < 0.06 and (abs(b[3] - core[3]) < 0.3 or abs(b[1] - core[1]) < 0.3)
        report.check(corner and c['orient'] in PINS_WEST, f'staging {c["name"]}',
                     f'at the east corner: {corner}, orientation {c["orient"]}, pins facing west: {c["orient"] in PINS_WEST}')

    # keep-outs
    intruders = 0
    for c in cells:
        if c['x'] is None:
            continue
        cell_box = box(c, sizes)
        for b in boxes.values():
            halo = (b[0] - ROW_HALO_UM + 1e-3, b[1] - ROW_HALO_UM + 1e-3, b[2] + ROW_HALO_UM - 1e-3, b[3] + ROW_HALO_UM - 1e-3)
            if overlap(cell_box, halo) > 0:
                intruders += 1
                break
    report.check(intruders == 0, 'macro keep-out', f'{intruders} cells within {ROW_HALO_UM} um of a macro')

    # density by region
    band_right = max((boxes[c['name']][2] for c in deskew), default=core[0])
    matrix_right = band_right + matrix_share * (core[2] - band_right)
    regions = {'west band': (core[0], core[1], band_right, core[3]),
               'matrix': (band_right, core[1], matrix_right, core[3]),
               'east': (matrix_right, core[1], core[2], core[3])}
    for label, region in regions.items():
        free = (region[2] - region[0]) * (region[3] - region[1]) - sum(overlap(region, b) for b in boxes.values())
        used = sum(overlap(region, box(c, sizes)) for c in cells if c['x'] is not None)
        density = 100 * used / free if free > 0 else 0.0
        report.check(density <= region_density[label] + DENSITY_TOLERANCE, f'density {label}',
                     f'{density:.1f}% of the free area, target {region_density[label]}%')

    # pins
    def side(pin):
        distances = {'west': pin['x'] - die[0], 'east': die[2] - pin['x'], 'south': pin['y'] - die[1], 'north': die[3] - pin['y']}
        return min(distances, key=distances.get)

    groups = [('det_t0_', 'west', lambda p: p['y'] >= die_height / 2, 'north half'),
              ('det_t1_', 'west', lambda p: p['y'] < die_height / 2, 'south half'),
              ('ldpc_t0_', 'east', lambda p: p['y'] >= die_height / 2, 'north half'),
              ('ldpc_t1_', 'east', lambda p: p['y'] < die_height / 2, 'south half'),
              ('wpn_', 'north', lambda p: core[0] <= p['x'] <= band_right, 'over the deskew row'),
              ('wps_', 'south', lambda p: core[0] <= p['x'] <= band_right, 'over the deskew row')]
    pins = design['pins']
    unplaced_pins = [n for n, p in pins.items() if p['x'] is None]
    report.check(not unplaced_pins, 'pins placed', f'{len(unplaced_pins)} unplaced')
    for prefix, edge, where, label in groups:
        members = [p for n, p in pins.items() if n.startswith(prefix) and p['x'] is not None]
        wrong = [p for p in members if side(p) != edge or not where(p)]
        report.check(members and not wrong, f'pins {prefix}', f'{len(members)} on the {edge} edge, {label}; {len(wrong)} elsewhere')
    middle_names = ('det_valid', 'ring_', 'chclk', 'ch_rst_n', 'scan_')
    det_west = [p['y'] for n, p in pins.items() if n.startswith(('det_t0_', 'det_t1_')) and p['x'] is not None]
    middle = [p for n, p in pins.items() if n.startswith(middle_names) and p['x'] is not None]
    low = max((p['y'] for n, p in pins.items() if n.startswith('det_t1_') and p['x'] is not None), default=0)
    high = min((p['y'] for n, p in pins.items() if n.startswith('det_t0_') and p['x'] is not None), default=die_height)
    wrong = [p for p in middle if side(p) != 'west' or not low <= p['y'] <= high]
    report.check(middle and det_west and not wrong, 'pins ring, clock, reset, scan',
                 f'{len(middle)} on the west edge between the detector tracks; {len(wrong)} elsewhere')

    # routing layers
    top = settings.get('MAX_ROUTING_LAYER', '')
    report.check(top == TOP_SIGNAL_LAYER, 'signal top layer', f'MAX_ROUTING_LAYER {top or "unset"}, limit {TOP_SIGNAL_LAYER}')
    pin_layers = {p['layer'] for p in pins.values() if p['layer']}
    high_pins = sorted(l for l in pin_layers if layer_number(l) > layer_number(TOP_SIGNAL_LAYER))
    report.check(not high_pins, 'pin layers', f'{sorted(pin_layers)}, none above {TOP_SIGNAL_LAYER}')
    high_signals = sorted(l for l in design['signal_layers'] if layer_number(l) > layer_number(TOP_SIGNAL_LAYER))
    report.check(not high_signals, 'signal wires', f'layers used {sorted(design["signal_layers"]) or "none yet"}')
    strap_layers = design['special_layers']
    report.check(strap_layers and strap_layers <= SUPPLY_STRAP_LAYERS and {'M1', 'M9'} <= strap_layers, 'supply straps',
                 f'on {sorted(strap_layers)}, allowed {sorted(SUPPLY_STRAP_LAYERS)}')

    # scan
    flops = [c for c in cells if re.match(r'(S?DFF|SDF|DHL|DLL)', c['master'])]
    scan_ports = [n for n in pins if n.startswith('scan_in')]
    needed = math.ceil(len(flops) / SCAN_CHAIN_FLOPS) + 1
    report.check(0 < needed <= len(scan_ports), 'scan chains',
                 f'{len(flops)} flip-flops need {needed} chains of at most {SCAN_CHAIN_FLOPS} (one more for the ring domain), {len(scan_ports)} scan inputs')

    finish(report, args.report)


def finish(report, path):
    passed = len(report.lines) - report.failed - report.pending
    text = '\n'.join(report.lines) + f'\n{passed} passed, {report.failed} failed\n'
    if report.pending:
        text += f'{report.pending} misses listed in signoff/pending\n'
    with open(path, 'w') as out:
        out.write(text)
    sys.stdout.write(text)
    sys.exit(1 if report.failed else 0)


if __name__ == '__main__':
    main()
