--- a/model/dpu_model.py
+++ b/model/dpu_model.py
@@ -27,6 +27,8 @@
 RATE_WINDOW_BINS      = 11
 FILTER_SHIFT_LIMIT    = 6
 BREAKPOINTS           = 8
+RISE_LEVEL            = 68
+FALL_LEVEL            = 60
 TRACKER_BINS          = 16
 TRACKER_BIN_CYCLES    = 16
 TRACKER_LIMIT         = 255
@@ -216,6 +218,35 @@
     return sum(1 for index in range(1, BREAKPOINTS) if rate >= thresholds[index] << RATE_FRACTION_BITS)
 
 
+def entry_in_force(rate, thresholds, breakpoints, order, window):
+    # the highest reached entry holding the order and window, else the
+    # lowest entry holding them, else the highest reached entry; BP0 is
+    # always reached
+    reached = [index for index in range(BREAKPOINTS)
+               if index == 0 or rate >= thresholds[index] << RATE_FRACTION_BITS]
+    holding = [index for index, entry in enumerate(breakpoints)
+               if (entry >> 16) & 0xF == order and ((entry >> 20) & 0x3) + 1 == window]
+    reached_holding = [index for index in holding if index in reached]
+    if reached_holding:
+        return max(reached_holding)
+    if holding:
+        return min(holding)
+    return max(reached)
+
+
+def step_entry(rate, thresholds, current):
+    if current < BREAKPOINTS - 1 and rate >= RISE_LEVEL * thresholds[current + 1]:
+        return current + 1
+    if current > 0 and rate < FALL_LEVEL * thresholds[current]:
+        return current - 1
+    return current
+
+
+def lookup_entry(rate, thresholds, breakpoints, order, window):
+    current = entry_in_force(rate, thresholds, breakpoints, order, window)
+    return step_entry(rate, thresholds, current)
+
+
 def tracker_update(bins, peak_bin, peak_value, bin_index, addition):
     value = min(TRACKER_LIMIT, bins[bin_index] + addition)
     bins[bin_index] = value
@@ -308,10 +339,10 @@
 
         self.rate = [0] * MACROPIXELS
         self.pending_rate = None
-        self.order = [0] * MACROPIXELS
-        self.window = [1] * MACROPIXELS
-        self.next_order = [0] * MACROPIXELS
-        self.next_window = [1] * MACROPIXELS
+        self.order = [2] * MACROPIXELS
+        self.window = [2] * MACROPIXELS
+        self.next_order = [2] * MACROPIXELS
+        self.next_window = [2] * MACROPIXELS
         self.gate_bin = [0] * MACROPIXELS
         self.visits = [0] * MACROPIXELS
         self.saturated = [0] * MACROPIXELS
@@ -478,7 +509,8 @@
                 self.pending_rate = None
         elif LOOKUP_FIRST_CYCLE <= self.cycle < LOOKUP_FIRST_CYCLE + MACROPIXELS:
             macropixel = self.cycle - LOOKUP_FIRST_CYCLE
-            entry = breakpoints[lookup_index(self.rate[macropixel], thresholds)]
+            entry = breakpoints[lookup_entry(self.rate[macropixel], thresholds, breakpoints,
+                                             self.next_order[macropixel], self.next_window[macropixel])]
             self.next_order[macropixel] = (entry >> 16) & 0xF
             self.next_window[macropixel] = ((entry >> 20) & 0x3) + 1
 
--- a/model/test_dpu_model.py
+++ b/model/test_dpu_model.py
@@ -4,9 +4,9 @@
 
 import pytest
 
-from dpu_model import (GUARD, DpuModel, accumulate_cycle, coincidence_flags, gate_start,
-                       lookup_index, pack_partial, pack_record, pack_settings, ranger,
-                       rate_update, rate_window, subbin_places, tracker_update, unpack_partial,
+from dpu_model import (GUARD, DpuModel, accumulate_cycle, coincidence_flags, entry_in_force, gate_start,
+                       lookup_entry, lookup_index, pack_partial, pack_record, pack_settings, ranger,
+                       rate_update, rate_window, step_entry, subbin_places, tracker_update, unpack_partial,
                        unpack_record, unpack_settings)
 
 # ---------------------------------------------------------------------------
@@ -208,6 +208,108 @@
 
 
 # ---------------------------------------------------------------------------
+# Breakpoint hysteresis
+# ---------------------------------------------------------------------------
+
+HYSTERESIS_THRESHOLDS = [0, 100, 200, 300, 4095, 4095, 4095, 4095]
+HYSTERESIS_TABLE = [threshold | (2 + index) << 16 | 1 << 20
+                    for index, threshold in enumerate(HYSTERESIS_THRESHOLDS)]
+
+
+def test_hysteresis_rises_a_sixteenth_past_the_breakpoint():
+    assert step_entry(68 * 100 - 1, HYSTERESIS_THRESHOLDS, 0) == 0
+    assert step_entry(68 * 100, HYSTERESIS_THRESHOLDS, 0) == 1
+    assert step_entry(68 * 300, HYSTERESIS_THRESHOLDS, 2) == 3
+    assert step_entry(64 * 4095 + 63, HYSTERESIS_THRESHOLDS, 3) == 3
+    assert step_entry(64 * 4095 + 63, HYSTERESIS_THRESHOLDS, 7) == 7
+
+
+def test_hysteresis_falls_a_sixteenth_below_the_breakpoint():
+    assert step_entry(60 * 100, HYSTERESIS_THRESHOLDS, 1) == 1
+    assert step_entry(60 * 100 - 1, HYSTERESIS_THRESHOLDS, 1) == 0
+    assert step_entry(0, HYSTERESIS_THRESHOLDS, 0) == 0
+    assert step_entry(60 * 300 - 1, HYSTERESIS_THRESHOLDS, 3) == 2
+
+
+def test_hysteresis_holds_inside_the_band():
+    # plain lookup would flip between entries 0 and 1 at 64 T
+    for rate in range(60 * 100, 68 * 100):
+        for current in (0, 1):
+            order = 2 + current
+            entry = lookup_entry(rate, HYSTERESIS_THRESHOLDS, HYSTERESIS_TABLE, order, 2)
+            assert entry == current
+
+
+def test_hysteresis_steps_once_a_lookup():
+    rate = 64 * 4000
+    current = 0
+    visited = []
+    for _ in range(5):
+        current = lookup_entry(rate, HYSTERESIS_THRESHOLDS, HYSTERESIS_TABLE, 2 + current, 2)
+        visited.append(current)
+    assert visited == [1, 2, 3, 3, 3]
+    for _ in range(4):
+        current = lookup_entry(0, HYSTERESIS_THRESHOLDS, HYSTERESIS_TABLE, 2 + current, 2)
+        visited.append(current)
+    assert visited[5:] == [2, 1, 0, 0]
+
+
+def test_entry_in_force_for_equal_entries_and_a_changed_table():
+    table = list(HYSTERESIS_TABLE)
+    table[2] = table[1] & ~0xFFF | 200
+    thresholds = [entry & 0xFFF for entry in table]
+    assert entry_in_force(64 * 300, thresholds, table, 3, 2) == 2
+    assert entry_in_force(64 * 199, thresholds, table, 3, 2) == 1
+    assert entry_in_force(0, thresholds, table, 3, 2) == 1
+    assert entry_in_force(64 * 300, thresholds, table, 13, 2) == 3
+    # a run of equal entries does not stop the climb
+    current = 0
+    for _ in range(4):
+        current = lookup_entry(64 * 4000, thresholds, table, (table[current] >> 16) & 0xF, 2)
+    assert current == 3
+
+
+def test_entry_in_force_with_falling_thresholds():
+    # the reached entries decide, not the count of cleared thresholds
+    thresholds = [0, 500, 100, 4095, 4095, 4095, 4095, 4095]
+    table = [threshold | (2 + index) << 16 | 1 << 20 for index, threshold in enumerate(thresholds)]
+    table[1] = table[2] & ~0xFFF | 500
+    assert entry_in_force(64 * 200, thresholds, table, 4, 2) == 2
+    assert entry_in_force(64 * 50, thresholds, table, 4, 2) == 1
+    # no entry holds them: the highest reached entry, not the count
+    assert entry_in_force(64 * 600, thresholds, table, 13, 2) == 2
+    assert lookup_index(64 * 600, thresholds) == 2
+    assert entry_in_force(64 * 200, thresholds, table, 13, 2) == 2
+    assert lookup_index(64 * 200, thresholds) == 1
+
+
+def rate_samples(window_count):
+    # window_count firings in the window of gate bin 8, over cycles 160 to 239
+    samples = {}
+    for cycle in range(160, 240):
+        share = min(36, window_count)
+        window_count -= share
+        samples[cycle] = counts_word({(macropixel, subbin): (share + 3 - subbin) // 4
+                                      for macropixel in range(8) for subbin in range(4)})
+    assert window_count == 0
+    return samples
+
+
+def test_order_steps_once_a_shot_with_hysteresis():
+    model = enabled_model()
+    assert model.apb_write(VISITS_PER_RESULT, 7) is False
+    assert model.apb_write(FILTER_SHIFT, 0) is False
+    for index, entry in enumerate(HYSTERESIS_TABLE):
+        assert model.apb_write(BP0 + 4 * index, entry) is False
+    run_shot(model, row=1)
+    orders = []
+    for window_count in (102, 107, 97, 93, 400, 400, 400, 400):
+        run_shot(model, samples=rate_samples(window_count))
+        orders.append(model.partitions[0].next_order[0])
+    assert orders == [2, 3, 3, 2, 3, 4, 5, 5]
+
+
+# ---------------------------------------------------------------------------
 # Coincidence filter
 # ---------------------------------------------------------------------------
 
