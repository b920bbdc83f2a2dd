--- a/tests/model/test_model.py
+++ b/tests/model/test_model.py
@@ -747,6 +747,44 @@
     assert block.status_byte(0) == joint_types << 5
 
 
+RESETS_BETWEEN_EDGES = [(m.ACTION_RING_RESET_PULSE, 3000), (m.ACTION_RING_RESET_STOPPED, 20)]
+
+
+def ring_reset_run(action, argument, reload):
+    """One update of t_single 5 and D_0 12, a ring reset at cycle 150, and with reload a
+    second update at cycle 300 that takes the chain as the reset left it."""
+    fields = zero_fields()
+    fields["t_single"] = 5
+    fields["delay"] = [12, 0]
+    data = m.Config.encode(fields, J)
+    stimulus = [m.Cycle(0, 0, [beat(), beat()]) for _ in range(4)]
+    stimulus.extend(m.Cycle(0, 1, [beat(), beat()]) for _ in range(400))
+    events = [m.Event(0, m.ACTION_SHIFT_CONFIG, 0), m.Event(10, m.ACTION_UPDATE), m.Event(150, action, argument)]
+    if reload:
+        events.append(m.Event(300, m.ACTION_UPDATE))
+    block = m.Block([data], J, m.Timing(0, 4))
+    return block, block.run(stimulus, events)
+
+
+@pytest.mark.parametrize("action, argument", RESETS_BETWEEN_EDGES)
+def test_ring_reset_between_edges_makes_no_copy(action, argument):
+    block, result = ring_reset_run(action, argument, reload=False)
+    assert result.copies == [10]
+    assert result.tags == [11]
+    assert result.delay_loads == [10]
+    assert all(status & 0x7 == 0 for status in result.status[11 + m.BUSY_CYCLES:])
+    assert block.banks[block.current].t_single == 5
+    assert block.delay_active == [12, 0]
+
+
+@pytest.mark.parametrize("action, argument", RESETS_BETWEEN_EDGES)
+def test_ring_reset_between_edges_clears_the_shadow(action, argument):
+    block, result = ring_reset_run(action, argument, reload=True)
+    assert result.copies == [10, 300]
+    assert block.banks[block.current].data == (0,) * m.config_bytes_count(J)
+    assert block.delay_active == [0, 0]
+
+
 # bits before a codeword
 
 START_TARGETS = {"h": [[0, 8, 4], [0, 8, 4]], "g": [[0, 2, 1], [0, 2, 1]]}
@@ -960,6 +998,21 @@
         check_ring_timeline(case, [m.Event(400, m.ACTION_CHECK_STATUS, 0xFF40)])
 
 
+@pytest.mark.parametrize("action, argument, periods", [(m.ACTION_RING_RESET_PULSE, 3000, 3),
+                                                       (m.ACTION_RING_RESET_STOPPED, 20, 23)])
+def test_ring_timeline_keeps_the_ring_through_a_reset_between_edges(action, argument, periods):
+    # the synchronizer releases by the given number of ring periods, and the status shows three
+    # periods later
+    released = periods * m.RING_PERIOD_CYCLES + 2
+    case = timeline_case([(0, action, argument)])
+    with pytest.raises(AssertionError, match="falls in a ring shift or reset"):
+        check_ring_timeline(case, [m.Event(int(released + 3 * m.RING_PERIOD_CYCLES), m.ACTION_CHECK_STATUS, 0xFF40)])
+    check_ring_timeline(case, [m.Event(int(released + 3 * m.RING_PERIOD_CYCLES) + 1, m.ACTION_CHECK_STATUS, 0xFF40)])
+    case = timeline_case([(0, action, argument), (int(released), m.ACTION_SHIFT_PROBE, 4)])
+    with pytest.raises(AssertionError, match="starts before"):
+        check_ring_timeline(case, [])
+
+
 # case files
 
 def case_events(folder):
