#!/usr/bin/env python3
"""Span and pitch of each port group's pins in a DEF, and the distance from each pin to its first cell."""

import argparse
import os
import sys

from check_pin_order import read_lef
from pin_order import EDGES, Unparsed, place_on_edges, read_pins, statements

GROUPS = [
    ('det_t0_', ('det_t0_',)),
    ('det_t1_', ('det_t1_',)),
    ('west_middle', ('det_valid', 'ring_', 'chclk', 'ch_rst_n', 'scan_')),
    ('ldpc_t0_', ('ldpc_t0_',)),
    ('ldpc_t1_', ('ldpc_t1_',)),
    ('wpn_', ('wpn_',)),
    ('wps_', ('wps_',)),
]
FAR_UM = 50.0
KIT_LEFS = ['asap7sc7p5t_28_R_1x_220121a.lef', 'asap7sc7p5t_28_L_1x_220121a.lef', 'asap7sc7p5t_28_SL_1x_220121a.lef',
            'fakeram_256x64.lef', 'fakeregfile_128x64.lef']
TURNED = {'E', 'W', 'FE', 'FW'}


def group_of(name):
    for group, prefixes in GROUPS:
        if name.startswith(prefixes):
            return group
    return None


def read_cells_and_nets(path, wanted):
    """Placed cells (master, x, y, orientation in um) and the connections of the wanted nets."""
    scale = None
    cells = {}
    nets = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ['UNITS', 'DISTANCE', 'MICRONS']:
                scale = int(words[3])
            elif words[:1] == ['COMPONENTS'] and scale:
                declared = int(words[1])
                for tokens in statements(handle, 'END COMPONENTS'):
                    place = next((at for at, word in enumerate(tokens) if word in ('PLACED', 'FIXED', 'COVER')), None)
                    if place is None:
                        cells[tokens[1]] = (tokens[2], None, None, None)
                    elif tokens[place + 1] != '(' or tokens[place + 4] != ')':
                        raise Unparsed(f'component {tokens[1]}: unparsed {" ".join(tokens[place:place + 6])}')
                    else:
                        x, y = int(tokens[place + 2]) / scale, int(tokens[place + 3]) / scale
                        cells[tokens[1]] = (tokens[2], x, y, tokens[place + 5])
                if len(cells) != declared:
                    raise Unparsed(f'COMPONENTS declares {declared} cells, {len(cells)} read')
            elif words[:1] == ['NETS']:
                declared = int(words[1])
                count = 0
                for tokens in statements(handle, 'END NETS'):
                    count += 1
                    if tokens[1] not in wanted:
                        continue
                    connections = []
                    at = 2
                    while at < len(tokens) and tokens[at] != '+':
                        if tokens[at] != '(' or tokens[at + 3] != ')':
                            raise Unparsed(f'net {tokens[1]}: unparsed connection {" ".join(tokens[at:at + 4])}')
                        connections.append((tokens[at + 1], tokens[at + 2]))
                        at += 4
                    nets[tokens[1]] = connections
                if count != declared:
                    raise Unparsed(f'NETS declares {declared} nets, {count} read')
                return cells, nets
    raise Unparsed('no UNITS, COMPONENTS or NETS section')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--tsv')
    parser.add_argument('--lef', action='append', help='cell and macro abstracts, by default the kit\'s')
    args = parser.parse_args()

    lefs = args.lef
    if not lefs:
        if 'FLOW_HOME' not in os.environ:
            sys.exit('pin_report: FLOW_HOME is not set and no --lef is given')
        kit = os.path.join(os.environ['FLOW_HOME'], 'platforms', 'asap7', 'lef')
        lefs = [os.path.join(kit, name) for name in KIT_LEFS]
    masters = {}
    try:
        for path in lefs:
            masters.update(read_lef(path))
        die, pins = read_pins(args.def_path)
        cells, nets = read_cells_and_nets(args.def_path, {pin['net'] for pin in pins.values()})
    except (Unparsed, OSError, ValueError, IndexError) as error:
        sys.exit(f'pin_report: unparsed: {error}')
    placed, problems = place_on_edges(pins, die)
    problems = [f'{name}: {problem}' for name, problem in problems.items()]

    # first cell of each pin
    first = {}
    for name, pin in sorted(pins.items()):
        if name not in placed:
            continue
        connections = nets.get(pin['net'])
        if pin['net'] is None or connections is None:
            problems.append(f'{name}: no net')
            continue
        candidates = []
        for instance, terminal in connections:
            if instance == 'PIN':
                continue
            master, x, y, orient = cells.get(instance, (None, None, None, None))
            if master not in masters or x is None:
                problems.append(f'{name}: cell {instance} is not placed or its master {master} has no abstract')
                continue
            if pin['direction'] == 'OUTPUT' and masters[master]['pins'].get(terminal, {}).get('direction') != 'OUTPUT':
                continue
            width, height = masters[master]['size']
            if orient in TURNED:
                width, height = height, width
            distance = abs(x + width / 2 - pin['point'][0]) + abs(y + height / 2 - pin['point'][1])
            candidates.append((distance, instance, (x + width / 2, y + height / 2)))
        if not candidates:
            problems.append(f'{name}: net {pin["net"]} has no {"driver" if pin["direction"] == "OUTPUT" else "cell"}')
        elif pin['direction'] == 'OUTPUT' and len(candidates) > 1:
            problems.append(f'{name}: net {pin["net"]} has {len(candidates)} drivers')
        else:
            first[name] = min(candidates)

    # far pins
    far = [name for name in first if first[name][0] > FAR_UM]
    far.sort(key=lambda name: (str(group_of(name)), name))
    for name in far:
        print(f'far {name}\t{group_of(name)}\t{first[name][0]:.1f}\t{first[name][1]}')

    # group table
    rows = [('group', 'edge', 'pins', 'span_um', 'start_um', 'end_um', 'min_pitch_um', 'max_distance_um')]
    for name in pins:
        if group_of(name) is None:
            problems.append(f'{name}: in no port group')
    for group, _ in GROUPS:
        members = [name for name in placed if group_of(name) == group]
        edges = sorted({placed[name]['edge'] for name in members}, key=EDGES.index)
        if len(edges) != 1:
            problems.append(f'group {group}: pins on {len(edges)} edges ({" ".join(edges)})')
            continue
        positions = sorted(placed[name]['position'] for name in members)
        pitch = min((b - a for a, b in zip(positions, positions[1:])), default=None)
        distances = [first[name][0] for name in members if name in first]
        rows.append((group, edges[0], str(len(members)), f'{positions[-1] - positions[0]:.3f}', f'{positions[0]:.3f}',
                     f'{positions[-1]:.3f}', '-' if pitch is None else f'{pitch:.3f}',
                     f'{max(distances):.1f}' if distances else '-'))
    print('\n'.join('\t'.join(row) for row in rows))
    if args.tsv:
        with open(args.tsv, 'w') as out:
            out.write('# generated by scripts/pin_report.py from the DEF of a layout; do not edit\n')
            out.write(''.join('\t'.join(row) + '\n' for row in rows))

    for problem in problems:
        print(f'pin_report: {problem}')
    print(f'pin_report: {len(pins)} signal pins, {len(far)} over {FAR_UM:.0f} um from their first cell, '
          f'{len(problems)} problems')
    sys.exit(1 if problems else 0)


if __name__ == '__main__':
    main()
