--- a/tests/model/test_model.py
+++ b/tests/model/test_model.py
@@ -7,7 +7,9 @@
 
 import epp_model as m  # noqa: E402
 from channel import Channel, codeword_bits, host_config, new_rng, plausible_channel  # noqa: E402
-from gen_cases import JOINT_TYPES as J, Case, check_ring_timeline, joint_row_plans  # noqa: E402
+from gen_cases import (BORROW, JOINT_TYPES as J, ONES, ZERO, Case, StartPlans,  # noqa: E402
+                       check_ring_timeline, joint_row_plans, start_channel, start_pair)
+from stimulus import Streams  # noqa: E402
 
 CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "cases")
 CASE_NAMES = sorted(os.listdir(CASES))
@@ -745,6 +747,158 @@
     assert block.status_byte(0) == joint_types << 5
 
 
+# bits before a codeword
+
+START_TARGETS = {"h": [[0, 8, 4], [0, 8, 4]], "g": [[0, 2, 1], [0, 2, 1]]}
+
+
+def start_residual(i, own, partner, partnered=True):
+    """r[i] of an all-zero codeword with zero samples and START_TARGETS, where own and partner
+    are bits 254 and 255 of the codewords before, or None."""
+    def level(bits, j):
+        if j >= 0:
+            return -1
+        return 2 * bits[j + 2] - 1 if bits is not None else 0
+    total = 0
+    for k in range(3):
+        total += START_TARGETS["h"][0][k] * level(own, i - k)
+        if partnered:
+            total += START_TARGETS["g"][0][k] * level(partner, i - k)
+    return -total
+
+
+def zero_word(last=(0, 0)):
+    beats = [m.Beat(1 if b == 0 else 0, [0] * 4, [0] * 4, [0] * 4) for b in range(63)]
+    beats.append(m.Beat(0, [0] * 4, [0, 0, last[0], last[1]], [0] * 4))
+    return beats
+
+
+def start_run(lane0, lane1, idle=None, reset=None):
+    """Lanes of beats, one per accepted slot, with START_TARGETS loaded; idle: {slot: cycles
+    without det_valid before it}; reset: a slot before which ch_rst_n falls and the
+    configuration is copied again."""
+    data = m.Config.encode(dict(zero_fields(), **START_TARGETS), J)
+    events = [m.Event(0, m.ACTION_SHIFT_CONFIG, 0), m.Event(5, m.ACTION_UPDATE)]
+    stimulus = [m.Cycle(0, 0, [beat(), beat()]) for _ in range(4)]
+    stimulus.extend(m.Cycle(0, 1, [beat(), beat()]) for _ in range(4))
+    for n, beats in enumerate(zip(lane0, lane1)):
+        if idle and n in idle:
+            stimulus.extend(m.Cycle(0, 1, [beat(), beat()]) for _ in range(idle[n]))
+        if n == reset:
+            stimulus.extend(m.Cycle(1, 0, [beat(), beat()]) for _ in range(2))
+            events.append(m.Event(len(stimulus), m.ACTION_UPDATE))
+            stimulus.extend(m.Cycle(0, 1, [beat(), beat()]) for _ in range(4))
+        stimulus.append(m.Cycle(1, 1, list(beats)))
+    stimulus.extend(m.Cycle(0, 1, [beat(), beat()]) for _ in range(10))
+    return m.Block([data], J, m.Timing(0, 4)).run(stimulus, events)
+
+
+def start_residuals(result):
+    """(lane, start slot) -> bits 0 and 1 of the lane's residual."""
+    return {(w.lane, w.start_slot): w.result.residual[w.lane][:2] for w in result.codewords}
+
+
+@pytest.mark.parametrize("last0, last1", [((1, 1), (0, 0)), ((1, 0), (0, 1)), ((0, 1), (1, 1))])
+def test_back_to_back_codewords_take_bits_254_and_255(last0, last1):
+    result = start_run(zero_word(last0) + zero_word(), zero_word(last1) + zero_word())
+    residuals = start_residuals(result)
+    assert residuals[(0, 0)] == residuals[(1, 0)] == [start_residual(i, None, None) for i in range(2)]
+    assert residuals[(0, 64)] == [start_residual(i, last0, last1) for i in range(2)]
+    assert residuals[(1, 64)] == [start_residual(i, last1, last0) for i in range(2)]
+    assert [w.before for w in result.codewords] == [None, None, last0, last1]
+
+
+@pytest.mark.parametrize("between", ["gap", "dropped", "reset"])
+def test_a_gap_a_dropped_beat_or_a_reset_keeps_the_zero_rule(between):
+    # without the break between them the same codewords take the bits
+    for broken in (False, True):
+        lane0 = zero_word((1, 1))
+        lane1 = zero_word((1, 0))
+        if broken and between == "dropped":
+            lane0.append(beat())
+            lane1.append(beat())
+        lane0 += zero_word()
+        lane1 += zero_word()
+        result = start_run(lane0, lane1, idle={64: 1} if broken and between == "gap" else None,
+                           reset=64 if broken and between == "reset" else None)
+        second = len(lane0) - 64
+        residuals = start_residuals(result)
+        assert len(result.codewords) == 4
+        if broken:
+            assert residuals[(0, second)] == [start_residual(i, None, None) for i in range(2)]
+            assert residuals[(1, second)] == [start_residual(i, None, None) for i in range(2)]
+        else:
+            assert residuals[(0, second)] == [start_residual(i, (1, 1), (1, 0)) for i in range(2)]
+            assert residuals[(1, second)] == [start_residual(i, (1, 0), (1, 1)) for i in range(2)]
+
+
+def test_partner_bits_need_the_partner_lane_to_end_in_the_cycle_before():
+    # lane 1 runs one slot ahead for one codeword, so the middle codewords are unpartnered
+    # and at the last pair only lane 0 ended a codeword in the slot before
+    lane0 = zero_word((1, 1)) + [beat()] + zero_word((0, 1)) + zero_word()
+    lane1 = zero_word((1, 0)) + zero_word((1, 1)) + [beat()] + zero_word()
+    residuals = start_residuals(start_run(lane0, lane1))
+    assert residuals[(1, 64)] == [start_residual(i, (1, 0), None, partnered=False) for i in range(2)]
+    assert residuals[(0, 65)] == [start_residual(i, None, None, partnered=False) for i in range(2)]
+    assert residuals[(0, 129)] == [start_residual(i, (0, 1), None) for i in range(2)]
+    assert residuals[(1, 129)] == [start_residual(i, None, (0, 1)) for i in range(2)]
+
+
+def test_decisions_are_cached_with_the_borrowed_bits():
+    cfg = config(**START_TARGETS)
+    words = [m.TrackWord([0] * 256, [0] * 256, [0] * 256, before) for before in (None, (1, 1), (0, 1))]
+    residuals = [m.decide_codeword({0: word}, cfg).residual[0][0] for word in words]
+    assert residuals == [0, -12, -4]
+
+
+def test_noise_free_residual_is_zero_from_bit_0_with_the_borrowed_bits():
+    # a single-error candidate at bit 0 then scores -E, as it does inside the codeword
+    channel = Channel([[8, 16, 8], [8, 16, 8]], [[2, 4, 2], [2, 4, 2]], 0.0)
+    data, fields = host_config(channel, J, (0, 0))
+    cfg = m.Config(data, J)
+    rng = new_rng(12)
+    bits = [[rng.randrange(2) for _ in range(512)] for _ in range(2)]
+    samples = channel.samples(bits, rng)
+    words = {t: m.TrackWord(samples[t][256:], bits[t][256:], [0] * 256, bits[t][254:256],
+                            bits[1 - t][254:256]) for t in range(2)}
+    result = m.decide_codeword(words, cfg)
+    for t in range(2):
+        assert result.residual[t] == [0] * 256
+        assert result.metric[t][0][0] == -fields["energy"][t][0]
+    words = {t: m.TrackWord(samples[t][256:], bits[t][256:], [0] * 256) for t in range(2)}
+    assert m.decide_codeword(words, cfg).residual[0][:2] != [0, 0]
+
+
+def test_start_plans_stop_a_case_that_misses_its_aim():
+    channel = start_channel()
+    data, _ = host_config(channel, J, (0, 0), t_single=2, t_double=6)
+    streams = Streams(new_rng(13))
+    plans = StartPlans("planned")
+    start_pair(streams, plans, [], [], ONES, ZERO, sensitive=False)
+    start_pair(streams, plans, [(0, 0)], [], ONES, BORROW)
+    streams.render(channel)
+    stimulus = [m.Cycle(0, 0, [beat(), beat()]) for _ in range(4)]
+    stimulus.extend(m.Cycle(0, 1, [beat(), beat()]) for _ in range(4))
+    stimulus.extend(m.Cycle(1, 1, [streams.beat(0, n), streams.beat(1, n)]) for n in range(streams.slots(0)))
+    stimulus.extend(m.Cycle(0, 1, [beat(), beat()]) for _ in range(10))
+    events = [m.Event(0, m.ACTION_SHIFT_CONFIG, 0), m.Event(5, m.ACTION_UPDATE)]
+    result = m.Block([data], J, m.Timing(0, 4)).run(stimulus, events)
+    plans.check(result)
+
+    wrong_rule = StartPlans("wrong rule")
+    wrong_rule.plans = plans.plans[:2] + [plans.plans[2][:2] + ("zero", "borrow", True)] + plans.plans[3:]
+    with pytest.raises(AssertionError, match="own bits"):
+        wrong_rule.check(result)
+    untestable = StartPlans("untestable")
+    untestable.plans = [plans.plans[0][:4] + (True,)] + plans.plans[1:]
+    with pytest.raises(AssertionError, match="no stale bits"):
+        untestable.check(result)
+    unshown = StartPlans("unshown", needs=[("own", "swap")])
+    unshown.plans = plans.plans
+    with pytest.raises(AssertionError, match="no codeword shows"):
+        unshown.check(result)
+
+
 # directed joint plans
 
 @pytest.mark.parametrize("joint_types", [2, 3])
