#!/usr/bin/env python3
"""Works out ECO 1's netlist edits on release 1.1's final netlist, from the patched RTL's synthesis."""

import argparse
import collections
import re
import sys

REGISTER_MASTERS = re.compile(r"^(SDF|DFF|DHL|DLL|ICG|fake)")
BUFFER_MASTERS = re.compile(r"^(BUF|INV|HB)")
SCAN_PINS = {"SI", "SE", "CLK"}

# The new flops start the first-beat path, which had 20 ps to spare at SS before the ECO, so they
# and the masking gates are the fast flavour; everything else that the ECO adds is a copy of a cell
# already there.
SCAN_TWIN = re.compile(r"^DFFHQNx[1-3]_ASAP7_75t_(R|L|SL)$")
NEW_FLOP = "SDFHx2_ASAP7_75t_SL"
MASK_NOR = "NOR2x1_ASAP7_75t_SL"
MASK_OR = "OR2x2_ASAP7_75t_SL"


# netlists

class Netlist:
    def __init__(self, path, outputs):
        self.cells = {}
        self.drivers = {}
        self.sinks = collections.defaultdict(list)
        text = open(path).read()
        module = re.search(r"^module\s+\S+\s*\(.*?\);(.*?)^endmodule", text, re.M | re.S)
        if not module:
            sys.exit(f"plan: no module in {path}")
        body = module.group(1)
        for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
            master, name, pins = match.groups()
            if master in ("input", "output", "wire", "assign", "inout"):
                continue
            if master not in outputs:
                sys.exit(f"plan: {path}: cell {name} of unknown master {master}")
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", pins):
                net = net.strip()
                if net:
                    connections[pin] = net
            name = name.lstrip("\\")
            self.cells[name] = (master, connections)
            for pin, net in connections.items():
                if pin in outputs[master]:
                    self.drivers[net] = (name, pin)
                else:
                    self.sinks[net].append((name, pin))

    def master(self, cell):
        return self.cells[cell][0]

    def pins(self, cell):
        return self.cells[cell][1]

    def outputs(self, cell, outputs):
        master, connections = self.cells[cell]
        return [net for pin, net in connections.items() if pin in outputs[master]]


def lef_outputs(paths):
    outputs = {}
    for path in paths:
        master = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                outputs.setdefault(master, set())
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin and words[1].startswith("OUTPUT"):
                outputs[master].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None
    return outputs


def def_locations(path):
    locations = {}
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    locations[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    if not locations:
        sys.exit(f"plan: no placed component in {path}")
    return locations


def register_base(name):
    return re.sub(r"(\[\d+\])*\$.*$", "", name)


def is_register(netlist, cell):
    return bool(REGISTER_MASTERS.match(netlist.master(cell)))


def register_named(netlist, prefix):
    found = [cell for cell in netlist.cells if is_register(netlist, cell) and re.fullmatch(
        re.escape(prefix) + r"\$\S*", cell)]
    if len(found) != 1:
        sys.exit(f"plan: register {prefix} matches {len(found)} cells")
    return found[0]


def odb_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


# the ECO's rules, written from the RTL patch
# Each track's level masks took the formatter's first-beat flag, and now take it masked by the lane's
# end of codeword in the previous cycle: its own lane for the on-track sums, the partner lane for the
# intertrack sums. The partner history loads under the partner lane's valid in place of its own.
def rules():
    masks, enables = [], []
    for track in (0, 1):
        other = 1 - track
        unit = f"g_track[{track}].u_residual"
        masks.append({
            "signal": f"u_formatter.fmt_first[{track}]",
            "classes": {
                "on": (f"{unit}.on_sum_q", f"{unit}.zero_start_q"),
                "inter": (f"{unit}.inter_sum_q", f"g_track[{other}].u_residual.zero_start_q"),
            },
            "track": track,
        })
        enables.append({
            "registers": f"{unit}.other_history",
            "old": f"u_formatter.fmt_valid[{track}]",
            "new": f"u_formatter.fmt_valid[{other}]",
        })
    return masks, enables


class Plan:
    def __init__(self, final, synth, outputs, locations):
        self.locations = locations
        self.final = final
        self.synth = synth
        self.outputs = outputs
        self.lines = []
        self.report = []
        self.count = collections.Counter()
        self.new_cells = []
        self.reach_memo = {}
        self.new_outputs = {}

    def new_name(self, kind):
        self.count[kind] += 1
        return f"eco1_{kind}_{self.count[kind]}"

    def net(self, name):
        self.lines.append(f"eco_net {{{odb_name(name)}}}")
        return name

    def cell(self, name, master, connections, track, role):
        self.lines.append(f"eco_cell {{{odb_name(name)}}} {master} {track} {role}")
        for pin, net in sorted(connections.items()):
            self.connect(name, pin, net)
        self.new_cells.append((name, master))

    def connect(self, cell, pin, net):
        self.lines.append(f"eco_connect {{{odb_name(cell)}}} {pin} {{{odb_name(net)}}}")

    # registers that the output of a cell reaches, by base name; scan and clock pins excluded
    def reach(self, cell):
        if cell in self.reach_memo:
            return self.reach_memo[cell]
        found = set()
        stack, seen = [cell], set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for net in self.final.outputs(current, self.outputs):
                if net not in self.final.sinks and net not in self.final.drivers:
                    continue
                for sink, pin in self.final.sinks.get(net, []):
                    if is_register(self.final, sink):
                        if pin not in SCAN_PINS:
                            found.add(register_base(sink))
                    else:
                        stack.append(sink)
        self.reach_memo[cell] = found
        return found

    # buffer and inverter tree below a register output: {net: parity against the output}
    def tree(self, net):
        nets = {net: 0}
        stack = [net]
        while stack:
            current = stack.pop()
            for sink, pin in self.final.sinks.get(current, []):
                master = self.final.master(sink)
                if BUFFER_MASTERS.match(master) and not is_register(self.final, sink):
                    out = self.final.outputs(sink, self.outputs)[0]
                    nets[out] = nets[current] ^ (1 if master.startswith("INV") else 0)
                    stack.append(out)
        return nets

    def register_output(self, prefix):
        if prefix in self.new_outputs:
            return self.new_outputs[prefix]
        cell = register_named(self.final, prefix)
        return self.final.pins(cell)["QN"]

    # the new registers, with their fan-in cones copied from the resynthesized netlist
    def new_registers(self):
        final_registers = {cell for cell in self.final.cells if is_register(self.final, cell)}
        added = sorted(cell for cell in self.synth.cells
                       if is_register(self.synth, cell) and cell not in final_registers)
        removed = sorted(cell for cell in final_registers
                         if cell not in self.synth.cells and not self.final.master(cell).startswith("fake")
                         and not cell.startswith("clock_gate"))
        self.report.append(f"registers added by the patched RTL: {len(added)}")
        self.report.extend(f"  {cell}" for cell in added)
        self.report.append(f"registers of the frozen netlist missing from it: {len(removed)}")
        self.report.extend(f"  {cell}" for cell in removed)
        mapped = {}
        for register in added:
            master, pins = self.synth.cells[register]
            twin = SCAN_TWIN.match(master)
            if not twin:
                sys.exit(f"plan: no scan twin for {register} ({master})")
            track = int(re.search(r"g_track\[(\d)\]", register).group(1))
            output = self.net(f"eco1_{register_base(register).split('.')[-1]}_{track}_n")
            mapped[pins["QN"]] = output
            self.new_outputs[register_base(register)] = output
            data = self.copy_cone(pins["D"], mapped, track)
            self.cell(register, NEW_FLOP, {"D": data, "QN": output}, track, "register")
            self.lines.append(f"eco_register {{{odb_name(register)}}} {track}")
        return mapped

    def copy_cone(self, net, mapped, track):
        if net in mapped:
            return mapped[net]
        driver = self.synth.drivers.get(net)
        if driver is None:
            sys.exit(f"plan: net {net} of the resynthesized netlist has no driver")
        cell, pin = driver
        if is_register(self.synth, cell):
            if cell not in self.final.cells or pin not in self.final.pins(cell):
                sys.exit(f"plan: cone input {cell}/{pin} is not in the frozen netlist")
            return self.final.pins(cell)[pin]
        master, pins = self.synth.cells[cell]
        copied = {}
        for input_pin, input_net in pins.items():
            if input_pin not in self.outputs[master]:
                copied[input_pin] = self.copy_cone(input_net, mapped, track)
        output = self.net(self.new_name("net"))
        mapped[net] = output
        copied[pin] = output
        self.cell(self.new_name("cell"), master, copied, track, "cone")
        return output

    # masked first-beat flags, split by the registers that each sink reaches
    def masks(self, rule):
        root = self.register_output(rule["signal"])
        track = rule["track"]
        classes = {name: pattern for name, (pattern, _) in rule["classes"].items()}
        counts = collections.Counter()

        def classify(registers):
            found = set()
            for register in registers:
                names = [name for name, pattern in classes.items() if register == pattern]
                found.add(names[0] if names else "keep")
            return found

        def sink_classes(sink, pin):
            if is_register(self.final, sink):
                return {"keep"} if pin in SCAN_PINS else classify({register_base(sink)})
            if self.is_buffer(sink):
                found = set()
                for below, below_pin in self.final.sinks.get(self.final.outputs(sink, self.outputs)[0], []):
                    found |= sink_classes(below, below_pin)
                return found
            return classify(self.reach(sink))

        # The root is the flag's inverted register output. Its masked copy for a class is the root OR
        # the lane's end of codeword, and an inverter on the root becomes a NOR gate of the two, which
        # costs the first-beat path little more than the inverter did.
        root_versions = {}

        def mask_of(name):
            return self.register_output(rule["classes"][name][1])

        def root_version(name):
            if name not in root_versions:
                out = self.net(f"eco1_first_{name}_{track}_n")
                self.cell(self.new_name("cell"), MASK_OR, {"A": root, "B": mask_of(name), "Y": out},
                          track, "mask")
                root_versions[name] = out
            return root_versions[name]

        # versions: for each class, the net that carries that class's masked copy of the net visited
        def visit(net, versions):
            for sink, pin in list(self.final.sinks.get(net, [])):
                found = sink_classes(sink, pin)
                if found == {"keep"}:
                    continue

                def version(name):
                    return versions[name] if versions is not None else root_version(name)

                if self.is_buffer(sink) and (len(found) > 1 or versions is None):
                    master = self.final.master(sink)
                    out = self.final.outputs(sink, self.outputs)[0]
                    inverting = master.startswith("INV")
                    below = {}
                    reuse = "keep" not in found and not (versions is None and inverting)
                    for name in sorted(found - {"keep"}):
                        if versions is None and inverting:
                            below[name] = self.net(f"eco1_first_{name}_{track}")
                            self.cell(self.new_name("cell"), MASK_NOR,
                                      {"A": root, "B": mask_of(name), "Y": below[name]}, track, "mask")
                        elif reuse:
                            self.connect(sink, pin, version(name))
                            below[name] = out
                            reuse = False
                        else:
                            below[name] = self.net(self.new_name("net"))
                            connections = dict(self.final.pins(sink))
                            connections[pin] = version(name)
                            connections[[p for p in connections if p in self.outputs[master]][0]] = below[name]
                            self.cell(self.new_name("clone"), master, connections, track, "mask")
                            counts["cloned"] += 1
                    visit(out, below)
                    if "keep" not in found and (versions is None and inverting):
                        self.lines.append(f"eco_remove {{{odb_name(sink)}}}")
                        self.report.append(f"  {sink} is left with no load and is removed")
                elif len(found) == 1:
                    name = next(iter(found))
                    if version(name) != net:
                        self.connect(sink, pin, version(name))
                        counts["rewired"] += 1
                else:
                    counts["cloned"] += self.split(sink, pin, sorted(found), version, classify)

        visit(root, None)
        self.repairable(register_named(self.final, rule["signal"]), root, f"g_track[{track}].u_residual")
        self.report.append(f"{rule['signal']}: {counts['rewired']} pins take a masked flag, "
                           f"{counts['cloned']} cells cloned")

    # The flag's register, every cell between it and the registers it feeds, and the logic in front
    # of the residual unit's registers may change flavour in the ECO's timing repair. A faster
    # flavour loads its inputs more, so the paths that share those inputs must be free to follow.
    def repairable(self, register, root, unit):
        cells = {register}
        stack = [sink for sink, _ in self.final.sinks.get(root, [])]
        while stack:
            cell = stack.pop()
            if cell in cells or is_register(self.final, cell):
                continue
            cells.add(cell)
            for net in self.final.outputs(cell, self.outputs):
                stack.extend(sink for sink, _ in self.final.sinks.get(net, []))
        stack = [self.final.pins(cell)["D"] for cell in self.final.cells
                 if is_register(self.final, cell) and cell.startswith(unit + ".") and "D" in self.final.pins(cell)]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or net not in self.final.drivers:
                continue
            seen.add(net)
            cell, _ = self.final.drivers[net]
            if is_register(self.final, cell):
                continue
            cells.add(cell)
            master = self.final.master(cell)
            stack.extend(n for p, n in self.final.pins(cell).items() if p not in self.outputs[master])
        for cell in sorted(cells):
            self.lines.append(f"eco_repairable {{{odb_name(cell)}}}")
        self.report.append(f"{register} and {unit}: {len(cells)} cells may change flavour in the repair")

    def is_buffer(self, cell):
        return bool(BUFFER_MASTERS.match(self.final.master(cell))) and not is_register(self.final, cell)

    # a cell that feeds registers of several classes is cloned once a class, each copy taking that
    # class's flag and driving that class's sinks
    def split(self, cell, pin, found, version, classify):
        master, pins = self.final.cells[cell]
        out_pin = [p for p in pins if p in self.outputs[master]]
        if len(out_pin) != 1:
            sys.exit(f"plan: cannot clone {cell} ({master})")
        out_pin = out_pin[0]
        out_net = pins[out_pin]
        clones = 0
        keep_original = "keep" in found
        track = int(re.search(r"g_track\[(\d)\]", next(iter(self.reach(cell)))).group(1))
        for index, name in enumerate(name for name in found if name != "keep"):
            if index == 0 and not keep_original:
                target, target_net = cell, out_net
                self.connect(cell, pin, version(name))
            else:
                target = self.new_name("clone")
                target_net = self.net(self.new_name("net"))
                connections = dict(pins)
                connections[pin] = version(name)
                connections[out_pin] = target_net
                self.cell(target, master, connections, track, "mask")
                clones += 1
            for sink, sink_pin in self.final.sinks.get(out_net, []):
                if is_register(self.final, sink) and sink_pin in SCAN_PINS:
                    sys.exit(f"plan: scan pin {sink}/{sink_pin} below the cloned {cell}")
                if is_register(self.final, sink):
                    sink_found = classify({register_base(sink)})
                else:
                    sink_found = classify(self.reach(sink))
                if len(sink_found) > 1:
                    sys.exit(f"plan: {sink} below the cloned {cell} feeds several classes")
                if sink_found == {name} and target != cell:
                    self.connect(sink, sink_pin, target_net)
        return clones

    def depth(self, net, root):
        depth = 0
        while net != root:
            cell, _ = self.final.drivers[net]
            net = [n for p, n in self.final.pins(cell).items() if p not in self.outputs[self.final.master(cell)]][0]
            depth += 1
        return depth

    # the partner history's enable
    def enables(self, rule):
        old = self.tree(self.register_output(rule["old"]))
        new = self.tree(self.register_output(rule["new"]))
        root = self.register_output(rule["new"])

        # the net of that parity whose driver stands nearest the gate, so that no far load joins
        # the tree's trunk
        def nearest(parity, cell):
            here = self.locations[cell]
            candidates = [net for net, net_parity in new.items() if net_parity == parity]
            if not candidates:
                sys.exit(f"plan: no net of parity {parity} below {rule['new']}")

            def distance(net):
                there = self.locations[self.final.drivers[net][0]]
                return abs(there[0] - here[0]) + abs(there[1] - here[1])
            return min(candidates, key=distance)

        rewired = 0
        for register in sorted(cell for cell in self.final.cells
                               if is_register(self.final, cell) and register_base(cell) == rule["registers"]):
            data = self.final.pins(register)["D"]
            cell, _ = self.final.drivers[data]
            if self.reach(cell) != {rule["registers"]}:
                sys.exit(f"plan: the data gate of {register} feeds other registers")
            for pin, net in sorted(self.final.pins(cell).items()):
                if net in old:
                    self.connect(cell, pin, nearest(old[net], cell))
                    rewired += 1
        if not rewired:
            sys.exit(f"plan: no enable pin of {rule['registers']} found")
        self.report.append(f"{rule['registers']}: {rewired} enable pins move from {rule['old']} to {rule['new']}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--final", required=True, help="release 1.1's final netlist")
    parser.add_argument("--synth", required=True, help="the patched RTL's synthesized netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="release 1.1's final DEF, for cell places")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    outputs = lef_outputs(args.lef)
    final = Netlist(args.final, outputs)
    synth = Netlist(args.synth, outputs)
    plan = Plan(final, synth, outputs, def_locations(args.def_file))

    plan.new_registers()
    masks, enables = rules()
    for rule in masks:
        plan.masks(rule)
    for rule in enables:
        plan.enables(rule)

    plan.report.append(f"cells added: {len(plan.new_cells)}")
    for name, master in plan.new_cells:
        plan.report.append(f"  {name} {master}")
    with open(args.edits, "w") as handle:
        handle.write("\n".join(plan.lines) + "\n")
    with open(args.report, "w") as handle:
        handle.write("\n".join(plan.report) + "\n")
    print("\n".join(plan.report))


if __name__ == "__main__":
    main()
