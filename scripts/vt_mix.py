#!/usr/bin/env python3
"""Counts a netlist's or DEF's standard cells by threshold-voltage flavour and holds them to the mix."""

import argparse
import re
import sys

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO = re.compile(r"^(fakeram|fakeregfile)")
STANDARD = re.compile(r"^\w+_ASAP7_75t_(R|L|SL|SRAM)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "always", "logic"}


def masters_from_verilog(path):
    masters = []
    with open(path) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                masters.append(match.group(1))
    return masters


def masters_from_def(path):
    masters = []
    inside = False
    declared = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                declared = int(line.split()[1])
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = COMPONENT.match(line)
                if match:
                    masters.append(match.group(2))
    if declared is None or declared != len(masters):
        sys.exit(f"vt_mix: {path}: {len(masters)} components read, {declared} declared")
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="gate netlist (.v) or DEF")
    parser.add_argument("--slvt-max", type=float, default=25.0, help="percent of counted cells")
    parser.add_argument("--rvt-min", type=float, default=35.0, help="percent of counted cells")
    args = parser.parse_args()

    if args.design.endswith(".def"):
        masters = masters_from_def(args.design)
    else:
        masters = masters_from_verilog(args.design)

    # Fill, tap and decap cells and the macros are left out: the mix is
    # judged on the cells that carry logic, clock tree and repair included.
    counts = {name: 0 for name in FLAVOURS.values()}
    excluded = 0
    unknown = []
    for master in masters:
        if PHYSICAL.match(master) or MACRO.match(master):
            excluded += 1
            continue
        match = STANDARD.match(master)
        if not match:
            unknown.append(master)
            continue
        counts[FLAVOURS[match.group(1)]] += 1
    if unknown:
        sys.exit(f"vt_mix: {len(unknown)} cells of unknown flavour, such as {unknown[0]}")
    total = sum(counts.values())
    if total == 0:
        sys.exit(f"vt_mix: no standard cell in {args.design}")

    print(f"cells {total}")
    print(f"excluded {excluded}")
    for name, count in counts.items():
        print(f"{name.lower()} {count} {100.0 * count / total:.2f}%")
    slvt = 100.0 * counts["SLVT"] / total
    rvt = 100.0 * counts["RVT"] / total
    failed = []
    if slvt > args.slvt_max:
        failed.append(f"SLVT {slvt:.2f}% above {args.slvt_max}%")
    if rvt < args.rvt_min:
        failed.append(f"RVT {rvt:.2f}% below {args.rvt_min}%")
    if failed:
        print("VT MIX FAIL: " + ", ".join(failed))
        sys.exit(1)
    print("VT MIX PASS")


if __name__ == "__main__":
    main()
