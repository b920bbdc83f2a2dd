"""Runs the model on a case folder's files and prints its codewords' internal values.

python3 model/inspect_case.py tests/cases/selector              one line per codeword
python3 model/inspect_case.py tests/cases/selector --codeword 3 residuals, filter, bins, decision
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from epp_model import (Beat, Block, Candidate, Cycle, Event, Timing, pack_beat, to_signed)


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


def unpack_stimulus(value):
    beats = []
    for t in range(2):
        base = 1 + 53 * t
        first = (value >> base) & 1
        samples = [to_signed((value >> (base + 1 + 7 * j)) & 0x7F, 7) for j in range(4)]
        hard = [(value >> (base + 29 + j)) & 1 for j in range(4)]
        rel = [(value >> (base + 33 + 5 * j)) & 0x1F for j in range(4)]
        beats.append(Beat(first, samples, hard, rel))
    return Cycle(value & 1, (value >> 107) & 1, beats)


def load_case(folder):
    meta = read_hex(os.path.join(folder, "meta.hex"))
    joint_types = meta[5]
    count = meta[6]
    data = read_hex(os.path.join(folder, "cfg.hex"))
    configs = [data[k * count:(k + 1) * count] for k in range(meta[4])]
    stimulus = [unpack_stimulus(v) for v in read_hex(os.path.join(folder, "stim.hex"))]
    events = []
    for value in read_hex(os.path.join(folder, "events.hex")):
        events.append(Event(value & 0xFFFFFFFF, (value >> 32) & 0xFF, value >> 40))
    expected = [read_hex(os.path.join(folder, "exp_t%d.hex" % t)) for t in range(2)]
    return meta, configs, stimulus, events, expected


def run_case(folder, timing=None):
    meta, configs, stimulus, events, expected = load_case(folder)
    block = Block(configs, meta[5], timing or Timing())
    result = block.run(stimulus, events)
    return meta, result, expected


def describe(word):
    decision = word.result
    chosen = decision.chosen
    if isinstance(chosen, Candidate):
        chosen = "single type %d at %d" % (chosen.index, chosen.position)
    return ("lane %d start cycle %d completion %d partner %s case '%s' chosen %s score %s "
            "applied %s status %s flips %s"
            % (word.lane, word.start_cycle, word.completion_cycle, word.partner is not None,
               decision.case, chosen, decision.score, decision.applied, decision.status[word.lane],
               sorted(decision.flips[word.lane])))


def detail(word):
    decision = word.result
    lines = [describe(word)]
    for t in decision.lanes:
        lines.append("track %d syndrome %d" % (t, decision.syndrome[t]))
        lines.append("  residual " + " ".join(str(v) for v in decision.residual[t]))
        lines.append("  filter   " + " ".join(str(v) for v in decision.filtered[t]))
        for syndrome, candidate in sorted(decision.single_bins[t].items()):
            lines.append("  single bin %2d: metric %d type %d position %d"
                         % (syndrome, candidate.metric, candidate.index, candidate.position))
    if decision.partnered:
        lines.append("joint bins filled: %d" % len(decision.joint_bins))
        if decision.joint is not None:
            lines.append("joint bin read: %r" % decision.joint)
        lines.append("pair: %r excluded: %s" % (decision.pair, decision.pair_excluded or "no"))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--codeword", type=int, help="index in the order of decisions")
    args = parser.parse_args()
    meta, result, expected = run_case(args.folder)
    for t in range(2):
        got = [pack_beat(*beat) for beat in result.expected[t]]
        print("track %d: %d beats, %s the expected file" % (t, len(got), "matches" if got == expected[t] else "differs from"))
    for index, word in enumerate(result.codewords):
        if args.codeword is None:
            print("%4d %s" % (index, describe(word)))
        elif index == args.codeword:
            print(detail(word))


if __name__ == "__main__":
    main()
