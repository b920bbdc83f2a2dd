#!/usr/bin/env python3
"""Copies a netlist with some cell instances renamed, such as spare flip-flops that a metal-only ECO made into
registers of the RTL, so that an equivalence proof can pair them by name."""

import argparse
import re
import sys


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--map", required=True, help="lines of OLD NEW instance names")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    renames = []
    for line in open(args.map):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 2:
            sys.exit(f"rename_registers: unreadable map line: {line.strip()}")
        renames.append(fields)
    if not renames:
        sys.exit("rename_registers: the map is empty")

    text = open(args.netlist).read()
    for old, new in renames:
        pattern = re.compile(r"^(\s*\w+\s+)" + re.escape(escaped(old)) + r"(\s*\()", re.M)
        text, count = pattern.subn(lambda match: match.group(1) + escaped(new) + match.group(2), text)
        if count != 1:
            sys.exit(f"rename_registers: instance {old} found {count} times")
        if re.search(r"^\s*\w+\s+" + re.escape(escaped(new)) + r"\s*\(", text, re.M) is None:
            sys.exit(f"rename_registers: {new} missing after the rename")
    open(args.output, "w").write(text)
    print(f"rename_registers: {len(renames)} instances renamed")


if __name__ == "__main__":
    main()
