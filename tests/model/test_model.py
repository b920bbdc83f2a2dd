import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import epp_model as m  # noqa: E402
from channel import Channel, codeword_bits, host_config, new_rng, plausible_channel  # noqa: E402
from gen_cases import JOINT_TYPES as J, Case, check_ring_timeline, joint_row_plans  # noqa: E402

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "cases")
CASE_NAMES = sorted(os.listdir(CASES))
JOINT_RANGE = [2, 3, 4, 5]
AGREE = ([1] * 256, [1] * 256)


def zero_fields(joint_types=J):
    pairs = 5 * joint_types * joint_types
    return {
        "h": [[0, 0, 0], [0, 0, 0]],
        "g": [[0, 0, 0], [0, 0, 0]],
        "f": [[16, 0, 0], [16, 0, 0]],
        "c": [[0, 0, 0], [0, 0, 0]],
        "energy": [[0] * 8, [0] * 8],
        "energy_end": [[[0, 0] for _ in range(8)] for _ in range(2)],
        "delay": [0, 0],
        "t_single": 0,
        "t_double": 0,
        "cross": [0] * pairs,
        "cross_end0": [0] * (3 * joint_types * joint_types),
        "cross_end1": [0] * (joint_types * joint_types),
    }


def config(joint_types=J, **changes):
    fields = zero_fields(joint_types)
    fields.update(changes)
    return m.Config(m.Config.encode(fields, joint_types), joint_types)


def result_with(single0, single1, joint, s0, s1, cfg):
    result = m.CodewordResult()
    result.partnered = True
    result.lanes = (0, 1)
    result.syndrome = {0: s0, 1: s1}
    result.single_bins = {0: {s0: single0} if single0 else {}, 1: {s1: single1} if single1 else {}}
    result.joint_bins = {(s0, m.gf_div(s1, s0)): joint} if joint else {}
    m.select(result, cfg)
    return result


# GF(16)

def test_alpha_powers_follow_the_polynomial():
    assert m.ALPHA_POWERS[:5] == [1, 2, 4, 8, 3]
    assert m.gf_pow(15) == 1
    assert len(set(m.ALPHA_POWERS)) == 15


def test_multiplication_matches_power_addition():
    for a in range(15):
        for b in range(15):
            assert m.gf_mul(m.gf_pow(a), m.gf_pow(b)) == m.gf_pow(a + b)
    assert m.gf_mul(0, 7) == 0


def test_inverse_and_division():
    for value in range(1, 16):
        assert m.gf_mul(value, m.gf_inv(value)) == 1
    assert m.gf_div(m.gf_pow(7), m.gf_pow(3)) == m.gf_pow(4)
    with pytest.raises(ZeroDivisionError):
        m.gf_inv(0)


def test_event_values_are_nonzero_with_known_logs():
    assert [m.GF_LOG[v] for v in m.EVENT_VALUES] == [0, 4, 10, 12, 8, 14, 7, 13]


def test_event_syndrome_equals_syndrome_of_flipped_bits():
    for e in range(8):
        for i in (0, 17, 100, 252):
            if i + m.EVENT_LAST[e] > 255:
                continue
            bits = [0] * 256
            for j in m.EVENT_MASKS[e]:
                bits[i + j] = 1
            assert m.codeword_syndrome(bits) == m.event_syndrome(e, i)


def test_generated_codewords_have_zero_syndrome():
    rng = new_rng(5)
    for _ in range(20):
        assert m.codeword_syndrome(codeword_bits(rng)) == 0


# arithmetic functions

def test_saturation_and_sign():
    assert m.sat(130, 8) == 127
    assert m.sat(-129, 8) == -128
    assert m.sat(-3000, 12) == -2048
    assert m.to_signed(0x3F, 6) == -1
    assert m.to_signed(0x1F, 6) == 31


@pytest.mark.parametrize("joint_types, count", [(2, 200), (3, 290), (4, 416), (5, 578)])
def test_configuration_bytes_count(joint_types, count):
    assert m.config_bytes_count(joint_types) == count


@pytest.mark.parametrize("joint_types", JOINT_RANGE)
def test_register_map_round_trip(joint_types):
    pairs = 5 * joint_types * joint_types
    fields = zero_fields(joint_types)
    fields["h"][1] = [-3, 31, -32]
    fields["energy_end"][0][7][1] = 1023
    fields["delay"] = [2047, 5]
    fields["t_single"] = -2048
    fields["t_double"] = 2047
    squares = joint_types * joint_types
    fields["cross"][0] = 1023
    fields["cross"][pairs - 1] = -7
    fields["cross_end0"][0] = 3
    fields["cross_end0"][3 * squares - 1] = 5
    fields["cross_end1"][0] = -2
    fields["cross_end1"][squares - 1] = -1024
    data = m.Config.encode(fields, joint_types)
    cfg = m.Config(data, joint_types)
    assert cfg.h[1] == [-3, 31, -32]
    assert cfg.energy_end[0][7][1] == 1023
    assert cfg.delay == [1024, 5]
    assert cfg.t_single == -2048
    assert cfg.t_double == 2047
    assert cfg.cross[0] == 1023 and cfg.cross[pairs - 1] == -7
    assert cfg.cross_end0[0] == 3 and cfg.cross_end0[3 * squares - 1] == 5
    assert cfg.cross_end1[0] == -2 and cfg.cross_end1[squares - 1] == -1024
    assert len(cfg.data) == 128 + 18 * squares
    # Xend0 follows X, Xend1 follows Xend0, and the last field fills the chain
    assert data[128 + 10 * squares] == 3
    assert data[128 + 16 * squares - 2] == 5
    assert data[128 + 16 * squares:128 + 16 * squares + 2] == [0xFE, 0x07]
    assert data[-2:] == [0x00, 0x04]


@pytest.mark.parametrize("joint_types", JOINT_RANGE)
def test_joint_index_covers_every_pair_and_offset_once(joint_types):
    indices = [m.joint_index(joint_types, p, q, d)
               for p in range(joint_types) for q in range(joint_types) for d in m.JOINT_OFFSETS]
    assert sorted(indices) == list(range(5 * joint_types * joint_types))
    assert m.joint_index(joint_types, joint_types - 1, 0, -2) == (joint_types - 1) * joint_types * 5


@pytest.mark.parametrize("joint_types", JOINT_RANGE)
def test_host_configuration_decodes_at_every_size(joint_types):
    channel = plausible_channel(new_rng(3), 12, 3, 2.0)
    data, fields = host_config(channel, joint_types, (7, 0))
    cfg = m.Config(data, joint_types)
    assert cfg.cross == fields["cross"]
    assert cfg.cross_end0 == fields["cross_end0"] and cfg.cross_end1 == fields["cross_end1"]
    assert cfg.energy == fields["energy"] and cfg.delay == [7, 0]


# single metrics and masks

def test_candidate_past_bit_255_is_masked():
    hard = [0, 1] * 128
    metric = m.single_metrics(hard, [0] * 256, [0] * 8, [[0, 0]] * 8)
    assert metric[3][252] is not None
    assert metric[3][253] is None
    assert metric[0][255] is not None
    assert metric[2][254] is None


def test_polarity_check():
    hard = [0] * 256
    hard[11] = 1
    metric = m.single_metrics(hard, [0] * 256, [0] * 8, [[0, 0]] * 8)
    assert metric[1][10] is not None
    assert metric[1][20] is None
    assert metric[4][20] is not None
    assert metric[5][20] is not None


def test_end_energies_by_last_flipped_bit():
    energy = [10] * 8
    energy_end = [[20, 30]] * 8
    metric = m.single_metrics([0] * 256, [0] * 256, energy, energy_end)
    assert metric[0][253] == -10
    assert metric[0][254] == -20
    assert metric[0][255] == -30
    assert metric[5][252] == -30


def test_single_bin_tie_goes_to_lower_type_then_position():
    metric = [[None] * 256 for _ in range(8)]
    # type 1 at 60 and type 0 at 64 share the syndrome alpha^4, as do 64 and 79
    metric[1][60] = 32
    metric[0][64] = 32
    metric[0][79] = 32
    bins = m.single_bins(metric)
    best = bins[m.gf_pow(4)]
    assert (best.index, best.position) == (0, 64)


def test_joint_bin_tie_goes_to_lower_index():
    cfg = config()
    metric0 = [[None] * 256 for _ in range(8)]
    metric1 = [[None] * 256 for _ in range(8)]
    metric0[0][100] = 10
    metric1[0][101] = 10
    metric0[0][115] = 10
    metric1[0][116] = 10
    bins = m.joint_bins(metric0, metric1, *AGREE, cfg)
    best = bins[(m.gf_pow(100), m.gf_pow(1))]
    assert best.metric == 20
    assert best.position == 100


@pytest.mark.parametrize("joint_types", JOINT_RANGE)
def test_joint_bins_take_only_the_joint_types(joint_types):
    cfg = config(joint_types)
    metric0 = [[None] * 256 for _ in range(8)]
    metric1 = [[None] * 256 for _ in range(8)]
    for e in range(8):
        metric0[e][100] = 10 + e
        metric1[e][101] = 10 + e
    bins = m.joint_bins(metric0, metric1, *AGREE, cfg)
    types = {(events[0][1], events[1][1]) for events in (c.events for c in bins.values())}
    assert types
    assert all(p < joint_types and q < joint_types for p, q in types)
    assert (joint_types - 1, joint_types - 1) in types
    best = max(bins.values(), key=lambda c: c.metric)
    assert best.metric == 2 * (10 + joint_types - 1)
    assert best.index == m.joint_index(joint_types, joint_types - 1, joint_types - 1, 1)


def test_joint_offsets_reach_minus_two():
    cfg = config()
    metric0 = [[None] * 256 for _ in range(8)]
    metric1 = [[None] * 256 for _ in range(8)]
    metric0[0][100] = 10
    metric1[0][98] = 10
    bins = m.joint_bins(metric0, metric1, *AGREE, cfg)
    assert bins[(m.gf_pow(100), m.gf_pow(-2))].metric == 20


def distinct_cross_config(joint_types=J):
    """Every cross-energy register holds its own value: X 100 + x, Xend0 300 + y, Xend1 500 + z."""
    squares = joint_types * joint_types
    return config(joint_types, cross=[100 + x for x in range(5 * squares)],
                  cross_end0=[300 + y for y in range(3 * squares)],
                  cross_end1=[500 + z for z in range(squares)])


def single_joint_bin(cfg, p, i0, q, i1):
    """The joint bin metric of one candidate whose two single metrics are 0."""
    metric0 = [[None] * 256 for _ in range(8)]
    metric1 = [[None] * 256 for _ in range(8)]
    metric0[p][i0] = 0
    metric1[q][i1] = 0
    bins = m.joint_bins(metric0, metric1, *AGREE, cfg)
    assert len(bins) == 1
    (candidate,) = bins.values()
    assert candidate.events == ((0, p, i0), (1, q, i1))
    return candidate.metric


@pytest.mark.parametrize("p, i0, q, i1, register", [
    # both end at 253 or below, though the later one ends at 255
    (0, 253, 0, 255, ("X", (0, 0, 2))),
    (1, 252, 1, 254, ("X", (1, 1, 2))),
    (1, 252, 0, 254, ("X", (1, 0, 2))),
    # the earlier ends at 254: Xend0 by track 1's last flipped bit minus track 0's
    (0, 254, 0, 254, ("Xend0", (0, 0, 0))),
    (0, 254, 1, 254, ("Xend0", (0, 1, 1))),
    (1, 254, 0, 254, ("Xend0", (1, 0, -1))),
    (1, 253, 0, 255, ("Xend0", (1, 0, 1))),
    (1, 254, 1, 253, ("Xend0", (1, 1, -1))),
    # both end at 255
    (0, 255, 0, 255, ("Xend1", (0, 0))),
    (1, 254, 0, 255, ("Xend1", (1, 0))),
    (0, 255, 1, 254, ("Xend1", (0, 1))),
])
def test_worked_joint_cross_energy_at_the_end(p, i0, q, i1, register):
    cfg = distinct_cross_config()
    kind, where = register
    if kind == "X":
        expected = 100 + m.joint_index(J, *where)
    elif kind == "Xend0":
        expected = 300 + m.end0_index(J, *where)
    else:
        expected = 500 + m.end1_index(J, *where)
    assert single_joint_bin(cfg, p, i0, q, i1) == -expected


def table_register(joint_types, p, q, offset, position):
    """The specification's table, by the earlier last flipped bit."""
    last0 = position + m.EVENT_LAST[p]
    last1 = position + offset + m.EVENT_LAST[q]
    earlier = min(last0, last1)
    if earlier <= 253:
        return 100 + (p * joint_types + q) * 5 + offset + 2
    if earlier == 254:
        return 300 + (p * joint_types + q) * 3 + (last1 - last0) + 1
    return 500 + p * joint_types + q


def valid_joint_positions(joint_types, low=0):
    for p in range(joint_types):
        for q in range(joint_types):
            for offset in m.JOINT_OFFSETS:
                for i0 in range(low, 256):
                    i1 = i0 + offset
                    if 0 <= i1 and i0 + m.EVENT_LAST[p] <= 255 and i1 + m.EVENT_LAST[q] <= 255:
                        yield p, q, offset, i0, i1


@pytest.mark.parametrize("joint_types", JOINT_RANGE)
def test_joint_cross_energy_follows_the_table_at_every_position(joint_types):
    cfg = distinct_cross_config(joint_types)
    read = set()
    for p, q, offset, i0, i1 in valid_joint_positions(joint_types):
        value = cfg.cross_energy(p, q, offset, i0)
        assert value == table_register(joint_types, p, q, offset, i0), (p, q, offset, i0)
        read.add(value)
    # every X, and exactly the Xend0 and Xend1 entries whose offset lies within -2 to +2
    squares = joint_types * joint_types
    reachable = {100 + x for x in range(5 * squares)}
    for p in range(joint_types):
        for q in range(joint_types):
            for delta in (-1, 0, 1):
                if -2 <= delta + m.EVENT_LAST[p] - m.EVENT_LAST[q] <= 2:
                    reachable.add(300 + m.end0_index(joint_types, p, q, delta))
            if -2 <= m.EVENT_LAST[p] - m.EVENT_LAST[q] <= 2:
                reachable.add(500 + m.end1_index(joint_types, p, q))
    assert read == reachable
    assert (len(reachable) == 9 * squares) == (joint_types == 2)


def test_joint_bins_take_the_tabled_cross_energy_near_the_end():
    cfg = distinct_cross_config()
    for p, q, offset, i0, i1 in valid_joint_positions(J, low=248):
        assert single_joint_bin(cfg, p, i0, q, i1) == -table_register(J, p, q, offset, i0)


# exactness of the host's cross-energies against the channel

def random_channel(rng):
    """Targets of either sign, small enough that no cross-energy saturates."""
    h = [[rng.randrange(-16, 16) for _ in range(3)] for _ in range(2)]
    g = [[rng.randrange(-8, 8) for _ in range(3)] for _ in range(2)]
    return Channel(h, g, 0.0)


def window_metric(channel, samples, decisions, flips):
    """(||r||^2 - ||r'||^2) / 64 over both readers and residuals up to 255, without
    saturation, where r' is the residual after the decisions at flips are inverted."""
    changed = [list(decisions[0]), list(decisions[1])]
    for track, position in flips:
        changed[track][position] = -changed[track][position]
    low = min(position for _, position in flips)
    total = 0
    for t in range(2):
        o = 1 - t
        for n in range(low, 256):
            before = samples[t][n]
            after = samples[t][n]
            for k in range(3):
                if n - k >= 0:
                    before -= channel.h[t][k] * decisions[t][n - k] + channel.g[t][k] * decisions[o][n - k]
                    after -= channel.h[t][k] * changed[t][n - k] + channel.g[t][k] * changed[o][n - k]
            total += before * before - after * after
    return total / 64.0


def event_flips(track, event_type, position):
    return [(track, position + j) for j in m.EVENT_MASKS[event_type]]


FIRST_DECISIONS = {"agree": ((1, 1), (-1, -1)), "differ": ((1, -1), (-1, 1))}


def random_decisions(rng, p, i0, q, i1, first):
    """Random decisions, with each partner's flipped bits alternating from its first decision
    (the relative polarity that the host assumes) and the two first decisions as given."""
    decisions = [[rng.choice((-1, 1)) for _ in range(256)] for _ in range(2)]
    for track, event_type, position in ((0, p, i0), (1, q, i1)):
        for j in m.EVENT_MASKS[event_type]:
            decisions[track][position + j] = first[track] * (1 if j % 2 == 0 else -1)
    return decisions


def true_cross_energy(channel, rng, decisions, p, i0, q, i1):
    """The joint metric's shortfall from the sum of the single metrics, with the residuals
    of random samples."""
    samples = [[rng.randrange(-64, 64) for _ in range(256)] for _ in range(2)]
    flips0 = event_flips(0, p, i0)
    flips1 = event_flips(1, q, i1)
    single0 = window_metric(channel, samples, decisions, flips0)
    single1 = window_metric(channel, samples, decisions, flips1)
    joint = window_metric(channel, samples, decisions, flips0 + flips1)
    return single0 + single1 - joint


def charged_cross_energy(cfg, decisions, p, q, offset, i0):
    """The model's joint metric shortfall for these decisions, with both single metrics 0."""
    hard = [[(d + 1) // 2 for d in decisions[t]] for t in range(2)]
    return -m.joint_metric(cfg, 0, 0, hard[0], hard[1], p, q, offset, i0)


def worst_cross_error(channel, cfg, rng, positions, polarity):
    worst = 0.0
    for k, (p, q, offset, i0, i1) in enumerate(positions):
        first = FIRST_DECISIONS[polarity][k % 2]
        decisions = random_decisions(rng, p, i0, q, i1, first)
        true = true_cross_energy(channel, rng, decisions, p, i0, q, i1)
        assert abs(true) < 1000
        worst = max(worst, abs(charged_cross_energy(cfg, decisions, p, q, offset, i0) - true))
    return worst


@pytest.mark.parametrize("polarity", ["agree", "differ"])
@pytest.mark.parametrize("seed", range(6))
def test_cross_energy_is_exact_at_every_end_position(seed, polarity):
    rng = new_rng(700 + seed)
    joint_types = JOINT_RANGE[seed % len(JOINT_RANGE)]
    channel = random_channel(rng)
    data, _ = host_config(channel, joint_types, (0, 0))
    cfg = m.Config(data, joint_types)
    positions = list(valid_joint_positions(joint_types, low=244))
    # the host rounds <eA, eB> / 32 to the nearest integer
    assert worst_cross_error(channel, cfg, rng, positions, polarity) <= 0.5


@pytest.mark.parametrize("polarity", ["agree", "differ"])
@pytest.mark.parametrize("seed", range(4))
def test_cross_energy_is_exact_from_the_first_bit(seed, polarity):
    rng = new_rng(720 + seed)
    joint_types = JOINT_RANGE[seed]
    channel = random_channel(rng)
    data, _ = host_config(channel, joint_types, (0, 0))
    cfg = m.Config(data, joint_types)
    positions = [c for c in valid_joint_positions(joint_types) if c[3] < 8 or 124 <= c[3] < 132]
    assert worst_cross_error(channel, cfg, rng, positions, polarity) <= 0.5


BENCH_TARGETS = ([[14, 28, 14], [14, 28, 14]], [[3, 6, 3], [3, 6, 3]])


@pytest.mark.parametrize("polarity", ["agree", "differ"])
def test_cross_energy_is_exact_on_the_bench_targets(polarity):
    # on-track 14, 28, 14 and intertrack 3, 6, 3 on both readers, as in the review's case
    channel = Channel(*BENCH_TARGETS, 0.0)
    data, _ = host_config(channel, J, (0, 0))
    cfg = m.Config(data, J)
    rng = new_rng(9)
    assert cfg.cross_energy(0, 0, 0, 253) == cfg.cross[m.joint_index(J, 0, 0, 0)]
    assert cfg.cross_end0[m.end0_index(J, 0, 0, 0)] == 52
    assert cfg.cross_end1[m.end1_index(J, 0, 0)] == 10
    positions = [c for c in valid_joint_positions(J) if c[3] < 4 or 100 <= c[3] < 104 or c[3] >= 240]
    assert worst_cross_error(channel, cfg, rng, positions, polarity) <= 0.5


def test_worked_cross_energy_with_opposite_decisions():
    # type 0 on both tracks at offset 0 on the bench targets: X is 63, and with opposite
    # first decisions the joint metric falls short of its singles by -63
    channel = Channel(*BENCH_TARGETS, 0.0)
    data, _ = host_config(channel, J, (0, 0))
    cfg = m.Config(data, J)
    assert cfg.cross[m.joint_index(J, 0, 0, 0)] == 63
    rng = new_rng(10)
    decisions = random_decisions(rng, 0, 100, 0, 100, (1, -1))
    assert true_cross_energy(channel, rng, decisions, 0, 100, 0, 100) == -63
    hard = [[(d + 1) // 2 for d in decisions[t]] for t in range(2)]
    metric0 = [[None] * 256 for _ in range(8)]
    metric1 = [[None] * 256 for _ in range(8)]
    metric0[0][100] = 30
    metric1[0][100] = 28
    (candidate,) = m.joint_bins(metric0, metric1, hard[0], hard[1], cfg).values()
    assert candidate.metric == 30 + 28 + 63


@pytest.mark.parametrize("first0, first1, sign", [(1, 1, 1), (0, 0, 1), (1, 0, -1), (0, 1, -1)])
def test_joint_bins_charge_the_sign_of_the_first_decisions(first0, first1, sign):
    # only the first flipped bits count: every other decision is random
    cfg = distinct_cross_config()
    rng = new_rng(11 + 2 * first0 + first1)
    for p, q, offset, i0, i1 in valid_joint_positions(J):
        if 8 <= i0 < 248 and i0 % 29:
            continue
        hard0 = [rng.randrange(2) for _ in range(256)]
        hard1 = [rng.randrange(2) for _ in range(256)]
        hard0[i0] = first0
        hard1[i1] = first1
        metric0 = [[None] * 256 for _ in range(8)]
        metric1 = [[None] * 256 for _ in range(8)]
        metric0[p][i0] = 0
        metric1[q][i1] = 0
        (candidate,) = m.joint_bins(metric0, metric1, hard0, hard1, cfg).values()
        assert candidate.metric == -sign * table_register(J, p, q, offset, i0), (p, q, offset, i0)


def energy_of(channel, track, event_type, decisions):
    """||e||^2 / 64 on both readers of an event whose flipped bits carry these decisions."""
    other = 1 - track
    total = 0
    for taps in (channel.h[track], channel.g[other]):
        response = [0] * 12
        for j, d in zip(m.EVENT_MASKS[event_type], decisions):
            for k, tap in enumerate(taps):
                response[j + k] += -2 * d * tap
        total += sum(x * x for x in response)
    return total / 64.0


@pytest.mark.parametrize("seed", range(4))
def test_energies_hold_for_alternating_decisions_only(seed):
    rng = new_rng(740 + seed)
    channel = random_channel(rng) if seed else Channel(*BENCH_TARGETS, 0.0)
    _, fields = host_config(channel, 2, (0, 0))
    # the free pair of each type, as the specification names it, by index into the mask
    free = {4: (0, 1), 5: (0, 1), 6: (1, 2), 7: (0, 1)}
    for t in range(2):
        for e in range(8):
            alternating = [1 if j % 2 == 0 else -1 for j in m.EVENT_MASKS[e]]
            assert abs(fields["energy"][t][e] - energy_of(channel, t, e, alternating)) <= 0.5
            if e not in free:
                continue
            a, b = free[e]
            assert (alternating[a] == alternating[b]) == (e != 5)
            opposite = list(alternating)
            for k in range(b, len(opposite)):
                opposite[k] = -opposite[k]
            changed = energy_of(channel, t, e, opposite) != energy_of(channel, t, e, alternating)
            if e == 5:
                assert not changed
            elif seed == 0:
                assert changed


# selector

def test_worked_pair_exclusion():
    # track 0 best at bit 100 metric 30, track 1 at bit 101 metric 28, both joint
    # types, cross-energy 40, threshold 40: the joint scores 18 and is refused,
    # and the pair is excluded
    cfg = config(t_double=40)
    joint = m.Candidate(30 + 28 - 40, m.joint_index(J, 0, 0, 1), 100, ((0, 0, 100), (1, 0, 101)))
    result = result_with(m.Candidate(30, 0, 100, None), m.Candidate(28, 0, 101, None), joint,
                         m.gf_pow(100), m.gf_pow(101), cfg)
    assert result.pair_excluded == "joint offset"
    assert result.chosen == "joint" and result.score == 18
    assert not result.applied
    assert result.status == {0: 2, 1: 2}


@pytest.mark.parametrize("joint_types", JOINT_RANGE)
@pytest.mark.parametrize("offset, excluded", [(-2, True), (2, True), (-3, False), (3, False)])
def test_pair_exclusion_offsets(joint_types, offset, excluded):
    cfg = config(joint_types, t_double=40)
    result = result_with(m.Candidate(30, 1, 100, None),
                         m.Candidate(28, joint_types - 1, 100 + offset, None), None,
                         m.gf_pow(100), m.gf_pow(101), cfg)
    assert (result.pair_excluded == "joint offset") == excluded
    assert result.applied != excluded


@pytest.mark.parametrize("joint_types", JOINT_RANGE)
@pytest.mark.parametrize("track", [0, 1])
def test_pair_not_excluded_with_a_type_of_j(joint_types, track):
    cfg = config(joint_types, t_double=40)
    types = [0, 0]
    types[track] = joint_types
    result = result_with(m.Candidate(30, types[0], 100, None), m.Candidate(28, types[1], 101, None), None,
                         m.gf_pow(100), m.gf_pow(101), cfg)
    assert not result.pair_excluded
    assert result.chosen == "pair" and result.score == 58 and result.applied


def test_pair_and_joint_tie_goes_to_pair():
    cfg = config(t_double=0)
    joint = m.Candidate(74, 8, 40, ((0, 0, 40), (1, 1, 41)))
    result = result_with(m.Candidate(32, 0, 40, None), m.Candidate(42, 0, 150, None), joint,
                         m.gf_pow(40), m.gf_pow(150), cfg)
    assert result.chosen == "pair"
    assert result.flips == {0: {40}, 1: {150}}


def test_pair_score_saturates():
    cfg = config(t_double=0)
    result = result_with(m.Candidate(2000, 5, 10, None), m.Candidate(2000, 5, 200, None), None,
                         m.gf_pow(10), m.gf_pow(200), cfg)
    assert result.score == 2047
    assert result.flip_rel == {0: 31, 1: 31}


def test_zero_zero_no_correction():
    cfg = config(t_single=-2048, t_double=-2048)
    result = result_with(m.Candidate(500, 0, 3, None), None, None, 0, 0, cfg)
    assert result.case == "both clean" and result.status == {0: 0, 1: 0}
    assert result.flips == {0: set(), 1: set()}


def test_one_zero_takes_the_other_track_single_at_threshold():
    cfg = config(t_single=20)
    result = result_with(None, m.Candidate(20, 2, 7, None), None, 0, m.gf_pow(17), cfg)
    assert result.status == {0: 0, 1: 1}
    assert result.flips[1] == {7, 8, 9}
    assert result.flip_rel[1] == 0
    below = result_with(None, m.Candidate(19, 2, 7, None), None, 0, m.gf_pow(17), cfg)
    assert below.status == {0: 0, 1: 2}


def test_flip_reliability():
    assert m._flip_reliability(40 + 247, 40) == 30
    assert m._flip_reliability(40 + 248, 40) == 31
    assert m._flip_reliability(4095 - 2048, -2048) == 31
    assert m._flip_reliability(7, 0) == 0


# residual and matched filter

def test_residual_and_filter_saturate():
    word = m.TrackWord([-64] * 256, [1] * 256, [0] * 256)
    residual = m._residual(word, word, [31, 31, 31], [31, 31, 31])
    assert residual[5] == -128
    assert residual[0] == -126
    filtered = m._filter(residual, residual, [31, 31, 31], [31, 31, 31])
    assert filtered[0] == -512
    assert filtered[255] == (31 * -128 * 2) >> 4


def test_filter_window_truncated_at_codeword_end():
    residual = [0] * 256
    residual[255] = 64
    filtered = m._filter(residual, None, [16, 16, 16], [16, 16, 16])
    assert filtered[255] == 64
    assert filtered[253] == 64
    assert filtered[252] == 0


# cycle model

def beat(first=0):
    return m.Beat(first, [0] * 4, [0] * 4, [0] * 4)


def run_block(lanes, delays=(0, 0), gaps=None):
    """lanes: per slot (first0, first1); returns the block after the run."""
    fields = zero_fields()
    fields["delay"] = list(delays)
    data = m.Config.encode(fields, J)
    stimulus = [m.Cycle(0, 0, [beat(), beat()]) for _ in range(4)]
    for _ in range(4):
        stimulus.append(m.Cycle(0, 1, [beat(), beat()]))
    for n, (first0, first1) in enumerate(lanes):
        if gaps and n in gaps:
            stimulus.extend(m.Cycle(0, 1, [beat(), beat()]) for _ in range(gaps[n]))
        stimulus.append(m.Cycle(1, 1, [beat(first0), beat(first1)]))
    stimulus.extend(m.Cycle(0, 1, [beat(), beat()]) for _ in range(10))
    block = m.Block([data], J, m.Timing(0, 4))
    return block, block.run(stimulus, [])


def marker_lanes(offset0, offset1, words=2, length=200):
    lanes = []
    for n in range(length):
        first0 = 1 if n >= offset0 and (n - offset0) % 64 == 0 and (n - offset0) // 64 < words else 0
        first1 = 1 if n >= offset1 and (n - offset1) % 64 == 0 and (n - offset1) // 64 < words else 0
        lanes.append((first0, first1))
    return lanes


@pytest.mark.parametrize("k", [0, 1, 2, 3, 4])
def test_alignment_within_window_partners(k):
    block, result = run_block(marker_lanes(3, 3 + k, length=3 + k + 128))
    assert block.taps == [k, 0]
    assert result.frame == 0
    assert all(word.partner is not None for word in result.codewords)
    assert len(result.codewords) == 4


def test_alignment_beyond_window_unpartnered():
    block, result = run_block(marker_lanes(10, 3))
    assert block.taps == [0, 4]
    # track 0's beats between the lock and its own marker are dropped
    assert result.frame & 1
    assert all(word.partner is None for word in result.codewords)


def test_gap_does_not_end_the_window():
    block, result = run_block(marker_lanes(3, 6), gaps={4: 30, 5: 1})
    assert block.taps == [3, 0]


def test_dropped_beat_sets_framing_flags():
    _, result = run_block(marker_lanes(0, 0, words=1, length=70))
    assert result.frame == 3


def test_first_inside_a_codeword_sets_framing_flag():
    lanes = marker_lanes(0, 0, words=1, length=64)
    lanes[30] = (0, 1)
    _, result = run_block(lanes)
    assert result.frame == 2
    assert len(result.expected[1]) == 64


def test_deskew_delay_counts_valid_beats():
    block = m.Block([[0] * m.config_bytes_count(J)], J)
    block._reset()
    block.delay_active = [3, 0]
    outs = [block._deskew(0, n) for n in range(6)]
    assert outs == [None, None, None, 0, 1, 2]


def test_tag_waits_for_codeword_boundary_and_busy_rejects():
    fields = zero_fields()
    data0 = m.Config.encode(fields, J)
    fields["t_single"] = 5
    data1 = m.Config.encode(fields, J)
    stimulus = [m.Cycle(0, 0, [beat(), beat()]) for _ in range(4)]
    stimulus.extend(m.Cycle(0, 1, [beat(), beat()]) for _ in range(2))
    for n in range(200):
        first = 1 if n % 64 == 0 else 0
        stimulus.append(m.Cycle(1, 1, [beat(first), beat(first)]))
    stimulus.extend(m.Cycle(0, 1, [beat(), beat()]) for _ in range(50))
    events = [m.Event(0, m.ACTION_SHIFT_CONFIG, 1), m.Event(30, m.ACTION_UPDATE),
              m.Event(90, m.ACTION_UPDATE)]
    block = m.Block([data0, data1], J, m.Timing(0, 4))
    result = block.run(stimulus, events)
    # slots start at cycle 6 (two cycles of reset release); codewords start at 6, 70, 134
    assert result.tags == [70]
    assert result.rejections == [90]
    assert result.status[120] & 0x4
    assert result.codewords[2].config.t_single == 5
    assert result.codewords[0].config.t_single == 0


@pytest.mark.parametrize("joint_types", JOINT_RANGE)
def test_status_byte_carries_joint_types(joint_types):
    block = m.Block([[0] * m.config_bytes_count(joint_types)], joint_types)
    block._reset()
    assert block.status_byte(0) == joint_types << 5


# directed joint plans

@pytest.mark.parametrize("joint_types", [2, 3])
def test_joint_plans_read_every_reachable_joint_bin_once(joint_types):
    plans = joint_row_plans(new_rng(5), joint_types)
    reachable = set()
    for p in range(joint_types):
        for q in range(joint_types):
            for offset in range(-2, 3):
                for i in range(8, 23):
                    s0 = m.event_syndrome(p, i)
                    reachable.add((s0, m.gf_div(m.event_syndrome(q, i + offset), s0)))
    read = []
    sweep = set()
    for k, (flips0, flips1, *_rest) in enumerate(plans):
        (p, i0), (q, i1) = flips0[0], flips1[0]
        s0 = m.event_syndrome(p, i0)
        read.append((s0, m.gf_div(m.event_syndrome(q, i1), s0)))
        if k < 80:
            sweep.add((p, q, i1 - i0, i0 % 4))
    assert len(read) == len(set(read)) and set(read) == reachable
    if joint_types == 2:
        assert len(sweep) == 80


def test_equal_bits_leave_six_syndromes_without_a_valid_candidate_in_beat_0():
    hard = [1] * 7 + [0, 1] * 124 + [0]
    filtered = [0] * m.CODEWORD_BITS
    metric = m.single_metrics(hard, filtered, [8] * 8, [[8, 8]] * 8)
    valid = {m.event_syndrome(e, i) for e in range(8) for i in range(4) if metric[e][i] is not None}
    empty = {v for v in range(1, 16) if v not in valid}
    assert empty == {m.gf_pow(k) for k in (4, 5, 6, 7, 12, 13)}


# ring timeline of a case

def timeline_case(events):
    case = Case("timeline")
    case.events = [m.Event(cycle, action, argument) for cycle, action, argument in events]
    return case


def test_ring_timeline_accepts_spaced_events():
    shift_end = int((m.config_bytes_count(J) + 1) * m.RING_PERIOD_CYCLES)
    case = timeline_case([(0, m.ACTION_RING_RESET, 4), (100, m.ACTION_SHIFT_CONFIG, 0),
                          (100 + shift_end + 10, m.ACTION_UPDATE, 0)])
    check_ring_timeline(case, [m.Event(100 + shift_end + 60, m.ACTION_CHECK_STATUS, 0xFF40)])


def test_ring_timeline_rejects_an_update_that_overlaps_the_next_shift():
    case = timeline_case([(0, m.ACTION_UPDATE, 0), (40, m.ACTION_SHIFT_CONFIG, 0)])
    with pytest.raises(AssertionError, match="starts before"):
        check_ring_timeline(case, [])


def test_ring_timeline_rejects_a_status_check_in_a_shift():
    case = timeline_case([(0, m.ACTION_SHIFT_CONFIG, 0)])
    with pytest.raises(AssertionError, match="falls in a ring shift"):
        check_ring_timeline(case, [m.Event(400, m.ACTION_CHECK_STATUS, 0xFF40)])


# case files

def case_events(folder):
    from inspect_case import load_case
    meta, configs, stimulus, events, expected = load_case(folder)
    checks = [e for e in events if e.action == m.ACTION_CHECK_STATUS]
    others = [e for e in events if e.action != m.ACTION_CHECK_STATUS]
    return meta, configs, stimulus, others, checks


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_files_are_built_for_the_block_size(name):
    folder = os.path.join(CASES, name)
    meta, configs, stimulus, others, checks = case_events(folder)
    assert meta[5] == J
    assert meta[6] == m.config_bytes_count(J)
    assert len(configs) == meta[4] and all(len(c) == meta[6] for c in configs)
    assert len(stimulus) == meta[0]
    assert len(others) + len(checks) == meta[1]
    for check in checks:
        mask = check.argument >> 8
        if mask & 0xE0:
            assert (check.argument & 0xE0 & mask) == (J << 5) & mask
    case = Case(name)
    case.events = others
    check_ring_timeline(case, checks)


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_files_reproduce_the_expected_outputs(name):
    from inspect_case import run_case
    folder = os.path.join(CASES, name)
    meta, result, expected = run_case(folder)
    for check in case_events(folder)[4]:
        mask = check.argument >> 8
        assert result.status[check.cycle] & mask == check.argument & mask
    for t in range(2):
        assert [m.pack_beat(*beat) for beat in result.expected[t]] == expected[t]
        assert len(expected[t]) == meta[2 + t]
    if meta[7] != 0xFF:
        assert result.frame == meta[7]
