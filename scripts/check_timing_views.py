#!/usr/bin/env python3
"""Read back the block's hand-off timing views at SS and FF and hold them against each other.

Checks, each printed as a CHECK_TIMING_VIEWS line; the script exits non-zero if any fails or if a
file cannot be read or parsed:
  parse      each view parses as Liberty: one library with one cell named after the top
  session    each view reads alone in a fresh timer session with no warning or error
  ports      every port bit of the hand-off netlist is a pin of each view, with the same direction
  arcs       both views time the same pins against the same clock pins with the same arc kinds
  delays     every delay arc (cell_rise and cell_fall of edge and combinational arcs) is faster in
             the FF view than in the SS view at every point of the SS table that lies within the FF
             table's range (FF interpolated linearly between its own points, since the two views'
             tables have their own index points); a view written with the slow corner loaded
             alongside shows the SS figures in the FF view and fails here
"""

import argparse
import os
import re
import subprocess
import sys
import tempfile

PREFIX = "CHECK_TIMING_VIEWS"


class ParseError(Exception):
    pass


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    token = re.compile(r'\s*("(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+)')
    position, tokens = 0, []
    while True:
        match = token.match(text, position)
        if not match:
            if text[position:].strip():
                raise ParseError("unreadable text at offset %d" % position)
            return tokens
        tokens.append(match.group(1))
        position = match.end()


class Group:
    def __init__(self, kind, args):
        self.kind, self.args = kind, args
        self.attributes, self.complex, self.groups = {}, {}, []

    def name(self):
        return self.args[0].strip('"') if self.args else ""

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse(tokens):
    """Liberty groups 'kind (args) { ... }', simple attributes 'name : value ;' and complex
    attributes 'name (args) ;' into a tree of groups."""
    position = 0

    def expect(value):
        nonlocal position
        if position >= len(tokens) or tokens[position] != value:
            found = tokens[position] if position < len(tokens) else "end of file"
            raise ParseError("expected %r, found %r at token %d" % (value, found, position))
        position += 1

    def arguments():
        nonlocal position
        expect("(")
        args = []
        while position < len(tokens) and tokens[position] != ")":
            if tokens[position] != ",":
                args.append(tokens[position])
            position += 1
        expect(")")
        return args

    def body(group):
        nonlocal position
        while True:
            if position >= len(tokens):
                raise ParseError("group %s(%s) is not closed" % (group.kind, ",".join(group.args)))
            if tokens[position] == "}":
                position += 1
                return
            name = tokens[position]
            position += 1
            if position < len(tokens) and tokens[position] == ":":
                position += 1
                value = []
                while position < len(tokens) and tokens[position] not in (";", "}"):
                    value.append(tokens[position])
                    position += 1
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                group.attributes[name] = " ".join(value).strip('"')
            elif position < len(tokens) and tokens[position] == "(":
                args = arguments()
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = Group(name, args)
                    body(child)
                    group.groups.append(child)
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    group.complex.setdefault(name, []).append(args)
            else:
                raise ParseError("unexpected %r after %r at token %d" % (
                    tokens[position] if position < len(tokens) else "end of file", name, position))

    if not tokens:
        raise ParseError("empty file")
    kind = tokens[position]
    position += 1
    root = Group(kind, arguments())
    expect("{")
    body(root)
    if position != len(tokens):
        raise ParseError("text after the library group")
    return root


def numbers(args):
    values = []
    for arg in args:
        for field in arg.strip('"').replace("\\", " ").split(","):
            field = field.strip()
            if field:
                values.append(float(field))
    return values


def bits_of_bus(bus, types):
    """Pin names of a bus group: its own pin groups, or the bits of its bus_type."""
    pins = {pin.name(): pin for pin in bus.find("pin")}
    if pins:
        return pins
    bus_type = types.get(bus.attributes.get("bus_type", ""))
    if bus_type is None:
        raise ParseError("bus %s has neither pins nor a known bus_type" % bus.name())
    low, high = sorted((int(bus_type["bit_from"]), int(bus_type["bit_to"])))
    return {"%s[%d]" % (bus.name(), bit): bus for bit in range(low, high + 1)}


def table_axes(table, templates):
    """Variables and index points of a table, from its template and its own index overrides."""
    template = table.args[0].strip('"') if table.args else "scalar"
    if template == "scalar":
        return (), ()
    if template not in templates:
        raise ParseError("table %s uses template %s, which the view does not define" % (table.kind, template))
    variables, indices = templates[template]
    indices = list(indices)
    for axis in range(len(variables)):
        own = table.complex.get("index_%d" % (axis + 1))
        if own:
            indices[axis] = numbers(own[0])
    return tuple(variables), tuple(tuple(index) for index in indices)


def read_view(path, top):
    with open(path) as handle:
        library = parse(tokenize(handle.read()))
    if library.kind != "library":
        raise ParseError("top group is %s, not library" % library.kind)
    cells = library.find("cell")
    if len(cells) != 1 or cells[0].name() != top:
        raise ParseError("expected one cell %s, found %s" % (top, [cell.name() for cell in cells]))
    types = {group.name(): group.attributes for group in library.find("type")}
    templates = {}
    for template in library.find("lu_table_template"):
        variables, indices = [], []
        for axis in (1, 2, 3):
            variable = template.attributes.get("variable_%d" % axis)
            if variable is None:
                break
            index = template.complex.get("index_%d" % axis)
            if not index:
                raise ParseError("template %s has no index_%d" % (template.name(), axis))
            variables.append(variable)
            indices.append(numbers(index[0]))
        templates[template.name()] = (variables, indices)
    cell = cells[0]
    pins = {}  # bit name -> (direction, [timing groups])
    for pin in cell.find("pin"):
        pins[pin.name()] = (pin.attributes.get("direction"), pin.find("timing"))
    for bus in cell.find("bus"):
        direction = bus.attributes.get("direction")
        bus_timing = bus.find("timing")
        for bit, group in bits_of_bus(bus, types).items():
            if group is bus:
                pins[bit] = (direction, bus_timing)
            else:
                pins[bit] = (group.attributes.get("direction", direction), group.find("timing") + bus_timing)
    arcs = {}  # (pin, related pin, timing type, sense, condition, table kind) -> (variables, indices, values)
    for name, (direction, timings) in pins.items():
        for timing in timings:
            related = timing.attributes.get("related_pin", "")
            kind = timing.attributes.get("timing_type", "combinational")
            sense = timing.attributes.get("timing_sense", "")
            # the view gives early times in a second group of the same arc, marked by an sdf_cond
            condition = timing.attributes.get("sdf_cond", "")
            for table in timing.groups:
                values = []
                for args in table.complex.get("values", []):
                    values.extend(numbers(args))
                variables, indices = table_axes(table, templates)
                size = 1
                for index in indices:
                    size *= len(index)
                if not values or len(values) != size:
                    raise ParseError("pin %s, arc from %s (%s): table %s has %d values for %d points" % (
                        name, related, kind, table.kind, len(values), size))
                key = (name, related, kind, sense, condition, table.kind)
                if key in arcs:
                    raise ParseError("pin %s: two %s tables of one %s arc from %s" % (name, table.kind, kind, related))
                arcs[key] = (variables, indices, values)
    return library.name(), pins, arcs


def interpolate(index, value):
    """Segment of an index that holds a value, and the weight of its upper end; None outside."""
    if len(index) == 1:
        return (0, 0, 0.0) if value == index[0] else None
    if value < index[0] or value > index[-1]:
        return None
    for low in range(len(index) - 1):
        if index[low] <= value <= index[low + 1]:
            span = index[low + 1] - index[low]
            return low, low + 1, (value - index[low]) / span if span else 0.0
    return None


def compare_points(ss_table, ff_table):
    """(SS value, FF value) at each SS table point that lies within the FF table's range, the FF
    value interpolated linearly from its own points."""
    ss_variables, ss_indices, ss_values = ss_table
    ff_variables, ff_indices, ff_values = ff_table
    if ss_variables != ff_variables:
        return None
    if not ss_indices:
        return [(ss_values[0], ff_values[0])]
    pairs = []
    if len(ss_indices) == 1:
        for i, x in enumerate(ss_indices[0]):
            segment = interpolate(ff_indices[0], x)
            if segment:
                low, high, weight = segment
                pairs.append((ss_values[i], ff_values[low] * (1 - weight) + ff_values[high] * weight))
        return pairs
    if len(ss_indices) == 2:
        columns, ff_columns = len(ss_indices[1]), len(ff_indices[1])
        for i, x in enumerate(ss_indices[0]):
            row = interpolate(ff_indices[0], x)
            if not row:
                continue
            for j, y in enumerate(ss_indices[1]):
                column = interpolate(ff_indices[1], y)
                if not column:
                    continue
                value = 0.0
                for a, wa in ((row[0], 1 - row[2]), (row[1], row[2])):
                    for b, wb in ((column[0], 1 - column[2]), (column[1], column[2])):
                        value += wa * wb * ff_values[a * ff_columns + b]
                pairs.append((ss_values[i * columns + j], value))
        return pairs
    return None


def netlist_ports(path, top):
    """Port bits and directions of the top module of a flat Verilog netlist."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(top), text, re.S)
    if not match:
        raise ParseError("module %s not found in %s" % (top, path))
    ports = {}
    declaration = re.compile(r"\b(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);")
    for found in declaration.finditer(match.group(1)):
        direction, _, high, low, names = found.groups()
        for name in names.split(","):
            name = name.strip().lstrip("\\")
            if not name:
                continue
            if high is None:
                ports[name] = direction
            else:
                low_bit, high_bit = sorted((int(low), int(high)))
                for bit in range(low_bit, high_bit + 1):
                    ports["%s[%d]" % (name, bit)] = direction
    if not ports:
        raise ParseError("module %s declares no ports" % top)
    return ports


def session_read(timer, view, work):
    """Read one view alone in a fresh timer session and count its warnings and errors."""
    script = os.path.join(work, "read_%s.tcl" % os.path.basename(view).replace(".", "_"))
    with open(script, "w") as handle:
        handle.write("read_liberty %s\n" % view)
        handle.write("set cells [get_lib_cells */*]\n")
        handle.write("puts \"VIEW_CELLS [llength $cells] [get_name [lindex $cells 0]]\"\n")
        handle.write("puts \"VIEW_PINS [llength [get_lib_pins */*/*]]\"\n")
    result = subprocess.run([timer, "-no_init", "-exit", script], capture_output=True, text=True, timeout=600)
    log = result.stdout + result.stderr
    with open(script.replace(".tcl", ".log"), "w") as handle:
        handle.write(log)
    problems = [line for line in log.splitlines() if re.search(r"\b(warning|error)\b", line, re.I)]
    cells = re.search(r"^VIEW_CELLS (\d+) (\S+)", log, re.M)
    pins = re.search(r"^VIEW_PINS (\d+)", log, re.M)
    return result.returncode, problems, cells, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--ss", required=True, help="timing view at SS")
    parser.add_argument("--ff", required=True, help="timing view at FF")
    parser.add_argument("--netlist", required=True, help="hand-off netlist")
    parser.add_argument("--top", default="epp")
    parser.add_argument("--timer", required=True, help="timer executable for the fresh-session read")
    parser.add_argument("--work", default=None, help="folder for the session scripts and logs")
    args = parser.parse_args()

    failed = []

    def report(name, ok, text):
        print("%s %s %s: %s" % (PREFIX, "PASS" if ok else "FAIL", name, text))
        if not ok:
            failed.append(name)

    views = {}
    for corner, path in (("SS", args.ss), ("FF", args.ff)):
        try:
            views[corner] = read_view(path, args.top)
            library, pins, arcs = views[corner]
            report("parse", True, "%s view %s: library %s, %d pins, %d tables" % (
                corner, path, library, len(pins), len(arcs)))
        except (OSError, ParseError, ValueError) as error:
            report("parse", False, "%s view %s: %s" % (corner, path, error))
    if len(views) != 2:
        print("%s FAIL: a view could not be read, so no other check ran" % PREFIX)
        return 1
    if views["SS"][0] == views["FF"][0]:
        report("parse", False, "both views name library %s" % views["SS"][0])

    work = args.work or tempfile.mkdtemp(prefix="timing_views_")
    os.makedirs(work, exist_ok=True)
    for corner, path in (("SS", args.ss), ("FF", args.ff)):
        try:
            status, problems, cells, pins = session_read(args.timer, os.path.abspath(path), work)
        except (OSError, subprocess.TimeoutExpired) as error:
            report("session", False, "%s view: the timer did not run: %s" % (corner, error))
            continue
        ok = status == 0 and not problems and cells and cells.group(1) == "1" and pins and int(pins.group(1)) > 0
        text = "%s view: exit %d, %d warnings or errors, cells %s, pins %s" % (
            corner, status, len(problems), cells.group(1) if cells else "not reported",
            pins.group(1) if pins else "not reported")
        if problems:
            text += "; first: " + problems[0].strip()
        report("session", bool(ok), text)

    try:
        ports = netlist_ports(args.netlist, args.top)
    except (OSError, ParseError) as error:
        report("ports", False, str(error))
        ports = None
    if ports is not None:
        for corner in ("SS", "FF"):
            pins = views[corner][1]
            missing = sorted(set(ports) - set(pins))
            extra = sorted(set(pins) - set(ports))
            wrong = sorted(name for name in set(ports) & set(pins) if pins[name][0] != ports[name])
            ok = not missing and not extra and not wrong
            text = "%s view: %d netlist port bits, %d missing, %d not in the netlist, %d of another direction" % (
                corner, len(ports), len(missing), len(extra), len(wrong))
            for label, names in (("missing", missing), ("extra", extra), ("direction", wrong)):
                if names:
                    text += "; %s: %s" % (label, " ".join(names[:5]))
            report("ports", ok, text)

    ss_arcs, ff_arcs = views["SS"][2], views["FF"][2]
    only_ss = sorted(set(ss_arcs) - set(ff_arcs))
    only_ff = sorted(set(ff_arcs) - set(ss_arcs))
    kinds = {}
    for key in ss_arcs:
        kinds[key[2]] = kinds.get(key[2], 0) + 1
    report("arcs", not only_ss and not only_ff and bool(ss_arcs),
           "%d tables in each view (%s); %d only at SS, %d only at FF%s" % (
               len(ss_arcs), ", ".join("%s %d" % item for item in sorted(kinds.items())),
               len(only_ss), len(only_ff),
               "; first: %s" % str((only_ss + only_ff)[0]) if only_ss or only_ff else ""))

    delay_tables = [key for key in ss_arcs if key in ff_arcs and key[5] in ("cell_rise", "cell_fall")
                    and not key[2].startswith(("setup", "hold", "recovery", "removal"))]
    slower, ratios, worst, points = [], [], None, 0
    for key in sorted(delay_tables):
        pairs = compare_points(ss_arcs[key], ff_arcs[key])
        if not pairs:
            slower.append(key)
            continue
        points += len(pairs)
        for ss_value, ff_value in pairs:
            if ss_value > 0:
                ratio = ff_value / ss_value
                ratios.append(ratio)
                if worst is None or ratio > worst[0]:
                    worst = (ratio, key, ss_value, ff_value)
            if not ff_value < ss_value:
                slower.append(key)
                break
    text = "%d delay tables, %d points compared; %d not faster at FF or not comparable" % (
        len(delay_tables), points, len(slower))
    if ratios:
        text += "; FF over SS from %.3f to %.3f" % (min(ratios), max(ratios))
    if worst:
        text += " (highest at %s from %s, %s: %.1f against %.1f)" % (
            worst[1][0], worst[1][1] or "no related pin", worst[1][5], worst[3], worst[2])
    if slower:
        text += "; first: %s from %s (%s)" % (slower[0][0], slower[0][1] or "no related pin", slower[0][5])
    report("delays", bool(delay_tables) and not slower, text)

    if failed:
        print("%s FAIL: %s" % (PREFIX, " ".join(sorted(set(failed)))))
        return 1
    print("%s PASS" % PREFIX)
    return 0


if __name__ == "__main__":
    sys.exit(main())
