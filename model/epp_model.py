"""Bit-exact reference model of the Stonington-EPP block.

The codeword arithmetic (residual, matched filter, metrics, bins, selector,
corrector) is in decide_codeword(), which returns every internal value of a
codeword. Block.run() takes the stimulus cycle by cycle, with the ring
events, and gives the expected output beats and the status over time.
"""

from collections import deque

CODEWORD_BEATS = 64
CODEWORD_BITS = 256
MAX_DELAY = 1024
ALIGN_WINDOW = 4
BUSY_CYCLES = 64
JOINT_OFFSETS = (-2, -1, 0, 1, 2)

EVENT_MASKS = ((0,), (0, 1), (0, 1, 2), (0, 1, 2, 3), (0, 2), (0, 3), (0, 1, 3), (0, 2, 3))
EVENT_LAST = tuple(mask[-1] for mask in EVENT_MASKS)

STATUS_CLEAN = 0
STATUS_CORRECTED = 1
STATUS_NOT_CORRECTED = 2

ACTION_SHIFT_CONFIG = 1
ACTION_UPDATE = 2
ACTION_RING_RESET = 3
ACTION_CHECK_STATUS = 4
ACTION_SHIFT_PROBE = 5

RING_PERIOD_CYCLES = 10.0 / 0.6896


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# GF(16), p(x) = x^4 + x + 1, polynomial basis

def gf_mul_alpha(a):
    return ((a << 1) & 0xF) ^ (0x3 if a & 0x8 else 0)


def gf_mul(a, b):
    product = 0
    shifted = a
    for k in range(4):
        if (b >> k) & 1:
            product ^= shifted
        shifted = gf_mul_alpha(shifted)
    return product


ALPHA_POWERS = []
_value = 1
for _n in range(15):
    ALPHA_POWERS.append(_value)
    _value = gf_mul_alpha(_value)
GF_LOG = {value: n for n, value in enumerate(ALPHA_POWERS)}


def gf_pow(n):
    return ALPHA_POWERS[n % 15]


def gf_inv(a):
    if a == 0:
        raise ZeroDivisionError("GF(16) inverse of 0")
    return ALPHA_POWERS[(15 - GF_LOG[a]) % 15]


def gf_div(a, b):
    return gf_mul(a, gf_inv(b))


def event_value(event_type):
    value = 0
    for j in EVENT_MASKS[event_type]:
        value ^= 1 << j
    return value


EVENT_VALUES = tuple(event_value(e) for e in range(8))


def event_syndrome(event_type, position):
    return gf_mul(EVENT_VALUES[event_type], gf_pow(position))


def codeword_syndrome(hard_bits):
    syndrome = 0
    for i, bit in enumerate(hard_bits):
        if bit:
            syndrome ^= ALPHA_POWERS[i % 15]
    return syndrome


def joint_index(joint_types, p, q, offset):
    return (p * joint_types + q) * 5 + offset + 2


def end0_index(joint_types, p, q, delta):
    return (p * joint_types + q) * 3 + delta + 1


def end1_index(joint_types, p, q):
    return p * joint_types + q


def cross_register(joint_types, p, q, offset, position):
    """The cross-energy field and index that a joint candidate takes.

    The earlier of the partners' last flipped bits chooses X, Xend0 or Xend1,
    and Xend0 is indexed by track 1's last flipped bit minus track 0's.
    """
    last0 = position + EVENT_LAST[p]
    last1 = position + offset + EVENT_LAST[q]
    earlier = min(last0, last1)
    if earlier <= 253:
        return "cross", joint_index(joint_types, p, q, offset)
    if earlier == 254:
        delta = last1 - last0
        assert -1 <= delta <= 1, "a partner ends past bit 255"
        return "cross_end0", end0_index(joint_types, p, q, delta)
    assert last0 == last1 == 255
    return "cross_end1", end1_index(joint_types, p, q)


# configuration register map

def config_bytes_count(joint_types):
    return 128 + 18 * joint_types * joint_types


class Config:
    """One configuration bank, decoded from the ring bytes C[0] .. C[N-1]."""

    def __init__(self, data, joint_types):
        self.joint_types = joint_types
        self.data = tuple(data)
        assert len(self.data) == config_bytes_count(joint_types)

        def byte(offset):
            return self.data[offset]

        def word(offset):
            return self.data[offset] | (self.data[offset + 1] << 8)

        self.h = [[to_signed(byte(62 * t + k), 6) for k in range(3)] for t in range(2)]
        self.g = [[to_signed(byte(62 * t + 3 + k), 6) for k in range(3)] for t in range(2)]
        self.f = [[to_signed(byte(62 * t + 6 + k), 6) for k in range(3)] for t in range(2)]
        self.c = [[to_signed(byte(62 * t + 9 + k), 6) for k in range(3)] for t in range(2)]
        self.energy = [[word(62 * t + 12 + 2 * e) & 0x3FF for e in range(8)] for t in range(2)]
        self.energy_end = [[[word(62 * t + 28 + 4 * e + 2 * n) & 0x3FF for n in range(2)]
                            for e in range(8)] for t in range(2)]
        self.delay_raw = [word(62 * t + 60) & 0x7FF for t in range(2)]
        self.delay = [min(MAX_DELAY, value) for value in self.delay_raw]
        self.t_single = to_signed(word(124), 12)
        self.t_double = to_signed(word(126), 12)
        squares = joint_types * joint_types
        self.cross = [to_signed(word(128 + 2 * x), 11) for x in range(5 * squares)]
        self.cross_end0 = [to_signed(word(128 + 10 * squares + 2 * y), 11) for y in range(3 * squares)]
        self.cross_end1 = [to_signed(word(128 + 16 * squares + 2 * z), 11) for z in range(squares)]

    def cross_energy(self, p, q, offset, position):
        field, index = cross_register(self.joint_types, p, q, offset, position)
        return getattr(self, field)[index]

    @staticmethod
    def encode(fields, joint_types):
        """Ring bytes from a dict of field values (the host's side)."""
        data = [0] * config_bytes_count(joint_types)

        def put_byte(offset, value, bits):
            data[offset] = value & ((1 << bits) - 1)

        def put_word(offset, value, bits):
            value &= (1 << bits) - 1
            data[offset] = value & 0xFF
            data[offset + 1] = value >> 8

        for t in range(2):
            for k in range(3):
                put_byte(62 * t + k, fields["h"][t][k], 6)
                put_byte(62 * t + 3 + k, fields["g"][t][k], 6)
                put_byte(62 * t + 6 + k, fields["f"][t][k], 6)
                put_byte(62 * t + 9 + k, fields["c"][t][k], 6)
            for e in range(8):
                put_word(62 * t + 12 + 2 * e, fields["energy"][t][e], 10)
                for n in range(2):
                    put_word(62 * t + 28 + 4 * e + 2 * n, fields["energy_end"][t][e][n], 10)
            put_word(62 * t + 60, fields["delay"][t], 11)
        put_word(124, fields["t_single"], 12)
        put_word(126, fields["t_double"], 12)
        squares = joint_types * joint_types
        for x in range(5 * squares):
            put_word(128 + 2 * x, fields["cross"][x], 11)
        for y in range(3 * squares):
            put_word(128 + 10 * squares + 2 * y, fields["cross_end0"][y], 11)
        for z in range(squares):
            put_word(128 + 16 * squares + 2 * z, fields["cross_end1"][z], 11)
        return data


# codeword arithmetic

class TrackWord:
    """One lane's 256 bits as they left the formatter."""

    def __init__(self, samples, hard, rel):
        assert len(samples) == len(hard) == len(rel) == CODEWORD_BITS
        self.samples = tuple(samples)
        self.hard = tuple(hard)
        self.rel = tuple(rel)

    def key(self):
        return (self.samples, self.hard, self.rel)


class Candidate:
    __slots__ = ("metric", "index", "position", "events")

    def __init__(self, metric, index, position, events):
        self.metric = metric
        self.index = index
        self.position = position
        # events: ((track, type, position), ...)
        self.events = events

    def __repr__(self):
        return "Candidate(metric=%d, index=%d, position=%d, events=%r)" % (
            self.metric, self.index, self.position, self.events)


class CodewordResult:
    """Every internal value of one codeword (one lane, or a partnered pair)."""

    def __init__(self):
        self.partnered = False
        self.lanes = ()
        self.residual = {}
        self.filtered = {}
        self.metric = {}
        self.syndrome = {}
        self.single_bins = {}
        self.joint_bins = {}
        self.case = ""
        self.pair = None
        self.pair_excluded = ""
        self.joint = None
        self.chosen = None
        self.score = None
        self.threshold = None
        self.applied = False
        self.flip_rel = 0
        self.flips = {}
        self.status = {}
        self.beats = {}


def _residual(word, other, h, g):
    d = [2 * bit - 1 for bit in word.hard]
    d_other = [2 * bit - 1 for bit in other.hard] if other is not None else [0] * CODEWORD_BITS
    residual = []
    for i in range(CODEWORD_BITS):
        reconstruction = 0
        for k in range(3):
            if i - k >= 0:
                reconstruction += h[k] * d[i - k] + g[k] * d_other[i - k]
        residual.append(sat(word.samples[i] - reconstruction, 8))
    return residual


def _filter(residual, residual_other, f, c):
    filtered = []
    for i in range(CODEWORD_BITS):
        total = 0
        for k in range(3):
            if i + k < CODEWORD_BITS:
                total += f[k] * residual[i + k]
                if residual_other is not None:
                    total += c[k] * residual_other[i + k]
        filtered.append(sat(total >> 4, 10))
    return filtered


def single_metrics(hard, filtered, energy, energy_end):
    """metric[e][i], None where the candidate is not valid."""
    d = [2 * bit - 1 for bit in hard]
    metric = []
    for e, mask in enumerate(EVENT_MASKS):
        row = []
        last = EVENT_LAST[e]
        for i in range(CODEWORD_BITS):
            if i + last > CODEWORD_BITS - 1:
                row.append(None)
                continue
            polarity = True
            for j in mask:
                if j + 1 in mask and hard[i + j] == hard[i + j + 1]:
                    polarity = False
            if not polarity:
                row.append(None)
                continue
            if i + last == 255:
                subtract = energy_end[e][1]
            elif i + last == 254:
                subtract = energy_end[e][0]
            else:
                subtract = energy[e]
            total = 0
            for j in mask:
                total += -d[i + j] * filtered[i + j]
            row.append(sat(total - subtract, 12))
        metric.append(row)
    return metric


def single_bins(metric):
    bins = {}
    for e in range(8):
        for i in range(CODEWORD_BITS):
            value = metric[e][i]
            if value is None:
                continue
            syndrome = event_syndrome(e, i)
            best = bins.get(syndrome)
            if best is None or value > best.metric:
                bins[syndrome] = Candidate(value, e, i, None)
    return bins


def joint_metric(config, lambda0, lambda1, hard0, hard1, p, q, offset, position):
    """The cross-energy takes the sign of d_0[i] * d_1[i+d], the decisions at the partners'
    first flipped bits, because the host computes it for partners whose decisions agree."""
    sign = 1 if hard0[position] == hard1[position + offset] else -1
    return sat(lambda0 + lambda1 - sign * config.cross_energy(p, q, offset, position), 12)


def joint_bins(metric0, metric1, hard0, hard1, config):
    joint_types = config.joint_types
    bins = {}
    for p in range(joint_types):
        for q in range(joint_types):
            for offset in JOINT_OFFSETS:
                index = joint_index(joint_types, p, q, offset)
                row0 = metric0[p]
                row1 = metric1[q]
                for i in range(CODEWORD_BITS):
                    i1 = i + offset
                    if i1 < 0 or i1 >= CODEWORD_BITS:
                        continue
                    lambda0 = row0[i]
                    lambda1 = row1[i1]
                    if lambda0 is None or lambda1 is None:
                        continue
                    value = joint_metric(config, lambda0, lambda1, hard0, hard1, p, q, offset, i)
                    s0 = event_syndrome(p, i)
                    key = (s0, gf_div(event_syndrome(q, i1), s0))
                    best = bins.get(key)
                    if best is None or value > best.metric:
                        bins[key] = Candidate(value, index, i, ((0, p, i), (1, q, i1)))
    return bins


def _flip_reliability(score, threshold):
    return min(31, (score - threshold) >> 3)


def _apply_single(result, track, candidate, threshold):
    if candidate is not None and candidate.metric >= threshold:
        result.status[track] = STATUS_CORRECTED
        result.flips[track] = {candidate.position + j for j in EVENT_MASKS[candidate.index]}
        return _flip_reliability(candidate.metric, threshold)
    result.status[track] = STATUS_NOT_CORRECTED
    return 0


def select(result, config):
    """Decision at the codeword's end, from the syndromes and bins in result."""
    lanes = result.lanes
    for t in lanes:
        result.flips[t] = set()
        result.status[t] = STATUS_CLEAN
    rel = {t: 0 for t in lanes}

    if not result.partnered:
        t = lanes[0]
        syndrome = result.syndrome[t]
        if syndrome == 0:
            result.case = "clean"
        else:
            result.case = "single"
            candidate = result.single_bins[t].get(syndrome)
            result.chosen = candidate
            result.threshold = config.t_single
            if candidate is not None:
                result.score = candidate.metric
            rel[t] = _apply_single(result, t, candidate, config.t_single)
            result.applied = result.status[t] == STATUS_CORRECTED
        result.flip_rel = rel
        return

    s0 = result.syndrome[0]
    s1 = result.syndrome[1]
    if s0 == 0 and s1 == 0:
        result.case = "both clean"
    elif s0 == 0 or s1 == 0:
        t = 1 if s0 == 0 else 0
        result.case = "single track %d" % t
        candidate = result.single_bins[t].get(result.syndrome[t])
        result.chosen = candidate
        result.threshold = config.t_single
        if candidate is not None:
            result.score = candidate.metric
        rel[t] = _apply_single(result, t, candidate, config.t_single)
        result.applied = result.status[t] == STATUS_CORRECTED
    else:
        result.case = "both nonzero"
        joint_types = config.joint_types
        single0 = result.single_bins[0].get(s0)
        single1 = result.single_bins[1].get(s1)
        pair_score = None
        if single0 is None or single1 is None:
            result.pair_excluded = "empty bin"
        elif (single0.index < joint_types and single1.index < joint_types
              and -2 <= single1.position - single0.position <= 2):
            result.pair_excluded = "joint offset"
        else:
            pair_score = sat(single0.metric + single1.metric, 12)
        result.pair = (single0, single1, pair_score)
        joint = result.joint_bins.get((s0, gf_div(s1, s0)))
        result.joint = joint

        choice = None
        if pair_score is not None and (joint is None or pair_score >= joint.metric):
            choice = "pair"
            score = pair_score
        elif joint is not None:
            choice = "joint"
            score = joint.metric
        result.chosen = choice
        result.threshold = config.t_double
        if choice is None:
            result.status[0] = result.status[1] = STATUS_NOT_CORRECTED
        else:
            result.score = score
            if score >= config.t_double:
                result.applied = True
                if choice == "pair":
                    events = ((0, single0.index, single0.position), (1, single1.index, single1.position))
                else:
                    events = joint.events
                for track, event_type, position in events:
                    result.flips[track] = {position + j for j in EVENT_MASKS[event_type]}
                    result.status[track] = STATUS_CORRECTED
                    rel[track] = _flip_reliability(score, config.t_double)
            else:
                result.status[0] = result.status[1] = STATUS_NOT_CORRECTED
    result.flip_rel = rel


def output_beats(word, flips, flip_rel, status):
    """The 64 corrected beats of a lane: (first, status, bits, rel)."""
    beats = []
    for b in range(CODEWORD_BEATS):
        bits = 0
        rel = 0
        for j in range(4):
            i = 4 * b + j
            flipped = i in flips
            bit = word.hard[i] ^ (1 if flipped else 0)
            bits |= bit << j
            rel |= (flip_rel if flipped else word.rel[i]) << (5 * j)
        beats.append((1 if b == 0 else 0, status, bits, rel))
    return beats


_decision_cache = {}


def decide_codeword(words, config):
    """words: {lane: TrackWord}, one lane or both (partnered)."""
    key = (tuple(sorted((t, w.key()) for t, w in words.items())), config.data, config.joint_types)
    cached = _decision_cache.get(key)
    if cached is not None:
        return cached

    result = CodewordResult()
    result.lanes = tuple(sorted(words))
    result.partnered = len(words) == 2
    for t in result.lanes:
        other = words.get(1 - t)
        result.residual[t] = _residual(words[t], other, config.h[t], config.g[t])
    for t in result.lanes:
        other_residual = result.residual.get(1 - t)
        result.filtered[t] = _filter(result.residual[t], other_residual, config.f[t], config.c[t])
    for t in result.lanes:
        result.metric[t] = single_metrics(words[t].hard, result.filtered[t],
                                          config.energy[t], config.energy_end[t])
        result.syndrome[t] = codeword_syndrome(words[t].hard)
        result.single_bins[t] = single_bins(result.metric[t])
    if result.partnered:
        result.joint_bins = joint_bins(result.metric[0], result.metric[1], words[0].hard, words[1].hard,
                                       config)
    select(result, config)
    for t in result.lanes:
        result.beats[t] = output_beats(words[t], result.flips[t], result.flip_rel[t], result.status[t])

    if len(_decision_cache) > 4096:
        _decision_cache.clear()
    _decision_cache[key] = result
    return result


# cycle model

class Beat:
    __slots__ = ("first", "samples", "hard", "rel")

    def __init__(self, first, samples, hard, rel):
        self.first = first
        self.samples = tuple(samples)
        self.hard = tuple(hard)
        self.rel = tuple(rel)


class Cycle:
    """One stimulus line: det_valid, ch_rst_n and one beat per track."""
    __slots__ = ("valid", "rst_n", "beats")

    def __init__(self, valid, rst_n, beats):
        self.valid = valid
        self.rst_n = rst_n
        self.beats = beats


class Event:
    __slots__ = ("cycle", "action", "argument")

    def __init__(self, cycle, action, argument=0):
        self.cycle = cycle
        self.action = action
        self.argument = argument


class LaneCodeword:
    def __init__(self, lane, start_slot, start_cycle, bank):
        self.lane = lane
        self.start_slot = start_slot
        self.start_cycle = start_cycle
        self.bank = bank
        self.beats = []
        self.partner = None
        self.completion_cycle = None
        self.config = None
        self.result = None


class Timing:
    """Where the block's internal timing is only bounded, the model takes one value.

    copy_offset: cycles from an UPDATE event to the copy, in input-cycle time
    (the formatter sees input cycle c at about c + 3).
    delay_gap: cycles without an accepted beat before a new delay loads.
    """

    def __init__(self, copy_offset=10, delay_gap=4):
        self.copy_offset = copy_offset
        self.delay_gap = delay_gap


class RunResult:
    def __init__(self):
        self.codewords = []
        self.expected = {0: [], 1: []}
        self.status = []
        self.frame = 0
        self.resets = []
        self.copies = []
        self.tags = []
        self.delay_loads = []
        self.rejections = []


class Block:
    def __init__(self, configs, joint_types, timing=None):
        self.joint_types = joint_types
        self.configs = [list(c) for c in configs]
        self.bytes_count = config_bytes_count(joint_types)
        self.timing = timing or Timing()

    def _reset(self):
        zero = Config([0] * self.bytes_count, self.joint_types)
        self.banks = [zero, zero]
        self.current = 0
        self.pending = False
        self.copy_cycle = None
        self.busy_until = -1
        self.rejected = 0
        self.frame = [0, 0]
        self.delay_target = [0, 0]
        self.delay_active = [0, 0]
        self.lines = [deque(maxlen=MAX_DELAY + 1), deque(maxlen=MAX_DELAY + 1)]
        self.fill = [0, 0]
        self._unlock()

    def _unlock(self):
        self.locked = False
        self.taps = [0, 0]
        self.history = deque(maxlen=ALIGN_WINDOW + 1)
        self.window_start = None
        self.window_lane = None
        self.slot_index = 0
        self.lane_words = [None, None]

    def status_byte(self, cycle):
        busy = 1 if cycle < self.busy_until else 0
        return (busy | (int(self.pending) << 1) | (self.rejected << 2)
                | (self.frame[0] << 3) | (self.frame[1] << 4) | (self.joint_types << 5))

    def run(self, stimulus, events):
        result = RunResult()
        self._reset()
        self.shadow = [0] * self.bytes_count
        copies = {}
        events_at = {}
        for event in sorted(events, key=lambda e: e.cycle):
            events_at.setdefault(event.cycle, []).append(event)
            self._ring_event(event)
            if event.action == ACTION_UPDATE:
                copies.setdefault(event.cycle + self.timing.copy_offset, []).append(list(self.shadow))
        self.shadow = [0] * self.bytes_count
        accepted_history = deque(maxlen=16)
        slot = 0
        rst_previous = [0, 0]

        for cycle, line in enumerate(stimulus):
            for event in events_at.get(cycle, ()):
                self._ring_event(event)

            if not line.rst_n:
                self._reset()
                result.resets.append(cycle)
                accepted_history.append(False)
                rst_previous = [rst_previous[1], 0]
                result.status.append(self.status_byte(cycle))
                copies.pop(cycle, None)
                continue

            for data in copies.pop(cycle, ()):
                if cycle < self.busy_until:
                    self.rejected = 1
                    result.rejections.append(cycle)
                else:
                    self.banks[1 - self.current] = Config(data, self.joint_types)
                    self.pending = True
                    self.copy_cycle = cycle
                    self.rejected = 0
                    self.frame = [0, 0]
                    self.delay_target = list(self.banks[1 - self.current].delay)
                    result.copies.append(cycle)

            outside = self.lane_words[0] is None and self.lane_words[1] is None
            if self.pending and cycle > self.copy_cycle and outside:
                self.current ^= 1
                self.pending = False
                self.busy_until = cycle + BUSY_CYCLES
                result.tags.append(cycle)

            gap = self.timing.delay_gap
            if (self.delay_target != self.delay_active and outside
                    and len(accepted_history) >= gap
                    and not any(list(accepted_history)[-gap:])):
                for t in range(2):
                    if self.delay_target[t] != self.delay_active[t]:
                        self.delay_active[t] = self.delay_target[t]
                        self.lines[t].clear()
                        self.fill[t] = 0
                self._unlock()
                result.delay_loads.append(cycle)

            accepted = bool(line.valid) and rst_previous[0] and rst_previous[1]
            rst_previous = [rst_previous[1], 1]
            accepted_history.append(accepted)
            if accepted:
                self._slot(cycle, slot, line.beats, result)
                slot += 1
            result.status.append(self.status_byte(cycle))

        result.frame = self.frame[0] | (self.frame[1] << 1)
        return result

    def _ring_event(self, event):
        if event.action == ACTION_SHIFT_CONFIG:
            self.shadow = list(self.configs[event.argument])
        elif event.action == ACTION_SHIFT_PROBE:
            count = event.argument
            self.shadow = ([0] * count + self.shadow)[:self.bytes_count]
        elif event.action == ACTION_RING_RESET:
            self.shadow = [0] * self.bytes_count

    def _deskew(self, t, beat):
        line = self.lines[t]
        line.append(beat)
        delay = self.delay_active[t]
        out = line[-1 - delay] if self.fill[t] >= delay else None
        self.fill[t] = min(MAX_DELAY, self.fill[t] + 1)
        return out

    def _slot(self, cycle, slot, beats, result):
        lane_in = [self._deskew(t, beats[t]) for t in range(2)]
        self.history.append(lane_in)
        self.slot_index += 1

        if not self.locked:
            marks = [b is not None and b.first for b in lane_in]
            if self.window_start is None:
                if marks[0] and marks[1]:
                    self.locked = True
                elif marks[0] or marks[1]:
                    self.window_start = self.slot_index
                    self.window_lane = 0 if marks[0] else 1
            else:
                k = self.slot_index - self.window_start
                other = 1 - self.window_lane
                if marks[other]:
                    self.taps[self.window_lane] = k
                    self.locked = True
                elif k == ALIGN_WINDOW:
                    self.taps[self.window_lane] = ALIGN_WINDOW
                    self.locked = True
            if not self.locked:
                return

        out = [self.history[-1 - self.taps[t]][t] for t in range(2)]
        started = []
        for t in range(2):
            beat = out[t]
            if beat is None:
                continue
            word = self.lane_words[t]
            if word is None:
                if beat.first:
                    word = LaneCodeword(t, slot, cycle, self.current)
                    word.config = self.banks[self.current]
                    self.lane_words[t] = word
                    started.append(word)
                else:
                    self.frame[t] = 1
                    continue
            elif beat.first:
                self.frame[t] = 1
            assert word.bank == self.current, "codeword crosses a bank switch"
            word.beats.append(beat)
        if len(started) == 2:
            started[0].partner = started[1]
            started[1].partner = started[0]

        done = []
        for t in range(2):
            word = self.lane_words[t]
            if word is not None and len(word.beats) == CODEWORD_BEATS:
                word.completion_cycle = cycle
                self.lane_words[t] = None
                done.append(word)
        for word in done:
            if word.partner is not None and word.lane == 1:
                assert word.partner in done, "partners out of step"
                continue
            self._decide(word, result)

    def _decide(self, word, result):
        group = [word] if word.partner is None else [word, word.partner]
        words = {}
        for w in group:
            samples = []
            hard = []
            rel = []
            for beat in w.beats:
                samples.extend(beat.samples)
                hard.extend(beat.hard)
                rel.extend(beat.rel)
            words[w.lane] = TrackWord(samples, hard, rel)
        decision = decide_codeword(words, word.config)
        for w in group:
            w.result = decision
            result.codewords.append(w)
            for b, (first, status, bits, rel) in enumerate(decision.beats[w.lane]):
                completion = w.completion_cycle if b == 0 else 0
                result.expected[w.lane].append((first, status, bits, rel, completion))


def pack_beat(first, status, bits, rel, completion):
    return first | (status << 1) | (bits << 3) | (rel << 7) | (completion << 27)


def pack_stimulus(line):
    value = line.valid & 1
    for t in range(2):
        beat = line.beats[t]
        base = 1 + 53 * t
        samples = 0
        hard = 0
        rel = 0
        for j in range(4):
            samples |= (beat.samples[j] & 0x7F) << (7 * j)
            hard |= (beat.hard[j] & 1) << j
            rel |= (beat.rel[j] & 0x1F) << (5 * j)
        value |= (beat.first & 1) << base
        value |= samples << (base + 1)
        value |= hard << (base + 29)
        value |= rel << (base + 33)
    value |= (line.rst_n & 1) << 107
    return value


def pack_event(event):
    return (event.cycle & 0xFFFFFFFF) | ((event.action & 0xFF) << 32) | ((event.argument & 0xFFFFFF) << 40)
