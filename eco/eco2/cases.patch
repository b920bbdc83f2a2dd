--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -19,6 +19,7 @@
                        Timing, config_bytes_count,
                        decide_codeword, event_syndrome, gf_div, gf_pow, GF_LOG, pack_beat, pack_event,
                        pack_stimulus, TrackWord)
+from epp_model import ACTION_RING_RESET_PULSE, ACTION_RING_RESET_STOPPED, ring_periods
 from channel import Channel, host_config, new_rng, plausible_channel
 from stimulus import (Schedule, Streams, assemble, delayed_inputs, junk_beat, load_events,
                       ring_cycles, ring_reset_event, shift_cycles)
@@ -56,13 +57,22 @@
 
 
 def ring_steps(event, joint_types):
-    """Ring edges that a host event keeps the ring busy for, after the cycle it is named in."""
+    """Ring edges that a host event keeps the ring busy for, after the cycle it is named in.
+
+    A ring reset with no rising edge inside it keeps the ring until its synchronizer releases,
+    on the second edge after the pin: the pulse comes after the next edge, and the stopped
+    clock stops at the next edge and restarts half a period after the pin's release.
+    """
     if event.action == ACTION_SHIFT_CONFIG:
         return config_bytes_count(joint_types) + 1
     if event.action == ACTION_UPDATE:
         return 3
     if event.action == ACTION_SHIFT_PROBE:
         return event.argument
+    if event.action == ACTION_RING_RESET_PULSE:
+        return 3
+    if event.action == ACTION_RING_RESET_STOPPED:
+        return event.argument + 3
     return 0
 
 
@@ -1778,6 +1788,97 @@
     return case
 
 
+# case 18: a ring reset with no rising ring_clk edge inside it, in mid-traffic
+
+RESET_PULSE_PS = 3000
+STOPPED_RING_PERIODS = 20
+# status reads about a ring period apart, so that a busy window of 65 cycles after a wrong copy
+# cannot fall between two of them
+STATUS_CHECKS = 10
+STATUS_SPACING = 15
+
+
+def case_ring_reset_between_edges():
+    """After an odd number of updates since the last ring reset, a 3 ns ring reset pulse
+    between two rising ring_clk edges and then a ring reset through a stopped ring_clk, each
+    in partnered traffic with track 0 leading by 12 beats.
+
+    Neither reset may copy: the status shows no busy or pending after it, the codewords keep
+    their bank, and a gap between codewords after it keeps the delays. The update of set B
+    between the two resets makes the request count odd again, and the shift of set B and a
+    probe shift after the stopped reset read the cleared chain.
+    """
+    case = Case("ring_reset_between_edges")
+    rng = new_rng(1818)
+    joint_types = case.joint_types
+    lead = 12
+    channel = plausible_channel(rng, 12, 3, 2.0)
+    set_a, _ = host_config(channel, joint_types, (lead, 0), t_single=2, t_double=6)
+    set_b, _ = host_config(channel, joint_types, (lead, 0), t_single=10, t_double=-20)
+    case.add_config(set_a)
+    case.add_config(set_b)
+    schedule = Schedule()
+    start = prologue(case, schedule, 0)
+    idle_until(schedule, start)
+
+    # codeword k starts at slot lead + 64 k on both lanes
+    def boundary(k):
+        return lead + 64 * k
+
+    pulse_word = 6
+    gap_after_pulse = pulse_word + 5
+    shift_word = pulse_word + 7
+    gap_cycles = 10
+    update_gap = 150
+    shift_end = start + boundary(shift_word) + 20 + gap_cycles + shift_cycles(joint_types)
+    update_word = -(-(shift_end + 20 - start - gap_cycles - lead) // 64)
+    stop_word = update_word + 6
+    gap_after_stop = stop_word + 12
+    words = gap_after_stop + 6
+
+    def gaps(k):
+        if k in (boundary(gap_after_pulse), boundary(gap_after_stop)):
+            return gap_cycles
+        if k == boundary(update_word):
+            return update_gap
+        return 0
+    streams = traffic_streams(rng, channel, words, lead, joint_types)
+    schedule.slots(streams.slots(0), gaps)
+    schedule.idle(200)
+
+    cycles = [cycle for cycle, kind in enumerate(schedule.kinds) if kind == "slot"]
+
+    def checks_after(event):
+        first = int(event.cycle + ring_periods(ring_steps(event, joint_types) + 3)) + 3
+        for n in range(STATUS_CHECKS):
+            case.check_status(first + n * STATUS_SPACING)
+        return first + STATUS_CHECKS * STATUS_SPACING
+
+    pulse = Event(cycles[boundary(pulse_word) + 30], ACTION_RING_RESET_PULSE, RESET_PULSE_PS)
+    case.events.append(pulse)
+    checked = checks_after(pulse)
+    assert checked < cycles[boundary(gap_after_pulse)] - 20
+
+    # set B is shifted through the cleared chain, then copied in a gap at a codeword boundary
+    events, _ = load_events(cycles[boundary(shift_word) + 20], 1, joint_types)
+    case.events.append(events[0])
+    gap_start = cycles[boundary(update_word) - 1] + 1
+    assert gap_start >= shift_end + 20
+    update = Event(gap_start + 20, ACTION_UPDATE, 0)
+    case.events.append(update)
+    case.check_status(update.cycle + 150)
+
+    stop = Event(cycles[boundary(stop_word) + 30], ACTION_RING_RESET_STOPPED, STOPPED_RING_PERIODS)
+    case.events.append(stop)
+    checked = checks_after(stop)
+    case.events.append(Event(checked + 10, ACTION_SHIFT_PROBE, 4))
+    assert checked + 10 + ring_cycles(4) < cycles[boundary(gap_after_stop)] - 20
+
+    case.stimulus, _ = assemble(schedule, delayed_inputs(streams, (lead, 0), rng), rng)
+    case.check_status(len(schedule) - 10)
+    return case
+
+
 CASES = {
     "workload": case_workload,
     "gaps": case_gaps,
@@ -1796,6 +1897,7 @@
     "back_to_back": case_back_to_back,
     "read_gaps": case_read_gaps,
     "start_rules": case_start_rules,
+    "ring_reset_between_edges": case_ring_reset_between_edges,
 }
 
 
