#!/usr/bin/env python3
"""Shifts a random pattern through every scan chain of a gate netlist in Verilator and checks it."""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models  # noqa: E402

SNAPSHOTS = 8


def read_chains(path):
    chains = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header != ["chain", "position", "clock", "instance"]:
            sys.exit(f"scan_shift_check: {path} is not a chain record")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit(f"scan_shift_check: {path}:{number}: unparsed line")
            chain, position, clock, instance = int(fields[0]), int(fields[1]), fields[2], fields[3]
            members = chains.setdefault(chain, {"clock": clock, "flops": []})
            if position != len(members["flops"]) or clock != members["clock"]:
                sys.exit(f"scan_shift_check: {path}:{number}: chain {chain} out of order")
            members["flops"].append(instance.replace("\\", ""))
    if not chains:
        sys.exit(f"scan_shift_check: {path} holds no chain")
    return chains


def top_ports(netlist, top):
    with open(netlist) as handle:
        text = handle.read()
    match = re.search(rf"^module\s+{re.escape(top)}\s*\(.*?^endmodule", text, re.M | re.S)
    if not match:
        sys.exit(f"scan_shift_check: no module {top} in {netlist}")
    ports = []
    for direction, width, names in re.findall(
            r"^\s*(input|output)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", match.group(0), re.M):
        for name in names.split(","):
            ports.append((direction, width.replace(" ", ""), name.strip()))
    return text, ports


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name + " "


def break_chain(text, chains, mode, chain):
    flops = chains[chain]["flops"]
    if mode == "reorder":
        # the netlist stays as it is and the record claims two flops swapped
        middle = len(flops) // 2
        flops[middle], flops[middle + 1] = flops[middle + 1], flops[middle]
        return text
    victim = flops[len(flops) // 2]
    pattern = re.compile(r"(\s" + re.escape(escaped(victim).rstrip()) + r"\s*\(.*?\.SI\()([^)]*)(\))", re.S)
    text, count = pattern.subn(r"\g<1>1'b0\3", text, count=1)
    if count != 1:
        sys.exit(f"scan_shift_check: could not open the scan input of {victim}")
    return text


def write_bench(path, ports, chains, top, clocks, hold, cycles, load_cycles):
    chain_count = max(chains) + 1
    flops = [(chain, position, name)
             for chain in sorted(chains) for position, name in enumerate(chains[chain]["flops"])]
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    for direction, width, name in ports:
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"  {kind} {width} {name};")
    lines.append(f"  logic [{chain_count - 1}:0] pattern [{cycles}];")
    lines.append(f"  logic [{chain_count - 1}:0] expected [{cycles}];")
    lines.append(f"  logic [{chain_count - 1}:0] checked [{cycles}];")
    lines.append(f"  logic [{len(flops) - 1}:0] state_expected [{SNAPSHOTS}];")
    lines.append(f"  wire [{len(flops) - 1}:0] state_observed;")
    lines.append(f"  {top} dut (.*);")
    for index, (_, _, name) in enumerate(flops):
        lines.append(f"  assign state_observed[{index}] = dut.{escaped(name)}.QN;")
    lines.append("  integer cycle, errors, chain, first_error;")
    lines.append("  initial begin")
    lines.append('    $readmemh("pattern.hex", pattern);')
    lines.append('    $readmemh("expected.hex", expected);')
    lines.append('    $readmemh("checked.hex", checked);')
    lines.append('    $readmemh("state.hex", state_expected);')
    for direction, width, name in ports:
        if direction == "input":
            lines.append(f"    {name} = {hold.get(name, 0)};")
    lines.append("    errors = 0;")
    lines.append("    first_error = -1;")
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle++) begin")
    lines.append("      #1;")
    lines.append("      if (cycle > 0) begin")
    lines.append("        for (chain = 0; chain < %d; chain++)" % chain_count)
    lines.append("          if (checked[cycle - 1][chain] && scan_out[chain] !== expected[cycle - 1][chain]) begin")
    lines.append("            if (errors < 20)")
    lines.append('              $display("MISMATCH chain %0d cycle %0d scan_out %b expected %b", chain, cycle - 1, '
                 "scan_out[chain], expected[cycle - 1][chain]);")
    lines.append("            errors++;")
    lines.append("          end")
    lines.append("      end")
    lines.append(f"      if (cycle >= {load_cycles} && cycle < {load_cycles + SNAPSHOTS}) begin")
    lines.append(f"        for (int i = 0; i < {len(flops)}; i++)")
    lines.append("          if (state_observed[i] !== state_expected[cycle - %d][i]" % load_cycles + ") begin")
    lines.append("            if (errors < 20)")
    lines.append('              $display("STATE flop %0d cycle %0d holds %b", i, cycle, state_observed[i]);')
    lines.append("            errors++;")
    lines.append("          end")
    lines.append("      end")
    lines.append("      scan_in = pattern[cycle];")
    lines.append("      #2;")
    for clock in clocks:
        lines.append(f"      {clock} = 1'b1;")
    lines.append("      #5;")
    for clock in clocks:
        lines.append(f"      {clock} = 1'b0;")
    lines.append("      #2;")
    lines.append("    end")
    lines.append('    $display("SCAN ERRORS %0d", errors);')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("chains", help="chain record written by the stitching step")
    parser.add_argument("--top", default="epp")
    parser.add_argument("--work", default="build/scan/shift")
    parser.add_argument("--liberty", action="append", help="Liberty file for the cell models")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held during the shift")
    parser.add_argument("--margin", type=int, default=16, help="cycles shifted beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--break", dest="broken", choices=["open", "reorder"],
                        help="check a copy with one chain opened, or a record with two flops swapped")
    parser.add_argument("--break-chain", type=int, default=0)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    for tool in ("verilator", "yosys"):
        if not shutil.which(tool):
            sys.exit(f"scan_shift_check: {tool} not found")

    chains = read_chains(args.chains)
    text, ports = top_ports(args.netlist, args.top)
    port_names = {name for _, _, name in ports}
    for name in ("scan_en", "scan_in", "scan_out"):
        if name not in port_names:
            sys.exit(f"scan_shift_check: {args.top} has no port {name}")
    width = next(int(w.strip("[]").split(":")[0]) + 1 for _, w, n in ports if n == "scan_in")
    if sorted(chains) != list(range(width)):
        sys.exit(f"scan_shift_check: the record has chains {min(chains)} to {max(chains)} "
                 f"({len(chains)}), the ports {width}")

    os.makedirs(args.work, exist_ok=True)
    netlist = os.path.abspath(args.netlist)
    if args.broken:
        text = break_chain(text, chains, args.broken, args.break_chain)
        netlist = os.path.join(os.path.abspath(args.work), "netlist_broken.v")
        with open(netlist, "w") as handle:
            handle.write(text)

    # held inputs
    # Shift holds scan_en at 1 and the active-low resets off; every other
    # input is 0, and each clock toggles with the shift period.
    clocks = sorted({chains[c]["clock"].split("/")[0] for c in chains})
    hold = {"scan_en": 1}
    for _, _, name in ports:
        if name.endswith("rst_n"):
            hold[name] = 1
    for entry in args.hold:
        name, value = entry.split("=")
        hold[name] = int(value, 0)
    for clock in clocks:
        if clock not in port_names:
            sys.exit(f"scan_shift_check: clock {clock} is not a port")
        hold[clock] = 0

    # pattern and expected values
    lengths = {c: len(chains[c]["flops"]) for c in chains}
    load_cycles = max(lengths.values()) + args.margin
    cycles = load_cycles + max(max(lengths.values()), SNAPSHOTS) + 1
    generator = random.Random(args.seed)
    pattern = [[generator.randint(0, 1) for _ in range(width)] for _ in range(cycles)]
    expected = [[0] * width for _ in range(cycles)]
    checked = [[0] * width for _ in range(cycles)]
    for chain, length in lengths.items():
        for edge in range(length - 1, cycles):
            expected[edge][chain] = pattern[edge - length + 1][chain] ^ (length & 1)
            checked[edge][chain] = 1
    # Flop states are compared on several cycles, so that two flops swapped
    # against the record show even where the pattern repeats a bit.
    states = []
    for snapshot in range(SNAPSHOTS):
        edge = load_cycles - 1 + snapshot
        state = []
        for chain in sorted(chains):
            for position in range(lengths[chain]):
                state.append(pattern[edge - position][chain] ^ ((position + 1) & 1))
        states.append(state)

    def vector(bits):
        return format(int("".join(str(b) for b in reversed(bits)), 2), "x")

    work = os.path.abspath(args.work)
    for name, rows in (("pattern", pattern), ("expected", expected), ("checked", checked)):
        with open(os.path.join(work, f"{name}.hex"), "w") as handle:
            handle.write("\n".join(vector(row) for row in rows) + "\n")
    with open(os.path.join(work, "state.hex"), "w") as handle:
        handle.write("\n".join(vector(state) for state in states) + "\n")

    models = os.path.join(work, "cells.v")
    model_text, _ = cell_models.build([netlist], args.liberty or cell_models.default_liberty(), [])
    with open(models, "w") as handle:
        handle.write(model_text)
    bench = os.path.join(work, "scan_shift_tb.sv")
    write_bench(bench, ports, chains, args.top, clocks, hold, cycles, load_cycles)

    build = os.path.join(work, "obj")
    command = ["verilator", "--binary", "--timing", "-j", str(args.jobs), "-CFLAGS", "-O0", "--top-module", "scan_shift_tb",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
               "--x-initial", "unique", "--Mdir", build, "-o", "scan_shift", bench, models, netlist]
    result = subprocess.run(command, capture_output=True, text=True, cwd=work)
    if result.returncode != 0:
        print(result.stdout[-3000:] + result.stderr[-3000:])
        sys.exit("SCAN SHIFT FAIL: the bench did not build")
    result = subprocess.run([os.path.join(build, "scan_shift"), "+verilator+rand+reset+2",
                             f"+verilator+seed+{args.seed}"], capture_output=True, text=True, cwd=work)
    print(result.stdout[-4000:], end="")
    match = re.search(r"SCAN ERRORS (\d+)", result.stdout)
    total = sum(lengths.values())
    print(f"chains {len(chains)} flops {total} longest {max(lengths.values())} "
          f"shortest {min(lengths.values())} cycles {cycles}")
    if result.returncode != 0 or not match or int(match.group(1)) != 0:
        sys.exit("SCAN SHIFT FAIL")
    print("SCAN SHIFT PASS")


if __name__ == "__main__":
    main()
