"""Worst static drop of each supply net from the estimate's voltage files, for cells and for each SRAM."""
import csv
import sys

SUPPLY_V = 0.63


def main():
    work = sys.argv[1]
    for net in ('VDD', 'VSS'):
        rows = []
        with open(f'{work}/{net}.voltage.csv') as file:
            for row in csv.DictReader(file):
                volts = float(row['Voltage'])
                drop = SUPPLY_V - volts if net == 'VDD' else volts
                rows.append((drop, row['Instance'], float(row['X location']), float(row['Y location'])))
        if not rows:
            raise SystemExit(f'{net}: no voltages in the estimate')
        rows.sort(reverse=True)
        drop, name, x, y = rows[0]
        print(f'{net} worst {1000 * drop:.1f} mV ({100 * drop / SUPPLY_V:.2f}%) at {name} ({x:.1f}, {y:.1f})')
        worst_macro = {}
        for drop, name, x, y in rows:
            if name.endswith('u_macro') and name not in worst_macro:
                worst_macro[name] = drop
        for name, drop in sorted(worst_macro.items(), key=lambda item: -item[1])[:4]:
            print(f'    {1000 * drop:5.1f} mV  {name}')


if __name__ == '__main__':
    main()
