#!/usr/bin/env python3
"""Write the edge, layer and order along the edge of every signal port of a DEF."""

import argparse
import sys

EDGES = ('west', 'east', 'north', 'south')
# DEF orientation applied to a point of a pin's shape
TURNS = {
    'N': lambda x, y: (x, y), 'S': lambda x, y: (-x, -y), 'W': lambda x, y: (-y, x), 'E': lambda x, y: (y, -x),
    'FN': lambda x, y: (-x, y), 'FS': lambda x, y: (x, -y), 'FW': lambda x, y: (y, x), 'FE': lambda x, y: (-y, -x),
}
# half a database unit, in um
TOUCH_UM = 0.0005


class Unparsed(Exception):
    pass


def statements(lines, end):
    """Yield each '- name ... ;' statement of a DEF section as tokens, up to the line END."""
    tokens = []
    for line in lines:
        if line.strip() == end:
            if tokens:
                raise Unparsed(f'statement without ";" before {end}: {" ".join(tokens[:4])}')
            return
        tokens.extend(line.split())
        if tokens and tokens[-1] == ';':
            if tokens[0] != '-':
                raise Unparsed(f'unparsed line in section {end[4:]}: {" ".join(tokens[:6])}')
            yield tokens[:-1]
            tokens = []
    raise Unparsed(f'file ends before {end}')


def read_pin(tokens, scale):
    """One PINS statement: name, net, direction, use, placed point and shapes in um."""
    pin = {'name': tokens[1], 'net': None, 'direction': 'INPUT', 'use': 'SIGNAL', 'point': None, 'shapes': []}
    ports = []
    at = 2
    while at < len(tokens):
        if tokens[at] != '+':
            raise Unparsed(f'pin {pin["name"]}: unexpected {tokens[at]}')
        key = tokens[at + 1]
        if key == 'NET':
            pin['net'] = tokens[at + 2]
            at += 3
        elif key == 'DIRECTION':
            pin['direction'] = tokens[at + 2]
            at += 3
        elif key == 'USE':
            pin['use'] = tokens[at + 2]
            at += 3
        elif key == 'SPECIAL':
            at += 2
        elif key == 'PORT':
            ports.append({'layers': [], 'place': None})
            at += 2
        elif key == 'LAYER':
            box = tokens[at + 3:at + 11]
            if len(box) != 8 or box[0] != '(' or box[3:5] != [')', '('] or box[7] != ')':
                raise Unparsed(f'pin {pin["name"]}: unparsed LAYER {" ".join(tokens[at + 2:at + 11])}')
            if not ports:
                ports.append({'layers': [], 'place': None})
            numbers = [int(value) for value in box[1:3] + box[5:7]]
            ports[-1]['layers'].append((tokens[at + 2], numbers))
            at += 11
        elif key in ('PLACED', 'FIXED', 'COVER'):
            place = tokens[at + 2:at + 7]
            if len(place) != 5 or place[0] != '(' or place[3] != ')' or place[4] not in TURNS:
                raise Unparsed(f'pin {pin["name"]}: unparsed {key} {" ".join(place)}')
            if not ports:
                ports.append({'layers': [], 'place': None})
            ports[-1]['place'] = (int(place[1]), int(place[2]), place[4])
            at += 7
        else:
            raise Unparsed(f'pin {pin["name"]}: unparsed + {key}')

    # shapes in die coordinates
    for port in ports:
        if port['place'] is None:
            continue
        x, y, orient = port['place']
        if pin['point'] is None:
            pin['point'] = (x / scale, y / scale)
        for layer, (x1, y1, x2, y2) in port['layers']:
            corners = [TURNS[orient](x1, y1), TURNS[orient](x2, y2)]
            xs = sorted(x + cx for cx, _ in corners)
            ys = sorted(y + cy for _, cy in corners)
            pin['shapes'].append((layer, xs[0] / scale, ys[0] / scale, xs[1] / scale, ys[1] / scale))
    return pin


def read_pins(path):
    """Die box and signal pins of a DEF, in um; stops after the PINS section."""
    scale = None
    die = None
    pins = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ['UNITS', 'DISTANCE', 'MICRONS']:
                scale = int(words[3])
            elif words[:1] == ['DIEAREA']:
                if len(words) != 10 or scale is None:
                    raise Unparsed(f'DIEAREA is not one rectangle after UNITS: {line.strip()}')
                die = tuple(int(words[index]) / scale for index in (2, 3, 6, 7))
            elif words[:1] == ['PINS']:
                declared = int(words[1])
                count = 0
                for tokens in statements(handle, 'END PINS'):
                    count += 1
                    pin = read_pin(tokens, scale)
                    if pin['use'] not in ('POWER', 'GROUND'):
                        pins[pin['name']] = pin
                if count != declared:
                    raise Unparsed(f'PINS declares {declared} pins, {count} read')
                break
    if die is None:
        raise Unparsed('no DIEAREA')
    if scale is None or not pins:
        raise Unparsed('no UNITS or no signal pin in a PINS section')
    return die, pins


def place_on_edges(pins, die):
    """Edge, layers and position along the edge of each pin from its shapes, and the pins that have none."""
    left, bottom, right, top = die
    placed = {}
    problems = {}
    for name, pin in sorted(pins.items()):
        touching = {}
        outside = False
        for layer, x1, y1, x2, y2 in pin['shapes']:
            outside |= x1 < left - TOUCH_UM or y1 < bottom - TOUCH_UM or x2 > right + TOUCH_UM or y2 > top + TOUCH_UM
            edges = {'west': x1 <= left + TOUCH_UM, 'east': x2 >= right - TOUCH_UM,
                     'south': y1 <= bottom + TOUCH_UM, 'north': y2 >= top - TOUCH_UM}
            for edge, touches in edges.items():
                if touches:
                    middle = (y1 + y2) / 2 if edge in ('west', 'east') else (x1 + x2) / 2
                    touching.setdefault(edge, []).append((layer, middle))
        if not pin['shapes']:
            problems[name] = 'no shape'
        elif outside:
            problems[name] = 'a shape outside the die'
        elif not touching:
            problems[name] = 'no shape on a die edge'
        elif len(touching) > 1:
            problems[name] = f'shapes on the {" and ".join(sorted(touching))} edges'
        else:
            edge, shapes = touching.popitem()
            layer = ','.join(sorted({layer for layer, _ in shapes}))
            position = sum(middle for _, middle in shapes) / len(shapes)
            placed[name] = {'edge': edge, 'layer': layer, 'position': position}
    return placed, problems


def ranks(placed, names=None):
    """Rank of each pin along its edge, south to north and west to east; ties go by name."""
    order = {}
    for edge in EDGES:
        on_edge = [name for name, pin in placed.items() if pin['edge'] == edge and (names is None or name in names)]
        on_edge.sort(key=lambda name: (placed[name]['position'], name))
        order.update((name, rank) for rank, name in enumerate(on_edge))
    return order


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_path', default='build/eco1/orfs/results/asap7/epp/base/6_final.def')
    parser.add_argument('--release', default='1.2')
    parser.add_argument('--output', default='flow/pin_order.tsv')
    args = parser.parse_args()

    try:
        die, pins = read_pins(args.def_path)
    except (Unparsed, OSError, ValueError, IndexError) as error:
        sys.exit(f'pin_order: {args.def_path}: {error}')
    placed, problems = place_on_edges(pins, die)
    if problems:
        print('\n'.join(f'pin_order: {name}: {problem}' for name, problem in problems.items()))
        sys.exit(f'pin_order: {len(problems)} pins without an edge')
    order = ranks(placed)

    rows = sorted(placed, key=lambda name: (EDGES.index(placed[name]['edge']), order[name]))
    with open(args.output, 'w') as out:
        out.write(f"# generated by scripts/pin_order.py from release {args.release}'s final layout; do not edit\n")
        out.write(f'# die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, {len(rows)} signal ports\n')
        out.write('port\tedge\tlayer\trank\tposition_um\n')
        for name in rows:
            pin = placed[name]
            out.write(f'{name}\t{pin["edge"]}\t{pin["layer"]}\t{order[name]}\t{pin["position"]:.3f}\n')
    counts = ', '.join(f'{edge} {sum(pin["edge"] == edge for pin in placed.values())}' for edge in EDGES)
    print(f'pin_order: {len(rows)} signal ports ({counts}) written to {args.output}')


if __name__ == '__main__':
    main()
