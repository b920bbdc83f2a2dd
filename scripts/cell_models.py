#!/usr/bin/env python3
"""Writes simulation models for the cells that a gate netlist uses, built from the kit's Liberty."""

import argparse
import glob
import os
import re
import subprocess
import sys
import tempfile

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][\w$]*)", re.M)
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "always", "logic"}

# The clock gate's Liberty view is a state table, which the reader skips, so
# its model is written here: a latch open while CLK is low.
CLOCK_GATE = """module {name} (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""


def default_liberty():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    files = []
    for flavor in ("RVT", "LVT", "SLVT"):
        files += sorted(glob.glob(os.path.join(platform, f"asap7sc7p5t_*_{flavor}_SS_nldm_*.lib*")))
    files += [os.path.join(platform, "fakeram_256x64.lib"), os.path.join(platform, "fakeregfile_128x64.lib")]
    files = [f for f in files if "ccs" not in f and "FAKE" not in f]
    if not files:
        sys.exit(f"cell_models: no Liberty files under {platform}")
    return files


def used_cells(netlists):
    cells = set()
    defined = set()
    for path in netlists:
        with open(path) as handle:
            text = handle.read()
        defined.update(MODULE.findall(text))
        for cell, _ in INSTANCE.findall(text):
            if cell not in KEYWORDS:
                cells.add(cell)
    return cells - defined


def split_modules(text):
    modules = {}
    for match in re.finditer(r"^module\s+([\w$]+)\s*\(.*?^endmodule\s*$", text, re.M | re.S):
        modules[match.group(1)] = match.group(0)
    return modules


def build(netlists, liberty, exclude, extra=()):
    cells = (used_cells(netlists) | set(extra)) - set(exclude)
    with tempfile.TemporaryDirectory() as work:
        out = os.path.join(work, "cells.v")
        boxes = os.path.join(work, "boxes.v")
        commands = []
        for path in liberty:
            macro = not os.path.basename(path).startswith("asap7sc7p5t_")
            option = "-lib" if macro else "-ignore_miss_func"
            commands.append(f"read_liberty {option} {path}")
        commands.append(f"write_verilog -noattr {out}")
        commands.append(f"write_verilog -noattr -blackboxes {boxes}")
        script = os.path.join(work, "cells.ys")
        with open(script, "w") as handle:
            handle.write("\n".join(commands) + "\n")
        result = subprocess.run(["yosys", "-q", "-s", script], capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(boxes):
            sys.exit(f"cell_models: the Liberty reader failed\n{result.stderr[-2000:]}")
        modules = {}
        for path in (out, boxes):
            with open(path) as handle:
                modules.update(split_modules(handle.read()))
    text = []
    missing = []
    for cell in sorted(cells):
        if cell.startswith("ICG"):
            text.append(CLOCK_GATE.format(name=cell))
        elif PHYSICAL.match(cell):
            text.append(f"module {cell} ();\nendmodule\n")
        elif cell in modules:
            text.append(modules[cell])
        else:
            missing.append(cell)
    if missing:
        sys.exit(f"cell_models: no model for {len(missing)} cells, such as {missing[0]}")
    return "\n".join(text) + "\n", len(cells)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="*")
    parser.add_argument("--cell", action="append", default=[], help="a cell to model besides the netlists' own")
    parser.add_argument("--liberty", action="append", help="Liberty file; default: the kit's SS views")
    parser.add_argument("--exclude", action="append", default=[], help="cell whose model comes from elsewhere")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    if not args.netlists and not args.cell:
        parser.error("give a netlist or a cell")
    text, count = build(args.netlists, args.liberty or default_liberty(), args.exclude, args.cell)
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"cell_models: {count} cell models in {args.output}")


if __name__ == "__main__":
    main()
