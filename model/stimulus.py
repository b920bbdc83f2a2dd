"""Aligned track streams, cycle schedules and their assembly into stimulus lines."""

from epp_model import (ACTION_SHIFT_CONFIG, ACTION_UPDATE, ACTION_RING_RESET, CODEWORD_BITS,
                       EVENT_MASKS, RING_PERIOD_CYCLES, Beat, Cycle, Event, config_bytes_count)
from channel import codeword_bits, polarity_ok


class Word:
    """A codeword placed on an aligned track stream."""

    def __init__(self, track, start_bit, events):
        self.track = track
        self.start_bit = start_bit
        self.events = events


class Streams:
    """Both tracks' bit streams in aligned (deskewed) slot order, one beat per slot."""

    def __init__(self, rng):
        self.rng = rng
        self.bits = [[], []]
        self.first = [[], []]
        self.flips = [set(), set()]
        self.rel = [[], []]
        self.samples = None
        self.override = [{}, {}]
        self.hard_override = [{}, {}]
        self.words = []

    def slots(self, t):
        return len(self.bits[t]) // 4

    def _rel(self, count):
        return [self.rng.randrange(12, 32) for _ in range(count)]

    def filler(self, t, slots, first_every=0):
        for s in range(slots):
            self.bits[t].extend(self.rng.randrange(2) for _ in range(4))
            self.first[t].append(1 if first_every and s % first_every == 0 else 0)
            self.rel[t].extend(self._rel(4))

    def pad(self):
        length = max(self.slots(0), self.slots(1))
        for t in range(2):
            self.filler(t, length - self.slots(t))

    def codeword(self, t, events=(), garbage=False, require=(), extra=None, decisions=None):
        """events: (type, position) within the codeword; flips the hard decisions.

        require: further candidates that must pass the polarity check.
        extra: a further condition on the codeword's bits before the flips.
        decisions: {position: hard decision after the flips}.
        """
        start = len(self.bits[t])
        needs = list(events) + list(require)
        flipped = set()
        for e, i in events:
            flipped ^= {i + j for j in EVENT_MASKS[e]}
        fixed = [(i, value ^ (1 if i in flipped else 0)) for i, value in (decisions or {}).items()]

        def constraint(bits):
            if any(bits[i] != value for i, value in fixed):
                return False
            if extra is not None and not extra(bits):
                return False
            return all(polarity_ok(bits, e, i) for e, i in needs)

        if garbage == "stuck":
            bits = [1] * CODEWORD_BITS
        elif garbage:
            bits = [self.rng.randrange(2) for _ in range(CODEWORD_BITS)]
        else:
            bits = codeword_bits(self.rng, constraint)
        self.bits[t].extend(bits)
        self.first[t].extend([1] + [0] * 63)
        self.rel[t].extend(self._rel(CODEWORD_BITS))
        for e, i in events:
            for j in EVENT_MASKS[e]:
                if 0 <= i + j < CODEWORD_BITS:
                    self.flips[t] ^= {start + i + j}
                    self.rel[t][start + i + j] = self.rng.randrange(0, 9)
        word = Word(t, start, list(events))
        self.words.append(word)
        word.garbage = garbage
        return word

    def render(self, channel, garbage_words=()):
        self.pad()
        self.samples = channel.samples(self.bits, self.rng)
        for word in garbage_words:
            for i in range(CODEWORD_BITS):
                if word.garbage == "stuck":
                    value = -64
                else:
                    value = self.rng.randrange(-64, 64)
                self.samples[word.track][word.start_bit + i] = value
        for t in range(2):
            for position, value in self.override[t].items():
                self.samples[t][position] = value

    def hard(self, t, position):
        if position in self.hard_override[t]:
            return self.hard_override[t][position]
        return self.bits[t][position] ^ (1 if position in self.flips[t] else 0)

    def beat(self, t, slot):
        base = 4 * slot
        return Beat(self.first[t][slot],
                    self.samples[t][base:base + 4],
                    [self.hard(t, base + j) for j in range(4)],
                    self.rel[t][base:base + 4])


def junk_beat(rng, first=None):
    return Beat(rng.randrange(2) if first is None else first,
                [rng.randrange(-64, 64) for _ in range(4)],
                [rng.randrange(2) for _ in range(4)],
                [rng.randrange(32) for _ in range(4)])


class Schedule:
    """Cycle plan: which cycles carry an accepted slot, gaps, resets and junk."""

    def __init__(self):
        self.kinds = []

    def idle(self, count):
        self.kinds.extend(["idle"] * count)

    def reset(self, count):
        self.kinds.extend(["reset"] * count)

    def slots(self, count, gaps=None):
        """count accepted slots; gaps(k) gives the idle cycles before slot k."""
        for k in range(count):
            if gaps is not None:
                self.idle(gaps(k))
            self.kinds.append("slot")

    def junk(self, count):
        """det_valid high in cycles that are not accepted (reset synchronizer)."""
        self.kinds.extend(["junk"] * count)

    def __len__(self):
        return len(self.kinds)


def assemble(schedule, inputs, rng):
    """inputs(t, n) gives track t's beat for the n-th accepted slot."""
    stimulus = []
    slot = 0
    for kind in schedule.kinds:
        if kind == "slot":
            stimulus.append(Cycle(1, 1, [inputs(0, slot), inputs(1, slot)]))
            slot += 1
        elif kind == "idle":
            stimulus.append(Cycle(0, 1, [junk_beat(rng), junk_beat(rng)]))
        elif kind == "reset":
            stimulus.append(Cycle(rng.randrange(2), 0, [junk_beat(rng), junk_beat(rng)]))
        elif kind == "junk":
            stimulus.append(Cycle(1, 1, [junk_beat(rng, 1), junk_beat(rng, 1)]))
    return stimulus, slot


def delayed_inputs(streams, delays, rng, tail_first=False):
    """Track t's n-th input beat is aligned slot n + D_t; past the end, filler."""
    cache = {}

    def inputs(t, n):
        aligned = n + delays[t]
        if aligned < streams.slots(t):
            return streams.beat(t, aligned)
        key = (t, n)
        if key not in cache:
            cache[key] = junk_beat(rng, 0)
        return cache[key]
    return inputs


def shift_cycles(joint_types):
    """chclk cycles that a SHIFT_CONFIG occupies, with margin for the first edge."""
    return int((config_bytes_count(joint_types) + 2) * RING_PERIOD_CYCLES) + 20


def ring_cycles(count):
    return int((count + 2) * RING_PERIOD_CYCLES) + 20


def load_events(start, set_index, joint_types):
    """SHIFT_CONFIG then UPDATE; returns the events and the cycle of the update."""
    update = start + shift_cycles(joint_types)
    return [Event(start, ACTION_SHIFT_CONFIG, set_index), Event(update, ACTION_UPDATE, 0)], update


def ring_reset_event(cycle, ring_cycle_count=4):
    return Event(cycle, ACTION_RING_RESET, ring_cycle_count)
