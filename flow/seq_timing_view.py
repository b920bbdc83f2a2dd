"""Run-time copy of a sequential library whose clock gate arcs hold for every enable.

The timer drops an arc whose when condition is false under case analysis, so a clock gate with its
test enable held at 1 in the shift mode would pass no clock edge, and its registers would go untimed.
The condition is blanked in the clock-to-output timing groups only, so power and the pulse width
checks keep it.
"""
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("output")
args = parser.parse_args()

condition = re.compile(r'^(\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";$')
lines = open(args.source).read().split("\n")
groups = []
depth = 0
start = None
for number, line in enumerate(lines):
    if start is None and re.match(r"^\s*timing \(\) \{", line):
        start, start_depth = number, depth
    depth += line.count("{") - line.count("}")
    if start is not None and depth <= start_depth:
        groups.append((start, number))
        start = None

blanked = 0
for first, last in groups:
    if any("timing_type : min_pulse_width" in line for line in lines[first:last + 1]):
        continue
    for number in range(first, last + 1):
        match = condition.match(lines[number])
        if match:
            lines[number] = match.group(1)
            blanked += 1
if any(line.strip().startswith("cell (ICG") for line in lines) and not blanked:
    raise SystemExit(f"{args.source}: clock gates present but no enable condition found in their arcs")
open(args.output, "w").write("\n".join(lines))
print(f"{args.output}: {blanked} clock gate conditions blanked")
