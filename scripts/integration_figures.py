#!/usr/bin/env python3
"""Print the integration notes' table rows from the hand-off views of one layout run."""

import argparse
import bisect
import csv
import gzip
import json
import os
import re
import tomllib
from collections import Counter, defaultdict

# port groups, in the notes' order: (group, port pattern, direction, budget)
GROUPS = [
    ('det_', r'det_', 'input', 'input 275 ps'),
    ('ldpc_', r'ldpc_', 'output', 'output 310 ps'),
    ('wpn_', r'wpn_', 'input', 'input 345 ps'),
    ('wps_', r'wps_', 'output', 'output 345 ps'),
    ('ring_ inputs', r'ring_(shift|update|din)', 'input', 'input 4 ns'),
    ('ring_dout', r'ring_dout', 'output', 'output 4 ns'),
    ('ch_rst_n', r'ch_rst_n$', 'input', 'input 40% of the period'),
    ('ring_rst_n', r'ring_rst_n$', 'input', 'input 4 ns'),
    ('scan_in', r'scan_in', 'input', 'input 40% of the period'),
    ('scan_out', r'scan_out', 'output', 'output 40% of the period'),
    ('scan_en', r'scan_en$', 'input', 'held by case analysis'),
]
CLOCKS = ('chclk', 'ring_clk')
PAD_ROW_GAP_UM = 6.5


# Liberty
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def liberty_tokens(path):
    opener = gzip.open if path.endswith('.gz') else open
    with opener(path, 'rt') as handle:
        text = handle.read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S).replace('\\\n', ' ')
    return TOKEN.findall(text)


def parse_group(tokens, at):
    """One group body from the token after '{'; returns ({attributes, groups}, next index)."""
    group = {'attributes': {}, 'groups': []}
    while tokens[at] != '}':
        name = tokens[at]
        at += 1
        if tokens[at] == ':':
            value = tokens[at + 1].strip('"')
            group['attributes'][name] = value
            at += 2
            if tokens[at] == ';':
                at += 1
            continue
        if tokens[at] != '(':
            raise SystemExit(f'integration_figures: unparsed Liberty near {name} {tokens[at]}')
        args = []
        at += 1
        while tokens[at] != ')':
            if tokens[at] != ',':
                args.append(tokens[at].strip('"'))
            at += 1
        at += 1
        if tokens[at] == '{':
            child, at = parse_group(tokens, at + 1)
            child['type'], child['args'] = name, args
            group['groups'].append(child)
        else:
            group['attributes'].setdefault(name, []).append(args)
            if tokens[at] == ';':
                at += 1
    return group, at + 1


def read_liberty(path):
    tokens = liberty_tokens(path)
    if tokens[:2] != ['library', '('] or tokens[4] != '{':
        raise SystemExit(f'integration_figures: {path} is no Liberty library')
    library, _ = parse_group(tokens, 5)
    return library


def numbers(text):
    return [float(value) for value in text.split(',')]


def table_values(table, templates):
    template = templates.get(table['args'][0] if table['args'] else 'scalar', {'attributes': {}})
    variables, indices = [], []
    for position in ('1', '2'):
        variable = template['attributes'].get('variable_' + position)
        if variable is None:
            break
        own = table['attributes'].get('index_' + position)
        index = own[0][0] if own else template['attributes']['index_' + position][0][0]
        variables.append(variable)
        indices.append(numbers(index))
    rows = [numbers(row) for row in table['attributes']['values'][0]]
    return variables, indices, rows


def interpolate(axis, value):
    """Index and weight of the segment that holds value, extrapolating at the ends."""
    if len(axis) == 1:
        return 0, 0.0
    at = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
    return at, (value - axis[at]) / (axis[at + 1] - axis[at])


def lookup(table, templates, conditions):
    variables, indices, rows = table_values(table, templates)
    if not variables:
        return rows[0][0]
    points = [conditions[variable] for variable in variables]
    if len(variables) == 1:
        line = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        at, weight = interpolate(indices[0], points[0])
        return line[at] + weight * (line[at + 1] - line[at]) if len(line) > 1 else line[0]
    i, wi = interpolate(indices[0], points[0])
    j, wj = interpolate(indices[1], points[1])
    low = rows[i][j] + wj * (rows[i][j + 1] - rows[i][j])
    high = rows[i + 1][j] + wj * (rows[i + 1][j + 1] - rows[i + 1][j])
    return low + wi * (high - low)


def liberty_figures(path, clock_slew, data_slew, load):
    library = read_liberty(path)
    templates = {group['args'][0]: group for group in library['groups'] if group['type'] == 'lu_table_template'}
    cells = [group for group in library['groups'] if group['type'] == 'cell']
    if len(cells) != 1:
        raise SystemExit(f'integration_figures: {path} holds {len(cells)} cells, not one')
    conditions = {'related_pin_transition': clock_slew, 'constrained_pin_transition': data_slew,
                  'input_net_transition': clock_slew, 'total_output_net_capacitance': load}
    pins = []
    for group in cells[0]['groups']:
        members = group['groups'] if group['type'] == 'bus' else [group]
        pins += [pin for pin in members if pin['type'] == 'pin']
    figures = {'pins': {}, 'latency': {}, 'capacitance': {},
               'operating': (float(library['attributes']['nom_voltage']), float(library['attributes']['nom_temperature']))}
    for pin in pins:
        name = pin['args'][0]
        arcs = defaultdict(list)
        for timing in (group for group in pin['groups'] if group['type'] == 'timing'):
            kind = timing['attributes'].get('timing_type', 'combinational')
            related = timing['attributes'].get('related_pin', '')
            early = 'sdf_cond' in timing['attributes']
            for table in timing['groups']:
                if table['type'] in ('rise_constraint', 'fall_constraint', 'cell_rise', 'cell_fall'):
                    arcs[(kind, related, early)].append(lookup(table, templates, conditions))
        if name in CLOCKS:
            figures['latency'][name] = (min(arcs.get(('min_clock_tree_path', '', False), [float('nan')])),
                                        max(arcs.get(('max_clock_tree_path', '', False), [float('nan')])))
        figures['pins'][name] = arcs
        figures['capacitance'][name] = float(pin['attributes'].get('capacitance', 'nan'))
    return figures


def group_rows(figures):
    """{group: (clock, setup, hold, clock-to-output min, max, pin capacitance)} over the group's pins."""
    rows = {}
    for group, pattern, direction, _ in GROUPS:
        names = [name for name in figures['pins'] if re.match(pattern, name)]
        if not names:
            raise SystemExit(f'integration_figures: no pin of group {group} in the Liberty')
        setup, hold, early, late, clocks = [], [], [], [], set()
        for name in names:
            for (kind, related, is_early), values in figures['pins'][name].items():
                clocks.add(related)
                if kind == 'setup_rising':
                    setup += values
                elif kind == 'hold_rising':
                    hold += values
                elif kind == 'rising_edge':
                    (early if is_early else late).extend(values)
        rows[group] = (' '.join(sorted(clocks)) or 'none', max(setup, default=None), max(hold, default=None),
                       min(early, default=None), max(late, default=None),
                       max(figures['capacitance'][name] for name in names))
    return rows


# abstract
INTERFACES = ['det_t0_', 'det_t1_', 'det_valid', 'chclk', 'ch_rst_n', 'ring_', 'scan_', 'ldpc_t0_', 'ldpc_t1_',
              'wpn_', 'wps_']


def lef_figures(path):
    """Die size, the signal pins by interface with edge, layer, count and span, and the supply pins."""
    text = open(path).read()
    size = re.search(r'^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;', text, re.M)
    if not size:
        raise SystemExit(f'integration_figures: no SIZE in {path}')
    width, height = float(size.group(1)), float(size.group(2))
    interfaces = {}
    supplies = {}
    for name, body in re.findall(r'^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$', text, re.M | re.S):
        layer = None
        rects = []
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ['LAYER']:
                layer = words[1]
            elif words[:1] == ['RECT']:
                rects.append((layer, *map(float, words[1:5])))
        if not rects:
            raise SystemExit(f'integration_figures: pin {name} has no shape')
        if re.search(r'USE\s+(POWER|GROUND)', body):
            supplies[name] = (sorted({rect[0] for rect in rects}), len(rects))
            continue
        layer, x1, y1, x2, y2 = rects[0]
        edges = [edge for edge, touches in (('west', x1 <= 0), ('east', x2 >= width), ('south', y1 <= 0),
                                            ('north', y2 >= height)) if touches]
        interface = next((prefix for prefix in INTERFACES if name.startswith(prefix)), None)
        if len(edges) != 1 or interface is None:
            raise SystemExit(f'integration_figures: pin {name} on edges {edges}, interface {interface}')
        along = (y1 + y2) / 2 if edges[0] in ('west', 'east') else (x1 + x2) / 2
        key = (interface, edges[0], layer)
        count, low, high = interfaces.get(key, (0, along, along))
        interfaces[key] = (count + 1, min(low, along), max(high, along))
    return width, height, interfaces, supplies


# bumps and currents
def clusters(values, gap):
    groups = []
    for value in sorted(set(values)):
        if groups and value - groups[-1][-1] <= gap:
            groups[-1].append(value)
        else:
            groups.append([value])
    return groups


def bump_sites(power_toml, pad_um):
    """{net: {feed point: bump}}, a bump being one column of straps under a pad and one row of points."""
    with open(power_toml, 'rb') as handle:
        sources = tomllib.load(handle)['power']['sources']
    sites = {}
    for net, points in sources.items():
        columns = clusters([x for _, x, _ in points], pad_um)
        rows = clusters([y for _, _, y in points], PAD_ROW_GAP_UM)
        column_of = {x: number for number, column in enumerate(columns) for x in column}
        row_of = {y: number for number, row in enumerate(rows) for y in row}
        sites[net] = {(layer, round(x, 3), round(y, 3)): (column_of[x], row_of[y]) for layer, x, y in points}
    return sites


def bump_currents(ir_folder, net, sites, pad_um):
    """Current that each bump feeds, in mA, from the sign-off ir check's segment currents.

    The check holds the strap nodes around each feed point at the supply, and only the M9 straps lie
    under a pad, with no load on them. A bump therefore feeds the current of every segment that leaves
    its pad's square of M9 nodes, and the sum over the bumps is the net's whole current."""
    points = defaultdict(list)
    for (_, x, y), bump in sites.items():
        points[bump].append((x, y))
    squares = {}
    for bump, feeds in points.items():
        x = (min(p[0] for p in feeds) + max(p[0] for p in feeds)) / 2
        y = (min(p[1] for p in feeds) + max(p[1] for p in feeds)) / 2
        squares[bump] = (x - pad_um / 2, y - pad_um / 2, x + pad_um / 2, y + pad_um / 2)
    layer = next(iter(sites))[0]

    def under(end):
        if end[0] != layer:
            return None
        for bump, (x1, y1, x2, y2) in squares.items():
            if x1 <= end[1] <= x2 and y1 <= end[2] <= y2:
                return bump
        return None

    path = os.path.join(ir_folder, f'{net}.current.csv')
    currents = Counter()
    segments = 0
    with open(path) as handle:
        for row in csv.reader(handle):
            if row[0].startswith('Node0'):
                continue
            segments += 1
            first = under((row[0], float(row[1]), float(row[2])))
            second = under((row[3], float(row[4]), float(row[5])))
            if first != second:
                for bump in (first, second):
                    if bump is not None:
                        currents[bump] += abs(float(row[6])) * 1e3
    if not segments or set(currents) != set(points):
        raise SystemExit(f'integration_figures: {path}: {segments} segments, current at {len(currents)} of '
                         f'{len(points)} bumps')
    return currents, squares


def chain_rows(path):
    lengths = Counter()
    clocks = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter='\t'):
            lengths[row['chain']] += 1
            clocks.setdefault(row['chain'], set()).add(row['clock'])
    mixed = [chain for chain, names in clocks.items() if len(names) != 1]
    if not lengths or mixed:
        raise SystemExit(f'integration_figures: {path}: {len(lengths)} chains, mixed clocks on {mixed}')
    by_clock = defaultdict(list)
    for chain, count in lengths.items():
        by_clock[clocks[chain].pop()].append(count)
    return [[clock, len(counts), f'{min(counts)} to {max(counts)}', sum(counts)]
            for clock, counts in sorted(by_clock.items())]


def leakage(report):
    """Whole and SRAM leakage in mW from a power report's Total and Macro rows."""
    found = {}
    for line in open(report):
        words = line.split()
        if words[:1] in (['Total'], ['Macro']) and len(words) >= 5:
            found.setdefault(words[0], float(words[3]) * 1e3)
    if set(found) != {'Total', 'Macro'}:
        raise SystemExit(f'integration_figures: no Total or Macro row in {report}')
    return found['Total'], found['Macro']


def vt_rows(path):
    rows, total = [], None
    for line in open(path):
        words = line.split()
        if len(words) == 3 and words[2].endswith('%'):
            rows.append((words[0].upper(), int(words[1]), words[2]))
        elif words[:1] == ['cells']:
            total = int(words[1])
    if total is None or not rows:
        raise SystemExit(f'integration_figures: no count in {path}')
    return total, rows


def number(value, digits=1):
    return '' if value is None else f'{value:.{digits}f}'


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = '  '.join('=' * width for width in widths)
    lines = [rule, '  '.join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ['  '.join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return '\n'.join(lines + [rule])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--views', default='build/flow/views')
    parser.add_argument('--top', default='epp')
    parser.add_argument('--power', default='signoff/epp.power.toml')
    parser.add_argument('--signoff', help='output folder of a sign-off run that holds ir and power')
    parser.add_argument('--clock-slew', type=float, default=20.0, help='ps at the clock pins')
    parser.add_argument('--data-slew', type=float, default=20.0, help='ps at the input pins')
    parser.add_argument('--load', type=float, default=10.0, help='fF on every output')
    parser.add_argument('--pad', type=float, default=16.0, help='bump pad in um')
    args = parser.parse_args()
    view = lambda name: os.path.join(args.views, name)

    print(f'Liberty figures at {args.clock_slew:g} ps on the clock, {args.data_slew:g} ps on the inputs and '
          f'{args.load:g} fF on the outputs, worst pin of each group, in ps.\n')
    corners = {corner: liberty_figures(view(f'{args.top}_{corner}.lib'), args.clock_slew, args.data_slew, args.load)
               for corner in ('ss', 'ff')}
    for corner, figures in corners.items():
        print(f'{corner.upper()} view: %g V, %g C' % figures['operating'])
    print()
    rows = {corner: group_rows(figures) for corner, figures in corners.items()}
    port_rows = []
    for group, _, direction, budget in GROUPS:
        clock = rows['ss'][group][0]
        cells = [group, budget, clock, number(rows['ss'][group][5])]
        for corner in ('ss', 'ff'):
            _, setup, hold, early, late, _ = rows[corner][group]
            if direction == 'input':
                cells += [number(setup), number(hold)]
            else:
                cells += [f'{number(early)} to {number(late)}' if late is not None else '', '']
        port_rows.append(cells)
    print(table(['ports', 'budget', 'clock', 'pin fF', 'SS setup or out', 'SS hold', 'FF setup or out', 'FF hold'],
                port_rows))

    print('\nClock latency in the Liberty, from the clock pin to the registers, in ps.\n')
    print(table(['clock', 'SS min', 'SS max', 'FF min', 'FF max'],
                [[clock, *(number(value) for corner in ('ss', 'ff') for value in corners[corner]['latency'][clock])]
                 for clock in CLOCKS]))

    width, height, interfaces, supplies = lef_figures(view(f'{args.top}.lef'))
    print(f'\nAbstract: SIZE {width:g} by {height:g} um. Pin spans run along the edge, from the south-west corner.\n')
    order = sorted(interfaces, key=lambda key: INTERFACES.index(key[0]))
    print(table(['pins', 'edge', 'layer', 'count', 'span (um)'],
                [[*key, interfaces[key][0], f'{interfaces[key][1]:.1f} to {interfaces[key][2]:.1f}'] for key in order]))
    print(table(['supply', 'layers', 'shapes'], [[name, ' '.join(layers), count]
                                                 for name, (layers, count) in sorted(supplies.items())]))

    print('\nScan chains.\n')
    print(table(['clock', 'chains', 'flip-flops each', 'flip-flops'], chain_rows(view(f'{args.top}_scan_chains.tsv'))))

    sites = bump_sites(args.power, args.pad)
    summary, each = [], []
    for net, points in sites.items():
        bumps = len(set(points.values()))
        if not args.signoff:
            summary.append([net, bumps, len(points), '', '', ''])
            continue
        currents, squares = bump_currents(os.path.join(args.signoff, 'ir'), net, points, args.pad)
        summary.append([net, bumps, len(points), number(sum(currents.values())), number(min(currents.values())),
                        number(max(currents.values()))])
        for bump in sorted(currents, key=lambda bump: (squares[bump][1], squares[bump][0])):
            x1, y1, x2, y2 = squares[bump]
            each.append([net, f'{(x1 + x2) / 2:.1f}', f'{(y1 + y2) / 2:.1f}', number(currents[bump])])
    print('\nBump plan from the feed points, and current from the ir check in mA.\n')
    print(table(['net', 'bumps', 'feed points', 'total', 'least bump', 'most bump'], summary))
    if each:
        print('\nEach bump: pad centre in um and current in mA.\n')
        print(table(['net', 'x', 'y', 'current'], each))

    print('\nLeakage from the view sessions, in mW.\n')
    rows = []
    for corner, session in (('SS', 'slow'), ('FF', 'fast')):
        whole, macros = leakage(view(f'reports/power_{session}.rpt'))
        rows.append([corner, number(whole - macros, 2), number(macros, 2), number(whole, 2)])
    print(table(['corner', 'cells', 'SRAMs', 'total'], rows))

    total, vt = vt_rows(view(f'{args.top}_vt.txt'))
    print(f'\nThreshold voltages of the netlist, {total} cells.\n')
    print(table(['flavour', 'cells', 'share'], vt))

    if args.signoff:
        figures = json.load(open(os.path.join(args.signoff, 'report.json')))['figures']
        print('\nFigures of the sign-off run.\n')
        print(table(['figure', 'value'], sorted([name, f'{value:.4g}'] for name, value in figures.items())))


if __name__ == '__main__':
    main()
