#!/usr/bin/env python3
"""Holds each mode's worst setup and hold at each corner on ECO 1's layout to release 1.1's."""

import argparse
import re
import sys

SCENES = [(mode, corner) for mode in ("func", "shift") for corner in ("SS", "FF")]
CHECKS = ("setup", "hold")


def read_figures(folder, mode, corner):
    path = f"{folder}/{mode}_{corner}.tsv"
    figures = {}
    with open(path) as handle:
        for line in handle:
            parts = line.rstrip("\n").split("\t")
            if parts[0] in CHECKS:
                if len(parts) != 3:
                    sys.exit(f"scene_floors: unparsed line in {path}: {line!r}")
                figures[parts[0]] = (float(parts[1]), parts[2])
    missing = [check for check in CHECKS if check not in figures]
    if missing:
        sys.exit(f"scene_floors: {path} lacks {', '.join(missing)}")
    return figures


# A port's budget counts from the register clock pin nearest the mean clock arrival. The arrival of
# that pin, on the line before the external delay, is read from the worst path's report.
def reference_arrival(folder, mode, corner, check, endpoint):
    path = f"{folder}/{mode}_{corner}_{check}.rpt"
    text = open(path).read()
    name = endpoint.rsplit("/", 1)[0] if "/" in endpoint else endpoint
    for block in text.split("Startpoint: ")[1:]:
        match = re.search(r"^Endpoint: (\S+)", block, re.M)
        if not match or match.group(1) != name:
            continue
        lines = block.splitlines()
        for index, line in enumerate(lines):
            if re.search(r"(input|output) external delay", line):
                previous = re.match(r"\s*(-?[\d.]+)\s+(-?[\d.]+)\s", lines[index - 1])
                if not previous:
                    sys.exit(f"scene_floors: {path}: no reference arrival before the external delay")
                return float(previous.group(2))
        return None
    sys.exit(f"scene_floors: {path} holds no path to {name}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="release 1.1's scene results")
    parser.add_argument("--after", required=True, help="ECO 1's scene results")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = [f"{'mode':6} {'corner':6} {'check':6} {'release 1.1':>12} {'ECO 1':>10} {'reference':>10}  endpoint"]
    losses = []
    for mode, corner in SCENES:
        before = read_figures(args.before, mode, corner)
        after = read_figures(args.after, mode, corner)
        for check in CHECKS:
            old, old_endpoint = before[check]
            new, new_endpoint = after[check]
            # figures are judged as the tables print them, to 0.01 ps
            loss = round(old, 2) - round(new, 2)
            moved = ""
            allowance = 0.0
            if loss > 0 and old_endpoint == new_endpoint:
                old_reference = reference_arrival(args.before, mode, corner, check, old_endpoint)
                new_reference = reference_arrival(args.after, mode, corner, check, new_endpoint)
                if old_reference is not None and new_reference is not None:
                    allowance = abs(new_reference - old_reference)
                    moved = f"{new_reference - old_reference:+.2f}"
            lines.append(f"{mode:6} {corner:6} {check:6} {old:12.2f} {new:10.2f} {moved:>10}  {new_endpoint}")
            if loss > allowance + 1e-9:
                losses.append(f"{mode} {corner} {check}: {old:.2f} before, {new:.2f} after ps")
    lines.append("reference: the move of the port budgets' reference register where a port path's figure fell")
    lines.append("losses beyond it: " + ("; ".join(losses) if losses else "none"))
    open(args.report, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if losses else 0)


if __name__ == "__main__":
    main()
