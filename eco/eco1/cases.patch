--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -44,6 +44,8 @@
         self.check_frame = True
         self.cut_resets = False
         self.notes = []
+        # functions of the model's run that stop the script when the case misses its aim
+        self.run_checks = []
 
     def add_config(self, data):
         self.configs.append(list(data))
@@ -124,6 +126,8 @@
         status_events.append(Event(cycle, ACTION_CHECK_STATUS, expected | (mask << 8)))
 
     check_ring_timeline(case, status_events)
+    for check in case.run_checks:
+        check(reference)
     for reset in reference.resets:
         for word in reference.codewords:
             if reset - 100 <= word.completion_cycle < reset:
@@ -1418,6 +1422,362 @@
     return case
 
 
+# cases 15 to 17: the bits before a codeword's first bit
+
+def start_channel():
+    """On-track targets 14, 28, 14 and intertrack 6, 12, 6 on both readers: the two own bits
+    before bit 0 move its residual by up to 42 and the partner's by up to 18."""
+    return Channel([[14, 28, 14], [14, 28, 14]], [[6, 12, 6], [6, 12, 6]], 1.0)
+
+
+class StartPlans:
+    """Planned codeword starts, checked on the model's run.
+
+    own and partner give how a lane's residual takes bits -2 and -1 of its own lane and of the
+    partner lane: "borrow" (bits 254 and 255 of the codeword just before), "zero", or None for
+    an unpartnered codeword. A sensitive start must decide otherwise under the opposite rule,
+    with borrowed bits taken as 0 and zeroed ones taken from the lane's last framed beat, which
+    its history register still holds. needs lists the single changes, (usage, rule) with rule
+    "borrow", "zero" or "swap" (the borrowed bits in the wrong order), that must each alter
+    some codeword's outcome in the case.
+    """
+
+    def __init__(self, name, needs=()):
+        self.name = name
+        self.needs = set(needs)
+        self.plans = []
+        self.seen = set()
+
+    def add(self, streams, word, own, partner, sensitive=True):
+        self.plans.append((streams, word, own, partner, sensitive))
+
+    @staticmethod
+    def find(result, streams, word):
+        t = word.track
+        hard = tuple(streams.hard(t, word.start_bit + i) for i in range(CODEWORD_BITS))
+        found = [w for w in result.codewords
+                 if w.lane == t and tuple(bit for beat in w.beats for bit in beat.hard) == hard]
+        assert len(found) == 1, "planned codeword decided %d times" % len(found)
+        return found[0]
+
+    @staticmethod
+    def choice(lane_word):
+        group = [lane_word] if lane_word.partner is None else [lane_word, lane_word.partner]
+        bits = {}
+        for w in group:
+            bits[(w.lane, "own")] = w.before
+            bits[(w.lane, "partner")] = w.partner.before if w.partner is not None else None
+        return bits
+
+    @staticmethod
+    def outcome(lane_word, bits):
+        """The group's output beats with bits -2 and -1 as bits[(lane, usage)] gives them."""
+        group = [lane_word] if lane_word.partner is None else [lane_word, lane_word.partner]
+        words = {}
+        for w in group:
+            words[w.lane] = TrackWord([v for beat in w.beats for v in beat.samples],
+                                      [v for beat in w.beats for v in beat.hard],
+                                      [v for beat in w.beats for v in beat.rel],
+                                      bits[(w.lane, "own")], bits[(w.lane, "partner")])
+        return decide_codeword(words, lane_word.config).beats
+
+    @staticmethod
+    def stale(result, lane, cycle):
+        """Bits 2 and 3 of the lane's last framed beat before the cycle, or None."""
+        last = None
+        for w in result.codewords:
+            if w.lane == lane and w.completion_cycle < cycle:
+                last = w
+        return last.beats[-1].hard[2:4] if last is not None else None
+
+    def check(self, result):
+        for streams, word, own, partner, sensitive in self.plans:
+            t = word.track
+            where = "%s: codeword at bit %d of track %d" % (self.name, word.start_bit, t)
+            lane_word = self.find(result, streams, word)
+            assert (lane_word.before is not None) == (own == "borrow"), where + " own bits"
+            if own == "borrow":
+                assert lane_word.before == (streams.hard(t, word.start_bit - 2),
+                                            streams.hard(t, word.start_bit - 1)), where
+            if partner is None:
+                assert lane_word.partner is None, where + " is partnered"
+            else:
+                assert lane_word.partner is not None, where + " has no partner"
+                borrowed = lane_word.partner.before is not None
+                assert borrowed == (partner == "borrow"), where + " partner bits"
+
+            actual = self.choice(lane_word)
+            assert self.outcome(lane_word, actual) == lane_word.result.beats
+            turned = dict(actual)
+            usages = [("own", t)] + ([("partner", 1 - t)] if partner is not None else [])
+            for usage, lane in usages:
+                bits = actual[(t, usage)]
+                changes = []
+                if bits is not None:
+                    changes.append(("borrow", None))
+                    if bits[0] != bits[1]:
+                        changes.append(("swap", bits[::-1]))
+                else:
+                    stale = self.stale(result, lane, lane_word.start_cycle)
+                    if stale is not None:
+                        changes.append(("zero", stale))
+                for rule, value in changes:
+                    if rule != "swap":
+                        turned[(t, usage)] = value
+                    single = dict(actual)
+                    single[(t, usage)] = value
+                    if self.outcome(lane_word, single) != lane_word.result.beats:
+                        self.seen.add((usage, rule))
+            if sensitive:
+                assert all(turned[(t, usage)] is not None or actual[(t, usage)] is not None
+                           for usage, _ in usages), where + " has no stale bits to test against"
+                assert self.outcome(lane_word, turned) != lane_word.result.beats, \
+                    where + " decides the same under the other rule"
+        missing = self.needs - self.seen
+        assert not missing, "%s: no codeword shows %r" % (self.name, sorted(missing))
+
+
+def start_pair(streams, plans, errors0, errors1, ends, rules, sensitive=True):
+    """A pair whose bits 254 and 255 are ends[t], planned with rules[t] = (own, partner);
+    returns the two words."""
+    words = []
+    for t, errors in ((0, errors0), (1, errors1)):
+        decisions = {254: ends[t][0], 255: ends[t][1]}
+        words.append(streams.codeword(t, errors, decisions=decisions))
+        plans.add(streams, words[t], rules[t][0], rules[t][1], sensitive)
+    return words
+
+
+ONES = ((1, 1), (1, 1))
+BORROW = (("borrow", "borrow"), ("borrow", "borrow"))
+ZERO = (("zero", "zero"), ("zero", "zero"))
+
+
+def case_back_to_back():
+    """Back-to-back partnered codewords with errors at bits 0 and 1 after the previous
+    codeword's ones, and after other ends of both tracks."""
+    case = Case("back_to_back")
+    rng = new_rng(1515)
+    channel = start_channel()
+    data, _ = host_config(channel, case.joint_types, (0, 0), t_single=2, t_double=6)
+    case.add_config(data)
+    schedule = Schedule()
+    start = prologue(case, schedule, 0)
+    idle_until(schedule, start)
+
+    streams = Streams(rng)
+    plans = StartPlans(case.name, needs=[("own", "borrow"), ("partner", "borrow"),
+                                         ("own", "swap"), ("partner", "swap")])
+    # the read's first codeword keeps the zero rule, and the error-free ones stay clean
+    start_pair(streams, plans, [], [], ONES, ZERO, sensitive=False)
+    start_pair(streams, plans, [], [], ONES, BORROW, sensitive=False)
+    sequence = [
+        ([(0, 0)], [], ONES),
+        ([(0, 1)], [], ONES),
+        ([], [(0, 0)], ONES),
+        ([], [(0, 1)], ONES),
+        ([(1, 0)], [], ONES),
+        ([], [(1, 0)], ((1, 0), (0, 1))),
+        ([(0, 0)], [], ((0, 1), (1, 0))),
+        ([], [(0, 0)], ((0, 0), (0, 0))),
+        ([(0, 1)], [(0, 0)], ONES),
+        ([(0, 0)], [(0, 140)], ONES),
+        ([(2, 0)], [], ((1, 0), (1, 0))),
+        ([], [(3, 1)], ((0, 1), (0, 1))),
+        ([(0, 1)], [], ONES),
+        ([(0, 0)], [(1, 0)], ONES),
+        ([], [(0, 1)], ONES),
+    ]
+    for errors0, errors1, ends in sequence:
+        start_pair(streams, plans, errors0, errors1, ends, BORROW)
+    start_pair(streams, plans, [], [], ONES, BORROW, sensitive=False)
+    streams.render(channel)
+    case.run_checks.append(plans.check)
+
+    schedule.slots(streams.slots(0))
+    schedule.idle(200)
+    case.stimulus, _ = assemble(schedule, delayed_inputs(streams, (0, 0), rng), rng)
+    case.check_status(len(schedule) - 10)
+    return case
+
+
+def case_read_gaps():
+    """Two reads at a lead of 8 beats on track 0 with a det_valid gap between them, and
+    inside the first a one-cycle gap between codewords, a gap inside a codeword and dropped
+    beats between codewords."""
+    case = Case("read_gaps")
+    rng = new_rng(1616)
+    channel = start_channel()
+    lead = 8
+    data, _ = host_config(channel, case.joint_types, (lead, 0), t_single=2, t_double=6)
+    case.add_config(data)
+    schedule = Schedule()
+    start = prologue(case, schedule, 0)
+    idle_until(schedule, start)
+    plans = StartPlans(case.name, needs=[("own", "borrow"), ("partner", "borrow"),
+                                         ("own", "zero"), ("partner", "zero")])
+
+    one = Streams(rng)
+    for t in range(2):
+        one.filler(t, lead)
+    start_pair(one, plans, [], [], ONES, ZERO, sensitive=False)
+    start_pair(one, plans, [(0, 0)], [], ONES, BORROW)
+    after_gap, _ = start_pair(one, plans, [], [(0, 1)], ONES, ZERO)
+    gap_inside, _ = start_pair(one, plans, [(0, 0)], [], ONES, BORROW)
+    start_pair(one, plans, [(1, 0)], [(0, 0)], ONES, BORROW)
+    for t in range(2):
+        one.filler(t, 2)
+    start_pair(one, plans, [(0, 1)], [], ONES, ZERO)
+    start_pair(one, plans, [], [(0, 0)], ONES, BORROW)
+    start_pair(one, plans, [], [], ONES, BORROW, sensitive=False)
+    one.render(channel)
+
+    # read B's first codeword follows beats of read A that were left in the delay line
+    # and are dropped, so it keeps the zero rule
+    two = Streams(rng)
+    for t in range(2):
+        two.filler(t, lead)
+    start_pair(two, plans, [(0, 0)], [(0, 1)], ONES, ZERO)
+    start_pair(two, plans, [], [(0, 0)], ONES, BORROW)
+    start_pair(two, plans, [(0, 1)], [], ONES, BORROW)
+    start_pair(two, plans, [], [], ONES, BORROW, sensitive=False)
+    two.render(channel)
+    case.run_checks.append(plans.check)
+
+    def gaps_one(k):
+        if k == after_gap.start_bit // 4:
+            return 1
+        if k == gap_inside.start_bit // 4 + 20:
+            return 1
+        return 0
+    schedule.slots(one.slots(0), gaps_one)
+    schedule.slots(two.slots(0), lambda k: 40 if k == 0 else 0)
+    schedule.idle(200)
+    segments = [(0, one, (lead, 0)), (one.slots(0), two, (lead, 0))]
+    case.stimulus, _ = assemble(schedule, segmented_inputs(segments, rng), rng)
+    case.check_status(len(schedule) - 10)
+    return case
+
+
+def case_start_rules():
+    """The first codeword after a reset and after a change of delay, partners where only one
+    lane ended a codeword in the cycle before, unpartnered codewords, and D_0 = 12 loaded while
+    track 0 leads by 4."""
+    case = Case("start_rules")
+    rng = new_rng(1717)
+    joint_types = case.joint_types
+    channel = start_channel()
+    lead = 4
+    for delays in ((0, 0), (lead, 0), (12, 0)):
+        data, _ = host_config(channel, joint_types, delays, t_single=2, t_double=6)
+        case.add_config(data)
+    schedule = Schedule()
+    start = prologue(case, schedule, 0)
+    idle_until(schedule, start)
+    plans = StartPlans(case.name, needs=[("own", "borrow"), ("partner", "borrow"),
+                                         ("own", "zero"), ("partner", "zero")])
+    extra = []
+
+    # lane 1 runs one slot ahead for one codeword, so x1 and x0 are unpartnered, and in the
+    # slot before the next pair lane 0 ends x0 while lane 1 drops a beat
+    one = Streams(rng)
+    start_pair(one, plans, [], [], ONES, ZERO, sensitive=False)
+    one.filler(0, 1)
+    x1 = one.codeword(1, [(0, 0)], decisions={254: 1, 255: 1})
+    plans.add(one, x1, "borrow", None)
+    x0 = one.codeword(0, [(0, 1)], decisions={250: 0, 251: 0, 254: 1, 255: 1})
+    plans.add(one, x0, "zero", None)
+    one.filler(1, 1)
+    _, b1 = start_pair(one, plans, [(0, 0)], [(0, 1)], ONES, (("borrow", "zero"), ("zero", "borrow")))
+    start_pair(one, plans, [], [(0, 0)], ONES, BORROW)
+    start_pair(one, plans, [], [], ONES, BORROW, sensitive=False)
+    one.render(channel)
+
+    def partner_history(result):
+        # a partner history loaded under the own lane's valid would give b1 the bits of x0's
+        # beat 62, because lane 1 had no framed beat in the slot of x0's beat 63
+        lane_word = plans.find(result, one, b1)
+        bits = plans.choice(lane_word)
+        bits[(1, "partner")] = plans.find(result, one, x0).beats[62].hard[2:4]
+        assert plans.outcome(lane_word, bits) != lane_word.result.beats, "b1 decides the same"
+    extra.append(partner_history)
+    schedule.slots(one.slots(0))
+    first_slot = one.slots(0)
+    segments = [(0, one, (0, 0))]
+
+    # chclk reset, then a reload from the shadow
+    schedule.idle(150)
+    schedule.reset(10)
+    schedule.junk(2)
+    schedule.idle(10)
+    reload = len(schedule)
+    case.events.append(Event(reload, ACTION_UPDATE, 0))
+    schedule.idle(120)
+    two = Streams(rng)
+    start_pair(two, plans, [(0, 0)], [(0, 140)], ONES, ZERO)
+    start_pair(two, plans, [(0, 1)], [], ONES, BORROW)
+    start_pair(two, plans, [], [], ONES, BORROW, sensitive=False)
+    two.render(channel)
+    segments.append((first_slot, two, (0, 0)))
+    schedule.slots(two.slots(0))
+    first_slot += two.slots(0)
+
+    # D_0 = 4 while track 0 leads by 4, loaded in a gap
+    events, update = load_events(reload + 100, 1, joint_types)
+    case.events.extend(events)
+    idle_until(schedule, update - 10)
+    schedule.idle(100)
+    case.events[-1].cycle = len(schedule) - 90
+    shift = len(schedule) + 10
+    three = Streams(rng)
+    for t in range(2):
+        three.filler(t, lead)
+    start_pair(three, plans, [], [(0, 0)], ONES, ZERO)
+    start_pair(three, plans, [(0, 0)], [], ONES, BORROW)
+    start_pair(three, plans, [], [], ONES, BORROW, sensitive=False)
+    three.render(channel)
+    segments.append((first_slot, three, (lead, 0)))
+    schedule.slots(three.slots(0))
+    first_slot += three.slots(0)
+
+    # D_0 = 12 while track 0 leads by 4: lane 1 locks with tap 4 and lane 0 stays empty
+    # until its marker 4 slots later, so every codeword is unpartnered
+    events, update = load_events(shift, 2, joint_types)
+    case.events.extend(events)
+    idle_until(schedule, update - 10)
+    schedule.idle(100)
+    case.events[-1].cycle = len(schedule) - 90
+    four = Streams(rng)
+    for t in range(2):
+        four.filler(t, lead)
+    for k, errors in enumerate((([(0, 0)], [(0, 1)]), ([(0, 1)], [(0, 0)]), ([], []))):
+        for t in range(2):
+            word = four.codeword(t, errors[t], decisions={254: 1, 255: 1})
+            plans.add(four, word, "borrow" if k else "zero", None, sensitive=bool(errors[t]))
+            if k == 0 and t == 0:
+                late_first = word
+    four.render(channel)
+
+    def empty_slots(result):
+        # lane 0's first codeword must not take bits 2 and 3 of its own beat 0, which the empty
+        # slots before it show
+        lane_word = plans.find(result, four, late_first)
+        bits = plans.choice(lane_word)
+        bits[(0, "own")] = lane_word.beats[0].hard[2:4]
+        assert plans.outcome(lane_word, bits) != lane_word.result.beats, "lane 0 decides the same"
+    extra.append(empty_slots)
+    segments.append((first_slot, four, (lead, 0)))
+    # 8 more slots bring lane 0's last beats out of its delay line
+    schedule.slots(four.slots(0) + 8)
+    schedule.idle(200)
+
+    case.run_checks.append(plans.check)
+    case.run_checks.extend(extra)
+    case.stimulus, _ = assemble(schedule, segmented_inputs(segments, rng), rng)
+    case.check_status(len(schedule) - 10)
+    return case
+
+
 CASES = {
     "workload": case_workload,
     "gaps": case_gaps,
@@ -1433,6 +1793,9 @@
     "deskew_track0": case_deskew_track0,
     "joint_ends": case_joint_ends,
     "bank_ends": case_bank_ends,
+    "back_to_back": case_back_to_back,
+    "read_gaps": case_read_gaps,
+    "start_rules": case_start_rules,
 }
 
 
