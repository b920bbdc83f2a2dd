import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import epp_model as m  # noqa: E402
from channel import codeword_bits, new_rng  # noqa: E402

J = 4


def zero_fields():
    pairs = 5 * J * J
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
        "cross_end": [0] * pairs,
    }


def config(**changes):
    fields = zero_fields()
    fields.update(changes)
    return m.Config(m.Config.encode(fields, J), J)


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


# arithmetic helpers

def test_saturation_and_sign():
    assert m.sat(130, 8) == 127
    assert m.sat(-129, 8) == -128
    assert m.sat(-3000, 12) == -2048
    assert m.to_signed(0x3F, 6) == -1
    assert m.to_signed(0x1F, 6) == 31


def test_register_map_round_trip():
    fields = zero_fields()
    fields["h"][1] = [-3, 31, -32]
    fields["energy_end"][0][7][1] = 1023
    fields["delay"] = [2047, 5]
    fields["t_single"] = -2048
    fields["cross_end"][79] = -1024
    cfg = m.Config(m.Config.encode(fields, J), J)
    assert cfg.h[1] == [-3, 31, -32]
    assert cfg.energy_end[0][7][1] == 1023
    assert cfg.delay == [1024, 5]
    assert cfg.t_single == -2048
    assert cfg.cross_end[79] == -1024
    assert len(cfg.data) == 448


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
    bins = m.joint_bins(metric0, metric1, cfg)
    best = bins[(m.gf_pow(100), m.gf_pow(1))]
    assert best.metric == 20
    assert best.position == 100


def test_joint_offsets_reach_minus_two():
    cfg = config()
    metric0 = [[None] * 256 for _ in range(8)]
    metric1 = [[None] * 256 for _ in range(8)]
    metric0[0][100] = 10
    metric1[0][98] = 10
    bins = m.joint_bins(metric0, metric1, cfg)
    assert bins[(m.gf_pow(100), m.gf_pow(-2))].metric == 20


def test_joint_uses_end_cross_energy():
    cross = [0] * 80
    cross_end = [0] * 80
    cross[m.joint_index(J, 0, 0, 1)] = 5
    cross_end[m.joint_index(J, 0, 0, 1)] = 50
    cfg = config(cross=cross, cross_end=cross_end)
    metric0 = [[None] * 256 for _ in range(8)]
    metric1 = [[None] * 256 for _ in range(8)]
    metric0[0][253] = 100
    metric1[0][254] = 100
    metric0[0][10] = 100
    metric1[0][11] = 100
    bins = m.joint_bins(metric0, metric1, cfg)
    assert bins[(m.gf_pow(253), m.gf_pow(1))].metric == 150
    assert bins[(m.gf_pow(10), m.gf_pow(1))].metric == 195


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


@pytest.mark.parametrize("offset, excluded", [(-2, True), (2, True), (-3, False), (3, False)])
def test_pair_exclusion_offsets(offset, excluded):
    cfg = config(t_double=40)
    result = result_with(m.Candidate(30, 1, 100, None), m.Candidate(28, 3, 100 + offset, None), None,
                         m.gf_pow(100), m.gf_pow(101), cfg)
    assert (result.pair_excluded == "joint offset") == excluded
    assert result.applied != excluded


def test_pair_not_excluded_with_type_at_or_above_j():
    cfg = config(t_double=40)
    result = result_with(m.Candidate(30, 4, 100, None), m.Candidate(28, 0, 101, None), None,
                         m.gf_pow(100), m.gf_pow(101), cfg)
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
    block = m.Block([[0] * 448], J)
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


# case files

def test_selector_case_files_reproduce_the_expected_outputs():
    from inspect_case import run_case
    folder = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "cases", "selector")
    meta, result, expected = run_case(folder)
    for t in range(2):
        assert [m.pack_beat(*beat) for beat in result.expected[t]] == expected[t]
        assert len(expected[t]) == meta[2 + t]
    assert result.frame == meta[7]
