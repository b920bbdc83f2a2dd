"""Worst setup and hold of each mode at each corner before and after a stage, from the per-scene
timing sessions, and whether every one stays at or above its value before."""
import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True, help="folder of the scene results before the stage")
parser.add_argument("--after", required=True, help="folder of the scene results after it")
parser.add_argument("--report", required=True)
args = parser.parse_args()

SCENES = [(mode, corner) for mode in ("func", "shift") for corner in ("SS", "FF")]
FIELDS = ("setup", "hold", "slew", "capacitance", "fanout")


def read(folder, mode, corner):
    path = f"{folder}/{mode}_{corner}.tsv"
    values = {}
    with open(path) as handle:
        for line in handle:
            parts = line.rstrip("\n").split("\t")
            if parts[0] not in FIELDS or len(parts) < 2:
                sys.exit(f"scene_table: unparsed line in {path}: {line!r}")
            values[parts[0]] = (float(parts[1]), parts[2] if len(parts) > 2 else "")
    missing = [field for field in FIELDS if field not in values]
    if missing:
        sys.exit(f"scene_table: {path} lacks {', '.join(missing)}")
    return values


lines = [f"{'mode':6} {'corner':6} {'check':12} {'before':>10} {'after':>10}  endpoint after"]
losses = []
for mode, corner in SCENES:
    before = read(args.before, mode, corner)
    after = read(args.after, mode, corner)
    for field in FIELDS:
        old, new = before[field][0], after[field][0]
        unit = "ps" if field in ("setup", "hold") else ""
        lines.append(f"{mode:6} {corner:6} {field:12} {old:10.2f} {new:10.2f}  {after[field][1]}")
        worse = new < old if field in ("setup", "hold") else new > old
        if worse:
            losses.append(f"{mode} {corner} {field}: {old:.2f} before, {new:.2f} after {unit}".rstrip())
lines.append("losses: " + ("; ".join(losses) if losses else "none"))
open(args.report, "w").write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if losses else 0)
