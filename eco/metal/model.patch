--- a/model/dpu_model.py
+++ b/model/dpu_model.py
@@ -29,6 +29,7 @@
 BREAKPOINTS           = 8
 RISE_LEVEL            = 68
 FALL_LEVEL            = 60
+FULL_SCALE_RATE       = 64 * (WINDOW_COUNT_LIMIT - 1)
 TRACKER_BINS          = 16
 TRACKER_BIN_CYCLES    = 16
 TRACKER_LIMIT         = 255
@@ -235,8 +236,14 @@
 
 
 def step_entry(rate, thresholds, current):
-    if current < BREAKPOINTS - 1 and rate >= RISE_LEVEL * thresholds[current + 1]:
-        return current + 1
+    # A saturated window count holds the rate under the rising margin of every
+    # threshold above 3854, so from full scale reaching the next entry is enough.
+    if current < BREAKPOINTS - 1:
+        following = thresholds[current + 1]
+        if rate >= RISE_LEVEL * following:
+            return current + 1
+        if rate >= FULL_SCALE_RATE and rate >= following << RATE_FRACTION_BITS:
+            return current + 1
     if current > 0 and rate < FALL_LEVEL * thresholds[current]:
         return current - 1
     return current
--- a/model/test_dpu_model.py
+++ b/model/test_dpu_model.py
@@ -220,7 +220,10 @@
     assert step_entry(68 * 100 - 1, HYSTERESIS_THRESHOLDS, 0) == 0
     assert step_entry(68 * 100, HYSTERESIS_THRESHOLDS, 0) == 1
     assert step_entry(68 * 300, HYSTERESIS_THRESHOLDS, 2) == 3
-    assert step_entry(64 * 4095 + 63, HYSTERESIS_THRESHOLDS, 3) == 3
+    # Changed with the full-scale rise: this rate is above 64 x 4094 and
+    # reaches the threshold of 4095, so entry 4 is now entered although its
+    # rising margin 68 T is out of reach.
+    assert step_entry(64 * 4095 + 63, HYSTERESIS_THRESHOLDS, 3) == 4
     assert step_entry(64 * 4095 + 63, HYSTERESIS_THRESHOLDS, 7) == 7
 
 
@@ -310,6 +313,126 @@
 
 
 # ---------------------------------------------------------------------------
+# Full-scale rise
+# ---------------------------------------------------------------------------
+
+RESET_ZERO_ENTRY = 2 << 16 | 1 << 20
+RESET_ENTRY      = 4095 | RESET_ZERO_ENTRY
+
+
+def full_scale_thresholds(top):
+    return [0, 100, 200, 300, 400, 500, 600, top]
+
+
+def full_scale_table(top_entry):
+    # BP0 to BP6 with orders 2 to 8, BP7 as given
+    return [100 * index | (2 + index) << 16 | 1 << 20 for index in range(7)] + [top_entry]
+
+
+def full_scale_orders(table, rate, order, window, lookups):
+    thresholds = [entry & 0xFFF for entry in table]
+    orders = []
+    for _ in range(lookups):
+        entry = table[lookup_entry(rate, thresholds, table, order, window)]
+        order = (entry >> 16) & 0xF
+        window = ((entry >> 20) & 0x3) + 1
+        orders.append(order)
+    return orders
+
+
+@pytest.mark.parametrize('top', [4000, 4094])
+def test_full_scale_starts_at_262016(top):
+    thresholds = full_scale_thresholds(top)
+    assert step_entry(262015, thresholds, 6) == 6
+    assert step_entry(262016, thresholds, 6) == 7
+    assert step_entry(262143, thresholds, 6) == 7
+    assert step_entry(64 * top - 1, thresholds, 6) == 6
+
+
+def test_full_scale_rise_needs_the_entry_reached():
+    thresholds = full_scale_thresholds(4095)
+    assert step_entry(262079, thresholds, 6) == 6
+    assert step_entry(262080, thresholds, 6) == 7
+    for threshold in range(3856, 4095):
+        assert step_entry(262016, full_scale_thresholds(threshold), 6) == 7
+        assert step_entry(262015, full_scale_thresholds(threshold), 6) == 6
+
+
+def test_full_scale_keeps_the_fall_rule():
+    thresholds = full_scale_thresholds(4094)
+    assert step_entry(262016, thresholds, 7) == 7
+    assert step_entry(60 * 4094 - 1, thresholds, 7) == 6
+    assert step_entry(262016, [0] + [4095] * 7, 0) == 0
+
+
+@pytest.mark.parametrize('shift', range(7))
+def test_saturated_window_settles_at_or_above_full_scale(shift):
+    for start in (0, 64 * 2000, 262015, 262016, 262079):
+        rate = settle(start, 4095, shift)
+        assert 262016 <= 64 * 4095 - (2 ** shift - 1) <= rate <= 64 * 4095
+        assert step_entry(rate, full_scale_thresholds(4094), 6) == 7
+
+
+def test_settled_full_scale_rates_at_shifts_0_and_6():
+    assert settle(0, 4095, 0) == 262080
+    assert settle(262015, 4095, 6) == 262017
+    assert settle(262017, 4095, 6) == 262017
+    for top in (4000, 4094):
+        assert step_entry(262080, full_scale_thresholds(top), 6) == 7
+        assert step_entry(262017, full_scale_thresholds(top), 6) == 7
+    assert step_entry(262080, full_scale_thresholds(4095), 6) == 7
+    assert step_entry(262017, full_scale_thresholds(4095), 6) == 6
+
+
+@pytest.mark.parametrize('shift', range(7))
+def test_entry_of_4095_beside_an_equal_lower_entry_does_not_cycle(shift):
+    # BP0 and BP7 at reset hold the same order and window. Below 64 x 4095
+    # BP7 is never entered, and at it BP7 is reached and stays in force.
+    table = [RESET_ZERO_ENTRY] + full_scale_table(RESET_ENTRY)[1:]
+    rate = settle(0, 4095, shift)
+    orders = full_scale_orders(table, rate, 3, 2, 16)
+    if shift == 0:
+        assert orders == [4, 5, 6, 7, 8, 2] + [2] * 10
+    else:
+        assert orders == [4, 5, 6, 7, 8, 8] + [8] * 10
+
+
+@pytest.mark.parametrize('shift', range(7))
+def test_unused_entry_with_the_highest_used_settings_keeps_the_order(shift):
+    table = full_scale_table(4095 | 8 << 16 | 1 << 20)
+    rate = settle(0, 4095, shift)
+    assert full_scale_orders(table, rate, 2, 2, 16) == [3, 4, 5, 6, 7, 8] + [8] * 10
+
+
+def saturated_samples():
+    loud = counts_word({(macropixel, subbin): 9 for macropixel in range(8) for subbin in range(4)})
+    return {cycle: loud for cycle in range(256)}
+
+
+@pytest.mark.parametrize('shift, start, settled, top_entry, expected', [
+    (0, 0, 262080, 4094 | 9 << 16 | 1 << 20, [3, 4, 5, 6, 7, 8, 9] + [9] * 9),
+    (6, 262017, 262017, 4094 | 9 << 16 | 1 << 20, [3, 4, 5, 6, 7, 8, 9] + [9] * 9),
+    (6, 262017, 262017, 4000 | 9 << 16 | 1 << 20, [3, 4, 5, 6, 7, 8, 9] + [9] * 9),
+    (0, 0, 262080, RESET_ENTRY, [2] * 16),
+    (6, 262017, 262017, RESET_ENTRY, [3, 4, 5, 6, 7, 8] + [8] * 10),
+])
+def test_constant_full_scale_rate_over_16_shots(shift, start, settled, top_entry, expected):
+    model = enabled_model()
+    assert model.apb_write(VISITS_PER_RESULT, 7) is False
+    assert model.apb_write(FILTER_SHIFT, shift) is False
+    for index, entry in enumerate(full_scale_table(top_entry)):
+        assert model.apb_write(BP0 + 4 * index, entry) is False
+    assert ctx_write(model, 0, 1, 1, 0, pack_settings(start, 2, 1, 8, 0, 0)) is False
+    samples = saturated_samples()
+    orders = []
+    for shot in range(16):
+        run_shot(model, row=1 if shot == 0 else None, samples=samples)
+        assert model.partitions[0].rate[0] == settled
+        orders.append(model.partitions[0].next_order[0])
+    assert orders == expected
+
+
+# ---------------------------------------------------------------------------
 # Coincidence filter
 # ---------------------------------------------------------------------------
 
