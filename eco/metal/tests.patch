--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -900,9 +900,179 @@
         for partition in range(PARTITIONS):
             case.read_context(partition, row, banks=(1,))
     case.wait_apb()
+    case_full_scale(case, park_row=hysteresis_row + 1)
     case.apb_idle()
 
 
+def case_full_scale(case, park_row):
+    # Every macropixel fires 9 in every sub-bin, so its window count saturates
+    # and its rate rises toward 64 x 4095. The written rates are those that
+    # the first shot's update takes to each target. Four rows turn the
+    # stimuli round the partitions, so that each lookup sees all of them.
+    assert case.model.filter_shift == 6
+    case.phase(6)
+    write_entries(case, dict(enumerate(FULL_SCALE_BANDS)))
+    run_full_scale_rows(case, FULL_SCALE_BANDS, FULL_SCALE_STIMULI, [40, 41, 42, 43], park_row)
+
+    # every threshold above 3854 and BP7 at 4094, the highest that a
+    # saturated window count is sure to reach, so that only the full-scale
+    # term enters each entry
+    case.phase(7)
+    write_entries(case, dict(enumerate(FULL_SCALE_HIGH_BANDS)))
+    run_full_scale_rows(case, FULL_SCALE_HIGH_BANDS, FULL_SCALE_HIGH_STIMULI, [44, 45, 46, 47], park_row)
+
+    # unused entries: BP1 to BP7 at 4095 with their own orders and windows.
+    # A rate below 64 x 4095 keeps its entry, and one at it steps up.
+    case.phase(8)
+    write_entries(case, dict(enumerate(UNUSED_BANDS)))
+    run_full_scale_rows(case, UNUSED_BANDS, UNUSED_STIMULI, [38, 39], park_row)
+
+    # BP7 at 4095 holds BP0's order and window, as both do after reset. Eight
+    # shots on one row at shift 6 take every macropixel to BP6 and keep it
+    # there, since the rate stays below 64 x 4095, except two whose rate is
+    # written at 64 x 4095 and which hold BP7 throughout. Three more at shift
+    # 0 bring every rate to 64 x 4095 and every macropixel into BP7.
+    case.phase(9)
+    bands = FULL_SCALE_BANDS[:7] + [FULL_SCALE_BANDS[0] | 4095]
+    write_entries(case, dict(enumerate(bands)))
+    row = 48
+    reached = ((3, 0), (2, 7))
+    for partition in range(PARTITIONS):
+        for macropixel in range(MACROPIXELS):
+            rate = 64 * 4095 if (partition, macropixel) in reached else 262017 + 20 * partition
+            case.ctx_write(partition, 1, row, macropixel,
+                           dpu_model.pack_settings(rate, *settings_fields(bands[macropixel]), 8, 0, 0))
+    case.wait_apb()
+    case.all_classes(TABLE_NINE)
+    case.shot(row)
+    case.shots(7)
+    case.all_classes(TABLE_ZERO)
+    case.shot(park_row)
+    for partition in range(PARTITIONS):
+        for macropixel in range(MACROPIXELS):
+            result = 7 if (partition, macropixel) in reached else 6
+            assert stored_fields(case, partition, row, macropixel) == settings_fields(bands[result])
+    read_rows(case, [row])
+
+    case.phase(10)
+    case.shot(actions=[(20, lambda: case.write(FILTER_SHIFT, 0))])
+    case.wait_apb()
+    case.all_classes(TABLE_NINE)
+    case.shot(row)
+    case.shots(2)
+    case.all_classes(TABLE_ZERO)
+    case.shot(park_row)
+    for partition in range(PARTITIONS):
+        for macropixel in range(MACROPIXELS):
+            assert stored_fields(case, partition, row, macropixel) == settings_fields(bands[7])
+    read_rows(case, [row])
+
+
+def settings_fields(word):
+    return (word >> 16) & 0xF, (word >> 20) & 0x3
+
+
+def stored_fields(case, partition, row, macropixel):
+    settings = dpu_model.unpack_settings(case.model.settings_bank[partition][row * MACROPIXELS + macropixel])
+    return settings['order'], settings['window']
+
+
+def read_rows(case, rows):
+    case.settle()
+    case.drain()
+    for row in rows:
+        for partition in range(PARTITIONS):
+            case.read_context(partition, row, banks=(1,))
+    case.wait_apb()
+
+
+def run_full_scale_rows(case, bands, stimuli, rows, park_row):
+    # one saturated shot a row, then the rate and settings that each stored
+    expected = {}
+    for turn, row in enumerate(rows):
+        for partition in range(PARTITIONS):
+            for macropixel in range(MACROPIXELS):
+                target, entry, result = stimuli[MACROPIXELS * ((partition + turn) % PARTITIONS) + macropixel]
+                rate = rate_before_full_update(target, case.model.filter_shift)
+                case.ctx_write(partition, 1, row, macropixel,
+                               dpu_model.pack_settings(rate, *settings_fields(bands[entry]), 8, 0, 0))
+                expected[(partition, row, macropixel)] = (target, settings_fields(bands[result]))
+    case.wait_apb()
+    case.all_classes(TABLE_NINE)
+    for row in rows:
+        case.shot(row)
+    case.all_classes(TABLE_ZERO)
+    case.shot(park_row)
+    for (partition, row, macropixel), (target, fields) in expected.items():
+        settings = dpu_model.unpack_settings(case.model.settings_bank[partition][row * MACROPIXELS + macropixel])
+        assert settings['rate'] == target, (partition, row, macropixel)
+        assert (settings['order'], settings['window']) == fields, (partition, row, macropixel)
+    read_rows(case, rows)
+
+
+def rate_before_full_update(target, shift):
+    # the rate that a shot with a saturated window count takes to target
+    for rate in range(max(0, target - 4096), min(dpu_model.RATE_MASK, target + 1) + 1):
+        if dpu_model.rate_update(rate, dpu_model.WINDOW_COUNT_LIMIT, shift) == target:
+            return rate
+    raise ValueError('no rate reaches %d' % target)
+
+
+def stuck_bit_rate(bit, offset):
+    # a rate whose bits 17 to 7 are all ones but one, which a full-scale
+    # detect that ignores that bit takes for full scale
+    return ((2047 - (1 << (bit - 7))) << 7) + offset
+
+
+# Thresholds up to full scale with distinct orders and windows
+FULL_SCALE_BANDS = [breakpoint_word(threshold, order, window) for threshold, order, window in
+                    ((0, 2, 1), (2000, 3, 2), (3000, 4, 3), (3500, 5, 4), (3700, 6, 1), (3900, 7, 2),
+                     (3950, 8, 3), (4000, 9, 4))]
+
+# (rate at the lookup, entry whose settings the macropixel holds, entry after
+# the lookup). The first eleven reach the next entry short of its rising
+# margin and below 64 x 4094, each with bits 17 to 7 all ones but one, so
+# they keep their entry.
+FULL_SCALE_STIMULI = [
+    (stuck_bit_rate(17, 5), 0, 0), (stuck_bit_rate(16, 127), 1, 1), (stuck_bit_rate(15, 64), 2, 2),
+    (stuck_bit_rate(14, 0), 3, 3), (stuck_bit_rate(13, 99), 4, 4), (stuck_bit_rate(12, 31), 5, 5),
+    (stuck_bit_rate(11, 1), 6, 6), (stuck_bit_rate(10, 80), 4, 4), (stuck_bit_rate(9, 126), 5, 5),
+    (stuck_bit_rate(8, 47), 6, 6), (stuck_bit_rate(7, 64), 6, 6),
+    (261888, 6, 6), (262015, 6, 6), (262016, 6, 7), (262017, 6, 7), (262018, 6, 7),
+    (262079, 6, 7), (262080, 6, 7), (262142, 6, 7), (262015, 5, 5), (262016, 5, 6),
+    (262015, 4, 4), (262016, 4, 5), (262016, 7, 7), (262080, 7, 7), (262050, 0, 1),
+    (262020, 3, 4), (262019, 2, 3), (262101, 1, 2), (262100, 5, 6), (255999, 6, 6),
+    (256000, 6, 6),
+]
+
+# Every threshold above 3854, so that no rate reaches a rising margin
+FULL_SCALE_HIGH_BANDS = [breakpoint_word(threshold, order, window) for threshold, order, window in
+                         ((0, 2, 1), (3860, 3, 2), (3900, 4, 3), (3950, 5, 4), (4000, 6, 1), (4050, 7, 2),
+                          (4090, 8, 3), (4094, 9, 4))]
+
+# Each entry from full scale, from one unit below it and from rates up to the
+# largest that the update gives
+FULL_SCALE_HIGH_STIMULI = (
+    [(262016, entry, min(entry + 1, 7)) for entry in range(8)]
+    + [(262015, entry, entry) for entry in range(7)] + [(261888, 6, 6)]
+    + [(262017 + 9 * entry, entry, entry + 1) for entry in range(7)] + [(262079, 6, 7)]
+    + [(262080 + 9 * entry, entry, entry + 1) for entry in range(7)] + [(262142, 6, 7)]
+)
+
+# Only BP0 in use, and the other entries at 4095 with orders and windows of
+# their own
+UNUSED_BANDS = [FULL_SCALE_BANDS[0]] + [entry | 0xFFF for entry in FULL_SCALE_BANDS[1:]]
+
+# Every entry at rates from 64 x 4094 to one below 64 x 4095, and at 64 x
+# 4095 and above
+UNUSED_STIMULI = (
+    [(262016 + 9 * entry, entry, entry) for entry in range(8)]
+    + [(262080, entry, min(entry + 1, 7)) for entry in range(8)]
+    + [(262079 - entry, entry, entry) for entry in range(8)]
+    + [(262080 + 8 * entry, entry, min(entry + 1, 7)) for entry in range(8)]
+)
+
+
 # Rising thresholds whose entries alternate between flagging and not flagging
 # a constant count of two a sub-bin, with differing low bits so that the
 # margin compares see carries at many positions.
