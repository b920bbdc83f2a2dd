#!/usr/bin/env python3
"""Hold a LEF abstract's outline and pins, rectangle for rectangle, to those of a reference abstract."""

import argparse
import re
import sys
from collections import Counter
from decimal import Decimal

TOKEN = re.compile(r'"[^"]*"|;|[^\s;]+')
NUMBER = re.compile(r'[+-]?(\d+(\.\d*)?|\.\d+)([eE][+-]?\d+)?$')
LIBRARY_STATEMENTS = {'VERSION', 'BUSBITCHARS', 'DIVIDERCHAR', 'NAMESCASESENSITIVE', 'MANUFACTURINGGRID'}
LIBRARY_BLOCKS = {'UNITS', 'PROPERTYDEFINITIONS'}
DIRECTIONS = (['INPUT'], ['OUTPUT'], ['OUTPUT', 'TRISTATE'], ['INOUT'], ['FEEDTHRU'])
USES = {'SIGNAL', 'CLOCK', 'ANALOG', 'POWER', 'GROUND'}
SUPPLY_USES = {'POWER', 'GROUND'}
PIN_SHAPES = {'ABUTMENT', 'RING', 'FEEDTHRU'}
PORT_CLASSES = {'NONE', 'CORE', 'BUMP'}
SYMMETRIES = {'X', 'Y', 'R90'}
OUTLINE_FIELDS = ('SIZE', 'ORIGIN', 'CLASS', 'SYMMETRY', 'FOREIGN', 'SITE')


class Unparsed(Exception):
    pass


class Tokens:
    def __init__(self, path):
        self.path = path
        self.words = []
        with open(path) as handle:
            for line_number, line in enumerate(handle, 1):
                for word in TOKEN.findall(line):
                    if word.startswith('#'):
                        break
                    self.words.append((word, line_number))
        self.at = 0

    def done(self):
        return self.at >= len(self.words)

    def line(self):
        if not self.words:
            return 0
        return self.words[min(self.at, len(self.words) - 1)][1]

    def error(self, text, line=None):
        return Unparsed(f'line {line or self.line()}: {text}')

    def peek(self, count=1):
        if self.at + count > len(self.words):
            raise self.error('file ends inside a statement or block')
        return [word for word, _ in self.words[self.at:self.at + count]]

    def take(self, count=1):
        words = self.peek(count)
        self.at += count
        return words

    def statement(self):
        words = []
        while self.peek()[0] != ';':
            words.extend(self.take())
        self.at += 1
        if not words:
            raise self.error('empty statement')
        return words

    def skip_to(self, *closing):
        while self.peek(len(closing)) != list(closing):
            self.at += 1
        self.at += len(closing)


# Coordinates stay decimal, so that 0.07 and 0.070 are equal and no binary rounding can hide a small move.
def number(tokens, word, line):
    if not NUMBER.match(word):
        raise tokens.error(f'{word} is not a number', line)
    return Decimal(word)


def show(value):
    if isinstance(value, Decimal):
        return format(value.normalize(), 'f')
    if isinstance(value, (tuple, list)):
        return ' '.join(show(part) for part in value) or '(none)'
    if isinstance(value, frozenset):
        return ' '.join(sorted(value)) or '(none)'
    return '(none)' if value is None else str(value)


def counted(count, noun, verb=''):
    if count != 1:
        noun += 's'
        verb = verb.replace('differs', 'differ')
    return f'{count} {noun} {verb}'.rstrip()


def show_outline(field, value):
    if field == 'SIZE' and value is not None:
        return f'{show(value[0])} BY {show(value[1])}'
    return show(value)


def show_shape(shape):
    layer, mask, x1, y1, x2, y2 = shape
    masked = f' MASK {mask}' if mask else ''
    return f'{layer} RECT{masked} {show((x1, y1, x2, y2))}'


def read_port(tokens, pin_name):
    port = {'class': None, 'shapes': Counter()}
    layer = None
    while tokens.peek()[0] != 'END':
        line = tokens.line()
        words = tokens.statement()
        key = words[0]
        if key == 'LAYER' and len(words) == 2:
            layer = words[1]
        elif key == 'RECT':
            mask = ''
            values = words[1:]
            if len(values) == 6 and values[0] == 'MASK':
                mask, values = values[1], values[2:]
            if len(values) != 4 or layer is None:
                raise tokens.error(f'pin {pin_name}: unparsed {" ".join(words)}', line)
            x1, y1, x2, y2 = (number(tokens, value, line) for value in values)
            port['shapes'][(layer, mask, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))] += 1
        elif key == 'CLASS' and len(words) == 2 and words[1] in PORT_CLASSES and port['class'] is None:
            port['class'] = words[1]
        else:
            raise tokens.error(f'pin {pin_name}: unparsed port statement {" ".join(words)}', line)
    tokens.take()
    if not port['shapes']:
        raise tokens.error(f'pin {pin_name}: PORT without RECT shapes')
    return port


def read_pin(tokens, name, line):
    pin = {'direction': None, 'use': None, 'shape': None, 'ports': []}
    while tokens.peek(2) != ['END', name]:
        if tokens.peek()[0] == 'PORT':
            tokens.take()
            pin['ports'].append(read_port(tokens, name))
            continue
        start = tokens.line()
        words = tokens.statement()
        key = words[0]
        if key == 'DIRECTION' and words[1:] in DIRECTIONS:
            value = ' '.join(words[1:])
        elif key == 'USE' and len(words) == 2 and words[1] in USES:
            value = words[1]
        elif key == 'SHAPE' and len(words) == 2 and words[1] in PIN_SHAPES:
            value = words[1]
        else:
            raise tokens.error(f'pin {name}: unparsed statement {" ".join(words)}', start)
        if pin[key.lower()] is not None:
            raise tokens.error(f'pin {name}: second {key} statement', start)
        pin[key.lower()] = value
    tokens.take(2)
    if not pin['ports']:
        raise tokens.error(f'pin {name} has no PORT', line)
    return pin


def read_obstruction(tokens):
    layers = set()
    shapes = 0
    layer = None
    while tokens.peek()[0] != 'END':
        line = tokens.line()
        words = tokens.statement()
        if words[0] == 'LAYER':
            layer = words[1]
            layers.add(layer)
        elif words[0] in ('RECT', 'POLYGON') and layer is not None:
            shapes += 1
        else:
            raise tokens.error(f'OBS: unparsed statement {" ".join(words)}', line)
    tokens.take()
    return layers, shapes


def read_header(tokens, words, line):
    key = words[0]
    values = words[1:]
    if key == 'CLASS' and 1 <= len(values) <= 2:
        return tuple(values)
    if key == 'SIZE' and len(values) == 3 and values[1] == 'BY':
        return (number(tokens, values[0], line), number(tokens, values[2], line))
    if key == 'ORIGIN' and len(values) == 2:
        return tuple(number(tokens, value, line) for value in values)
    if key == 'SYMMETRY' and values and set(values) <= SYMMETRIES:
        return frozenset(values)
    if key == 'FOREIGN' and len(values) in (1, 3, 4):
        point = tuple(number(tokens, value, line) for value in values[1:3])
        return (values[0],) + point + tuple(values[3:])
    if key == 'SITE' and len(values) == 1:
        return values[0]
    raise tokens.error(f'unparsed macro statement {" ".join(words)}', line)


def read_macro(tokens, name):
    macro = {'name': name, 'header': {}, 'pins': {}, 'obstruction': (set(), 0)}
    while tokens.peek(2) != ['END', name]:
        line = tokens.line()
        key = tokens.peek()[0]
        if key == 'PIN':
            pin_name = tokens.take(2)[1]
            if pin_name in macro['pins']:
                raise tokens.error(f'second PIN {pin_name}', line)
            macro['pins'][pin_name] = read_pin(tokens, pin_name, line)
        elif key == 'OBS':
            tokens.take()
            layers, shapes = read_obstruction(tokens)
            macro['obstruction'] = (macro['obstruction'][0] | layers, macro['obstruction'][1] + shapes)
        else:
            words = tokens.statement()
            if words[0] in macro['header']:
                raise tokens.error(f'second {words[0]} statement in macro {name}', line)
            macro['header'][words[0]] = read_header(tokens, words, line)
    tokens.take(2)

    if 'SIZE' not in macro['header']:
        raise tokens.error(f'macro {name} has no SIZE')
    if not macro['pins']:
        raise tokens.error(f'macro {name} has no pins')
    # a LEF macro without ORIGIN has its origin at 0 0
    macro['header'].setdefault('ORIGIN', (Decimal(0), Decimal(0)))
    macro['header'].setdefault('SYMMETRY', frozenset())
    return macro


def read_lef(path):
    tokens = Tokens(path)
    macros = []
    while not tokens.done():
        line = tokens.line()
        key = tokens.peek()[0]
        if key == 'END' and tokens.peek(2) == ['END', 'LIBRARY']:
            tokens.take(2)
            if not tokens.done():
                raise tokens.error('statements after END LIBRARY')
        elif key in LIBRARY_STATEMENTS:
            tokens.statement()
        elif key in LIBRARY_BLOCKS:
            tokens.skip_to('END', key)
        elif key == 'SITE':
            tokens.skip_to('END', tokens.peek(2)[1])
        elif key == 'MACRO':
            name = tokens.take(2)[1]
            macros.append(read_macro(tokens, name))
        else:
            raise tokens.error(f'unparsed library statement {key}', line)
    if len(macros) != 1:
        raise Unparsed(f'{len(macros)} macros, a block abstract has exactly one')
    return macros[0]


def supply(pin):
    return pin['use'] in SUPPLY_USES


def pin_differences(name, reference, candidate):
    lines = []
    for key in ('direction', 'use', 'shape'):
        if reference[key] != candidate[key]:
            lines.append(f'pin {name}: {key.upper()} {show(reference[key])} in the reference, '
                         f'{show(candidate[key])} here')
    reference_ports = sorted(show(port['class']) for port in reference['ports'])
    candidate_ports = sorted(show(port['class']) for port in candidate['ports'])
    if reference_ports != candidate_ports:
        lines.append(f'pin {name}: {len(reference_ports)} PORT ({show(reference_ports)}) in the reference, '
                     f'{len(candidate_ports)} ({show(candidate_ports)}) here')

    reference_shapes = sum((port['shapes'] for port in reference['ports']), Counter())
    candidate_shapes = sum((port['shapes'] for port in candidate['ports']), Counter())
    lost = sorted((reference_shapes - candidate_shapes).elements())
    added = sorted((candidate_shapes - reference_shapes).elements())
    if len(lost) == 1 and len(added) == 1 and lost[0][:2] == added[0][:2]:
        old, new = lost[0], added[0]
        dx, dy = new[2] - old[2], new[3] - old[3]
        if (new[4] - new[2], new[5] - new[3]) == (old[4] - old[2], old[5] - old[3]):
            lines.append(f'pin {name}: moved by {show(dx)} {show(dy)} um ({show_shape(old)} in the reference, '
                         f'{show_shape(new)} here)')
        else:
            lines.append(f'pin {name}: {show_shape(old)} in the reference, {show_shape(new)} here')
    elif lost or added:
        parts = []
        for side, shapes in (('reference', lost), ('candidate', added)):
            if shapes:
                more = f' and {len(shapes) - 1} more' if len(shapes) > 1 else ''
                parts.append(f'{len(shapes)} only in the {side} ({show_shape(shapes[0])}{more})')
        lines.append(f'pin {name}: shapes differ, {", ".join(parts)}')
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--reference', required=True)
    parser.add_argument('--candidate', required=True)
    parser.add_argument('--report')
    parser.add_argument('--limit', type=int, default=40, help='difference lines listed before a count of the rest')
    args = parser.parse_args()

    lines = []
    macros = {}
    for role, path in (('reference', args.reference), ('candidate', args.candidate)):
        try:
            macro = read_lef(path)
        except (Unparsed, OSError, UnicodeDecodeError) as error:
            lines.append(f'unparsed {role} {path}: {error}')
            continue
        macros[role] = macro
        signal = sum(not supply(pin) for pin in macro['pins'].values())
        layers, shapes = macro['obstruction']
        lines.append(f'{role} {path}: macro {macro["name"]}, {len(macro["pins"])} pins ({signal} signal, '
                     f'{len(macro["pins"]) - signal} supply), OBS {shapes} shapes on {len(layers)} layers')

    if len(macros) < 2:
        summary = 'check_pin_places: FAIL, ' + ' and '.join(
            f'the {role} could not be read' for role in ('reference', 'candidate') if role not in macros)
        status = 2
    else:
        reference, candidate = macros['reference'], macros['candidate']
        differences = []
        if reference['name'] != candidate['name']:
            differences.append(f'macro name: {reference["name"]} in the reference, {candidate["name"]} here')
        outline = 0
        for field in OUTLINE_FIELDS:
            expected = reference['header'].get(field)
            found = candidate['header'].get(field)
            if expected != found:
                differences.append(f'outline {field}: {show_outline(field, expected)} in the reference, '
                                   f'{show_outline(field, found)} here')
                outline += 1

        missing = [name for name in reference['pins'] if name not in candidate['pins']]
        extra = [name for name in candidate['pins'] if name not in reference['pins']]
        differences.extend(f'missing pin {name}' for name in missing)
        differences.extend(f'extra pin {name}' for name in extra)
        common = [name for name in reference['pins'] if name in candidate['pins']]
        differing = {'signal': 0, 'supply': 0}
        compared = {'signal': [], 'supply': []}
        for name in common:
            kind = 'supply' if supply(reference['pins'][name]) else 'signal'
            compared[kind].append(name)
            found = pin_differences(name, reference['pins'][name], candidate['pins'][name])
            if found:
                differing[kind] += 1
                differences.extend(found)

        lines.extend(differences[:args.limit])
        if len(differences) > args.limit:
            lines.append(f'{len(differences) - args.limit} more difference lines not listed')
        lines.append(f'compared {len(compared["signal"])} signal pins and {len(compared["supply"])} supply pins '
                     f'({", ".join(compared["supply"]) or "none"}) by DIRECTION, USE, SHAPE, PORT and every '
                     f'layer and RECT, as written, with exact decimal equality')
        lines.append('not compared: OBS, which belongs to the layout inside the outline, '
                     'and the order of the PIN entries')
        if differences:
            tally = [counted(count, f'{kind} pin', 'differs') for kind, count in differing.items() if count]
            if outline:
                tally.insert(0, counted(outline, 'outline statement', 'differs'))
            if reference['name'] != candidate['name']:
                tally.insert(0, 'the macro name differs')
            if missing:
                tally.append(counted(len(missing), 'pin', 'missing'))
            if extra:
                tally.append(counted(len(extra), 'pin', 'extra'))
            summary = f'check_pin_places: FAIL, {", ".join(tally)}, of {len(common)} pins compared'
            status = 1
        else:
            summary = (f'check_pin_places: PASS, {len(common)} pins equal to the reference '
                       f'({len(compared["signal"])} signal, {len(compared["supply"])} supply)')
            status = 0

    print('\n'.join(lines + [summary]))
    if args.report:
        try:
            with open(args.report, 'w') as out:
                out.write(''.join(line + '\n' for line in lines + [summary]))
        except OSError as error:
            print(f'check_pin_places: FAIL, report {args.report} not written: {error}')
            status = 2
    sys.exit(status)


if __name__ == '__main__':
    main()
