#!/usr/bin/env python3
"""List the spare cell islands of a final layout: mix, count, grid, chains and clock leaves of the spare flops."""

import argparse
import math
import re
import sys
from collections import Counter, defaultdict


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--chains', required=True, help='scan chain record of the layout')
    parser.add_argument('--pitch', type=float, default=30.0, help='largest grid pitch allowed, um')
    # The spares move to their nearest leaf once the tree stands, and the repair behind the tree then
    # legalizes the leaf buffers again, which shifts them by up to a few microns.
    parser.add_argument('--leaf-slack', type=float, default=5.0,
                        help='how much farther than the nearest leaf the own leaf of a spare flop may lie, um')
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    components = re.search(r'^COMPONENTS \d+ ;(.*?)^END COMPONENTS', text, re.S | re.M)
    nets = re.search(r'^NETS \d+ ;(.*?)^END NETS', text, re.S | re.M)
    if not components or not nets:
        sys.exit('spare_list: the DEF has no COMPONENTS or NETS section')

    islands = defaultdict(list)
    masters = Counter()
    for name, master, status, x, y in re.findall(
            r'^\s*- (spare_\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)', components.group(1), re.M):
        island = int(re.match(r'spare_(\d+)_', name).group(1))
        islands[island].append((name, master, int(x) / units, int(y) / units))
        masters[master] += 1
    if not islands:
        sys.exit('spare_list: no spare cell in the layout')

    mixes = Counter(tuple(sorted(Counter(m for _, m, _, _ in cells).items())) for cells in islands.values())
    centres = {i: (sum(c[2] for c in cells) / len(cells), sum(c[3] for c in cells) / len(cells))
               for i, cells in islands.items()}
    nearest = [min(math.dist(centres[i], centres[j]) for j in centres if j != i) for i in centres]

    # each spare flop: its chain, and the driver of its clock net
    chained = {}
    for line in open(args.chains):
        fields = line.rstrip('\n').split('\t')
        if len(fields) == 4 and fields[3].startswith('spare_'):
            chained[fields[3].replace('\\', '')] = fields[0]
    place = {name: (int(x) / units, int(y) / units) for name, x, y in re.findall(
        r'^\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)', components.group(1), re.M)}
    master = dict(re.findall(r'^\s*- (\S+) (\S+) ', components.group(1), re.M))
    clock_driver = {}
    leaves = set()
    driven_by = {}
    input_net = {}
    for statement in nets.group(1).split(';'):
        head = re.match(r'\s*- (\S+)', statement)
        if not head:
            continue
        pins = re.findall(r'\( (\S+) (\S+) \)', statement)
        for inst, pin in pins:
            if pin in ('Y', 'GCLK'):
                driven_by[head.group(1)] = inst
            elif pin == 'A' and master.get(inst, '').startswith('BUF'):
                input_net[inst] = head.group(1)
        clocked = [inst for inst, pin in pins if pin == 'CLK']
        drivers = [inst for inst, pin in pins if pin == 'Y']
        if clocked and drivers:
            leaves.add(drivers[0])
        for flop in clocked:
            if flop.startswith('spare_'):
                clock_driver[flop] = drivers[0] if drivers else None

    def free_running(buffer):
        """A clock buffer reached from the chclk port through buffers alone, with no clock gate."""
        for _ in range(64):
            net = input_net.get(buffer)
            if net is None:
                return False
            if net == 'chclk':
                return True
            buffer = driven_by.get(net)
            if buffer is None or not master.get(buffer, '').startswith('BUF'):
                return False
        return False

    leaves = {leaf for leaf in leaves if master.get(leaf, '').startswith('BUF') and free_running(leaf)}
    flops = [c[0] for cells in islands.values() for c in cells if c[1].startswith('SDF')]
    unchained = [f for f in flops if f not in chained]
    unclocked = [f for f in flops if clock_driver.get(f) not in leaves]
    not_rvt = sorted(m for m in masters if not m.endswith('_R'))

    print(f'islands {len(islands)}, cells {sum(masters.values())}, flops {len(flops)}')
    for mix, count in mixes.items():
        print(f'mix of {count} islands: ' + ', '.join(f'{n} {m}' for m, n in mix))
    print(f'neighbouring islands {min(nearest):.1f} to {max(nearest):.1f} um apart')
    print(f'spare flops in chains {len(flops) - len(unchained)} of {len(flops)}, '
          f'on a free-running chclk leaf {len(flops) - len(unclocked)} of {len(flops)}')
    def apart(a, b):
        return abs(place[a][0] - place[b][0]) + abs(place[a][1] - place[b][1])

    extra = []
    for flop in flops:
        if clock_driver.get(flop) in place:
            extra.append(apart(flop, clock_driver[flop]) - min(apart(flop, leaf) for leaf in leaves if leaf in place))
    if extra:
        print(f'spare flops on their nearest leaf {sum(e < 1e-6 for e in extra)} of {len(extra)}, '
              f'the others {max(extra):.1f} um at most farther than the nearest')
    failed = []
    if max(nearest) > args.pitch:
        failed.append(f'an island lies {max(nearest):.1f} um from its nearest neighbour, over {args.pitch:g}')
    if unchained:
        failed.append(f'{len(unchained)} spare flops on no chain, such as {unchained[0]}')
    if unclocked:
        failed.append(f'{len(unclocked)} spare flops not on a leaf of the free-running chclk tree, such as {unclocked[0]}')
    farther = [e for e in extra if e > args.leaf_slack]
    if farther or len(extra) != len(flops):
        failed.append(f'{len(farther) + len(flops) - len(extra)} spare flops more than {args.leaf_slack:g} um '
                      'farther from their leaf than from the nearest')
    if not_rvt:
        failed.append(f'spare cells not RVT: {not_rvt}')
    for reason in failed:
        print(f'FAIL {reason}')
    print('SPARE_LIST ' + ('FAIL' if failed else 'PASS'))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
