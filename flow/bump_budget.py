"""Written static drop budget at each macro's farthest corner from the nearest bump of each net."""
import argparse
import math
import re

# mesh of M8 and M9 straps, ohm a square (specification, power grid)
MESH_OHM = 0.401 * 5.4 / 1.6
PAD_RADIUS_UM = 8.0
RAIL_MV = 0.1
SUPPLY_V = 0.63
# slow-corner block current on each rail, and sign-off's power of each macro at SS
BLOCK_MA = 120.0
MACRO_MW = {'fakeram_256x64': 1.63, 'fakeregfile_128x64': 6.45}
MACRO_UM = {'fakeram_256x64': (16.72, 42.0), 'fakeregfile_128x64': (8.36, 33.6)}


def bumps(path):
    """Bump centres of each net: the feed points of one bump lie within its pad."""
    text = open(path).read()
    centres = {}
    for net in ('VDD', 'VSS'):
        line = re.search(r'^%s = (.*)$' % net, text, re.M)
        if not line:
            raise SystemExit(f'{path}: no {net} sources')
        points = [(float(x), float(y)) for x, y in re.findall(r'\["M9", ([-\d.]+), ([-\d.]+)\]', line.group(1))]
        groups = []
        for point in points:
            for group in groups:
                if abs(group[0][0] - point[0]) <= 16.0 and abs(group[0][1] - point[1]) <= 16.0:
                    group.append(point)
                    break
            else:
                groups.append([point])
        centres[net] = [(sum(p[0] for p in g) / len(g), sum(p[1] for p in g) / len(g)) for g in groups]
    return centres


def macros(path):
    text = open(path).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    found = []
    for name, master, x, y, orient in re.findall(
            r'^\s*- (\S+) (fakeram_256x64|fakeregfile_128x64) .*?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)',
            text, re.M):
        width, height = MACRO_UM[master]
        x0, y0 = int(x) / units, int(y) / units
        found.append((name, master, (x0, y0, x0 + width, y0 + height)))
    if len(found) != 10:
        raise SystemExit(f'{path}: {len(found)} macros placed, not 10')
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--sources', required=True)
    parser.add_argument('--def', dest='def_file', required=True)
    args = parser.parse_args()
    centres = bumps(args.sources)
    print(f'{"macro":60s} {"net":4s} {"bumps":>5s} {"r_um":>6s} {"bump_mV":>8s} {"macro_mV":>8s} {"total_mV":>8s}')
    worst = 0.0
    for name, master, box in macros(args.def_file):
        corners = [(box[0], box[1]), (box[0], box[3]), (box[2], box[1]), (box[2], box[3])]
        macro_ma = MACRO_MW[master] / SUPPLY_V
        for net in ('VDD', 'VSS'):
            per_bump = BLOCK_MA / len(centres[net])
            distance = max(min(math.dist(corner, bump) for bump in centres[net]) for corner in corners)
            distance = max(distance, PAD_RADIUS_UM)
            bump_mv = per_bump * MESH_OHM / (2 * math.pi) * math.log(distance / PAD_RADIUS_UM)
            macro_mv = macro_ma * MESH_OHM / math.pi * math.log(distance / PAD_RADIUS_UM)
            total = bump_mv + macro_mv + RAIL_MV
            worst = max(worst, total)
            print(f'{name:60s} {net:4s} {len(centres[net]):5d} {distance:6.1f} {bump_mv:8.2f} {macro_mv:8.2f} {total:8.2f}')
    print(f'worst written budget {worst:.2f} mV of {0.025 * SUPPLY_V * 1000:.2f}')


if __name__ == '__main__':
    main()
