#!/usr/bin/env python3
"""Hold a LEF abstract's signal pins to the edge, layer and order along the edge of a reference abstract."""

import argparse
import sys

from pin_order import EDGES, Unparsed, place_on_edges, ranks

LIBRARY_STATEMENTS = {'VERSION', 'BUSBITCHARS', 'DIVIDERCHAR', 'NAMESCASESENSITIVE', 'MANUFACTURINGGRID'}
LIBRARY_BLOCKS = {'UNITS', 'PROPERTYDEFINITIONS'}


class Tokens:
    def __init__(self, path):
        self.words = []
        with open(path) as handle:
            for line in handle:
                self.words.extend(line.split('#', 1)[0].replace(';', ' ; ').split())
        self.at = 0

    def peek(self, count=1):
        if self.at + count > len(self.words):
            raise Unparsed('file ends inside a statement or block')
        return self.words[self.at:self.at + count]

    def take(self, count=1):
        words = self.peek(count)
        self.at += count
        return words

    def statement(self):
        """The words up to the next ';', which is dropped."""
        words = []
        while self.peek()[0] != ';':
            words.extend(self.take())
        self.at += 1
        return words

    def skip_to(self, *closing):
        while self.peek(len(closing)) != list(closing):
            self.at += 1
        self.at += len(closing)


def read_port(tokens, pin):
    layer = None
    while tokens.peek()[0] != 'END':
        words = tokens.statement()
        if words[0] == 'LAYER':
            layer = words[1]
        elif words[0] == 'RECT':
            numbers = words[3:] if words[1] == 'MASK' else words[1:]
            if len(numbers) != 4 or layer is None:
                raise Unparsed(f'pin {pin["name"]}: unparsed RECT {" ".join(words[1:])}')
            x1, y1, x2, y2 = (float(value) for value in numbers)
            pin['shapes'].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif words[0] not in ('POLYGON', 'VIA', 'CLASS', 'WIDTH'):
            raise Unparsed(f'pin {pin["name"]}: unparsed port statement {words[0]}')
    tokens.take()


def read_macro(tokens, name):
    macro = {'size': None, 'origin': (0.0, 0.0), 'pins': {}}
    while tokens.peek(2) != ['END', name]:
        key = tokens.peek()[0]
        if key == 'PIN':
            pin_name = tokens.take(2)[1]
            pin = {'name': pin_name, 'direction': 'INPUT', 'use': 'SIGNAL', 'shapes': []}
            while tokens.peek(2) != ['END', pin_name]:
                if tokens.peek()[0] == 'PORT':
                    tokens.take()
                    read_port(tokens, pin)
                    continue
                words = tokens.statement()
                if words[0] in ('DIRECTION', 'USE'):
                    pin[words[0].lower()] = words[1]
            tokens.take(2)
            macro['pins'][pin_name] = pin
        elif key == 'OBS':
            tokens.skip_to('END')
        else:
            words = tokens.statement()
            if words[0] == 'SIZE':
                if len(words) != 4 or words[2] != 'BY':
                    raise Unparsed(f'macro {name}: unparsed SIZE {" ".join(words[1:])}')
                macro['size'] = (float(words[1]), float(words[3]))
            elif words[0] == 'ORIGIN':
                macro['origin'] = (float(words[1]), float(words[2]))
    tokens.take(2)
    if macro['size'] is None:
        raise Unparsed(f'macro {name}: no SIZE')
    return macro


def read_lef(path):
    """MACRO name to its size, origin and pins (direction, use, shapes in um)."""
    tokens = Tokens(path)
    macros = {}
    while tokens.peek(2) != ['END', 'LIBRARY']:
        key = tokens.peek()[0]
        if key in LIBRARY_STATEMENTS:
            tokens.statement()
        elif key in LIBRARY_BLOCKS:
            tokens.skip_to('END', key)
        elif key == 'SITE':
            tokens.skip_to('END', tokens.peek(2)[1])
        elif key == 'MACRO':
            name = tokens.take(2)[1]
            macros[name] = read_macro(tokens, name)
        else:
            raise Unparsed(f'unparsed statement {key}')
    return macros


def abstract_pins(path):
    """Edge, layer and position of the signal pins of the one macro of a block abstract."""
    macros = read_lef(path)
    if len(macros) != 1:
        raise Unparsed(f'{len(macros)} macros, a block abstract has one')
    macro = next(iter(macros.values()))
    width, height = macro['size']
    ox, oy = macro['origin']
    pins = {}
    for name, pin in macro['pins'].items():
        if pin['use'] in ('POWER', 'GROUND'):
            continue
        shapes = [(layer, x1 + ox, y1 + oy, x2 + ox, y2 + oy) for layer, x1, y1, x2, y2 in pin['shapes']]
        pins[name] = {'shapes': shapes}
    return place_on_edges(pins, (0.0, 0.0, width, height))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--reference', required=True)
    parser.add_argument('--candidate', required=True)
    parser.add_argument('--report')
    args = parser.parse_args()

    lines = []
    sides = {}
    counts = dict.fromkeys(('unparsed', 'shape', 'missing', 'extra', 'edge', 'layer', 'rank'), 0)
    for role, path in (('reference', args.reference), ('candidate', args.candidate)):
        try:
            placed, problems = abstract_pins(path)
        except (Unparsed, OSError, ValueError) as error:
            lines.append(f'unparsed {role} {path}: {error}')
            sides[role] = None
            counts['unparsed'] += 1
            continue
        if not placed and not problems:
            lines.append(f'unparsed {role} {path}: no signal pin')
            counts['unparsed'] += 1
        counts['shape'] += len(problems)
        lines.extend(f'pin {name}: {problem} in the {role}' for name, problem in problems.items())
        sides[role] = (placed, set(placed) | set(problems))

    if sides['reference'] and sides['candidate']:
        reference, reference_names = sides['reference']
        candidate, candidate_names = sides['candidate']
        for name in sorted(reference_names - candidate_names):
            lines.append(f'missing {name}')
            counts['missing'] += 1
        for name in sorted(candidate_names - reference_names):
            lines.append(f'extra {name}')
            counts['extra'] += 1
        common = set(reference) & set(candidate)
        for name in sorted(common):
            for key in ('edge', 'layer'):
                if reference[name][key] != candidate[name][key]:
                    lines.append(f'{key} {name}: {reference[name][key]} in the reference, {candidate[name][key]} here')
                    counts[key] += 1

        # Ranks are taken among the pins that both abstracts put on the same edge, so that a missing or
        # moved pin is reported once and does not shift every pin after it.
        same_edge = {name for name in common if reference[name]['edge'] == candidate[name]['edge']}
        reference_rank = ranks(reference, same_edge)
        candidate_rank = ranks(candidate, same_edge)
        for edge in EDGES:
            for name in sorted((name for name in same_edge if reference[name]['edge'] == edge), key=reference_rank.get):
                if reference_rank[name] != candidate_rank[name]:
                    lines.append(f'rank {name}: {edge} {reference_rank[name]} in the reference, '
                                 f'{candidate_rank[name]} here ({candidate[name]["position"]:.3f} um)')
                    counts['rank'] += 1

    sizes = [f'{len(sides[role][1])} {role}' if sides[role] else f'unparsed {role}' for role in sides]
    tally = ', '.join(f'{count} {key}' for key, count in counts.items())
    verdict = 'FAIL' if lines else 'PASS'
    summary = f'CHECK_PIN_ORDER {verdict} {" and ".join(sizes)} signal pins: {tally}'
    if args.report:
        with open(args.report, 'w') as out:
            out.write(''.join(line + '\n' for line in lines) + summary + '\n')
    print('\n'.join(lines + [summary]))
    sys.exit(verdict == 'FAIL')


if __name__ == '__main__':
    main()
