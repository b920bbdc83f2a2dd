"""Two-track read channel and host-side configuration for the case generator."""

import random

from epp_model import (CODEWORD_BITS, EVENT_LAST, EVENT_MASKS, JOINT_OFFSETS, Config, end0_index,
                       end1_index, gf_mul, gf_pow, joint_index)


def codeword_bits(rng, constraint=None, tries=2000):
    """256 bits with zero syndrome: 252 random data bits and parity at 252..255."""
    for _ in range(tries):
        bits = [rng.randrange(2) for _ in range(252)]
        syndrome = 0
        for i, bit in enumerate(bits):
            if bit:
                syndrome ^= gf_pow(i)
        parity = gf_mul(syndrome, gf_pow(3))
        bits.extend((parity >> j) & 1 for j in range(4))
        if constraint is None or constraint(bits):
            return bits
    raise RuntimeError("no codeword meets the constraint")


def polarity_ok(bits, event_type, position):
    mask = EVENT_MASKS[event_type]
    if position < 0 or position + EVENT_LAST[event_type] > CODEWORD_BITS - 1:
        return True
    for j in mask:
        if j + 1 in mask and bits[position + j] == bits[position + j + 1]:
            return False
    return True


class Channel:
    """On-track targets h and intertrack targets g per reader, as programmed."""

    def __init__(self, h, g, sigma):
        self.h = h
        self.g = g
        self.sigma = sigma

    def samples(self, bits, rng):
        """7-bit samples of both readers over aligned bit streams of equal length."""
        length = len(bits[0])
        d = [[2 * b - 1 for b in bits[t]] for t in range(2)]
        out = [[], []]
        for t in range(2):
            o = 1 - t
            for n in range(length):
                value = 0.0
                for k in range(3):
                    if n - k >= 0:
                        value += self.h[t][k] * d[t][n - k] + self.g[t][k] * d[o][n - k]
                value += rng.gauss(0.0, self.sigma)
                out[t].append(max(-64, min(63, int(round(value)))))
        return out


def _response(pattern, taps, length):
    response = [0] * length
    for position, sign in pattern:
        for k, tap in enumerate(taps):
            if 0 <= position + k < length:
                response[position + k] += sign * tap
    return response


def _event_pattern(event_type, start):
    # flipped bits alternate, starting with a +1 decision
    return [(start + j, -2 * (1 if j % 2 == 0 else -1)) for j in EVENT_MASKS[event_type]]


def cross_energy(channel, p, q, offset, position):
    """<eA, eB> / 32 of type p at position on track 0 and type q at position + offset on
    track 1, over both readers and residual indices up to 255, rounded and saturated."""
    h = channel.h
    g = channel.g
    pattern0 = _event_pattern(p, position)
    pattern1 = _event_pattern(q, position + offset)
    inner = 0
    # track 0 reaches reader 0 through h0 and reader 1 through g1, track 1 the other way
    for taps0, taps1 in ((h[0], g[0]), (g[1], h[1])):
        own = _response(pattern0, taps0, CODEWORD_BITS)
        other = _response(pattern1, taps1, CODEWORD_BITS)
        inner += sum(x * y for x, y in zip(own, other))
    return max(-1024, min(1023, int(round(inner / 32.0))))


def host_fields(channel, joint_types, delays, t_single, t_double):
    """Configuration as a host computes it from the targets.

    The matched filter correlates with the targets, so f = h of the own track
    and c = g of the other reader. Energies are ||e||^2 / 64 of the event's
    signal on both readers for the alternating pattern, rounded. End energies
    truncate the signal after bit 255, and cross-energies are <eA, eB> / 32 over
    the same window, with both partners placed as each register is read.
    """
    h = channel.h
    g = channel.g
    fields = {
        "h": [list(h[t]) for t in range(2)],
        "g": [list(g[t]) for t in range(2)],
        "f": [list(h[t]) for t in range(2)],
        "c": [list(g[1 - t]) for t in range(2)],
        "energy": [[0] * 8 for _ in range(2)],
        "energy_end": [[[0, 0] for _ in range(8)] for _ in range(2)],
        "delay": list(delays),
        "t_single": t_single,
        "t_double": t_double,
    }
    window = 16
    for t in range(2):
        o = 1 - t
        for e in range(8):
            for n, last_bit in ((None, None), (0, 254), (1, 255)):
                start = 4
                limit = window
                if last_bit is not None:
                    # place the event so that its last flipped bit is the window's last bit
                    limit = start + EVENT_LAST[e] + 1 + (255 - last_bit)
                pattern = _event_pattern(e, start)
                own = _response(pattern, h[t], limit)
                other = _response(pattern, g[o], limit)
                energy = sum(x * x for x in own) + sum(x * x for x in other)
                value = min(1023, int(round(energy / 64.0)))
                if n is None:
                    fields["energy"][t][e] = value
                else:
                    fields["energy_end"][t][e][n] = value
    squares = joint_types * joint_types
    fields["cross"] = [0] * (5 * squares)
    fields["cross_end0"] = [0] * (3 * squares)
    fields["cross_end1"] = [0] * squares
    for p in range(joint_types):
        for q in range(joint_types):
            for offset in JOINT_OFFSETS:
                index = joint_index(joint_types, p, q, offset)
                fields["cross"][index] = cross_energy(channel, p, q, offset, 100)
            # placed so that the earlier last flipped bit is 254, or both end at 255
            for delta in (-1, 0, 1):
                offset = delta + EVENT_LAST[p] - EVENT_LAST[q]
                if offset in JOINT_OFFSETS:
                    position = 254 - EVENT_LAST[p] - min(0, delta)
                    index = end0_index(joint_types, p, q, delta)
                    fields["cross_end0"][index] = cross_energy(channel, p, q, offset, position)
            offset = EVENT_LAST[p] - EVENT_LAST[q]
            if offset in JOINT_OFFSETS:
                position = 255 - EVENT_LAST[p]
                index = end1_index(joint_types, p, q)
                fields["cross_end1"][index] = cross_energy(channel, p, q, offset, position)
    return fields


def host_config(channel, joint_types, delays, t_single=2, t_double=6):
    fields = host_fields(channel, joint_types, delays, t_single, t_double)
    return Config.encode(fields, joint_types), fields


def plausible_channel(rng, scale, intertrack, sigma):
    """1,2,1 on-track targets scaled, with a small intertrack target per reader."""
    h = [[scale, 2 * scale, scale] for _ in range(2)]
    g = []
    for _ in range(2):
        a = max(0, intertrack + rng.choice((-1, 0, 0, 1)))
        g.append([a, 2 * a, a])
    return Channel(h, g, sigma)


def new_rng(seed):
    return random.Random(seed)
