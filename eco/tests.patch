--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -816,9 +816,153 @@
     for partition in range(PARTITIONS):
         case.read_context(partition, row, macropixels=(0, 7))
     case.settle(3)
+
+    # hysteresis: a visit every shot, with no firing in the count window, so
+    # each rate falls by a known step a shot. The written rates are those
+    # that the first shot's update takes onto each margin, and every later
+    # shot makes one lookup on a falling rate.
+    case.phase(5)
+    case.wait_apb()
+    case.shot(actions=[(20, lambda: case.write(FILTER_SHIFT, 6))])
+    case.wait_apb()
+    write_entries(case, dict(enumerate(HYSTERESIS_BANDS)))
+    hysteresis_row = 54
+    for partition in range(PARTITIONS):
+        for macropixel in range(MACROPIXELS):
+            target, entry = hysteresis_start(MACROPIXELS * partition + macropixel)
+            rate = rate_before_quiet_update(target)
+            order = (HYSTERESIS_BANDS[entry] >> 16) & 0xF
+            window_field = (HYSTERESIS_BANDS[entry] >> 20) & 0x3
+            case.ctx_write(partition, 1, hysteresis_row, macropixel,
+                           dpu_model.pack_settings(rate, order, window_field, 8, 0, 0))
+    case.wait_apb()
+    case.klass(0, TABLE_ZERO, TABLE_TWO, 64 * 7, 0, 192)
+    case.klass(1, TABLE_ZERO, TABLE_TWO, 64 * 7, 0, 192)
+    case.klass(2, TABLE_ZERO, TABLE_SIGNAL, 64 * 8 + 40, 0, 12)
+    case.klass(3, TABLE_ZERO, TABLE_NINE, 64 * 8 + 30, 0, 2)
+    for _ in range(9):
+        case.shot(hysteresis_row)
+    case.all_classes(TABLE_ZERO)
+    case.shot(hysteresis_row + 1)
+    case.settle()
+    case.drain()
+    for partition in range(PARTITIONS):
+        case.read_context(partition, hysteresis_row, banks=(1,))
+    case.wait_apb()
+
+    # settings that no table entry holds, as after a table change: the
+    # lookup starts from the highest entry that the rate reaches
+    unheld_row = hysteresis_row + 2
+    for partition in range(PARTITIONS):
+        for macropixel in range(MACROPIXELS):
+            rate = 64 * (280 * (macropixel + 1) + 40 * partition) + 17
+            case.ctx_write(partition, 1, unheld_row, macropixel, dpu_model.pack_settings(rate, 15, 0, 8, 0, 0))
+    case.wait_apb()
+    case.shot(unheld_row)
+    case.shot(hysteresis_row + 1)
+    case.settle()
+    case.drain()
+    for partition in range(PARTITIONS):
+        case.read_context(partition, unheld_row, banks=(1,))
+    case.wait_apb()
+
+    # every compare of a second table next to its margin, one lookup a row:
+    # rows of rising, falling, below and reaching stimuli, each row with one
+    # compare of every entry and one more across the margin
+    write_entries(case, dict(enumerate(MARGIN_BANDS)))
+    case.all_classes(TABLE_ZERO)
+    margin_rows = [hysteresis_row + 4 + kind for kind in range(4)]
+    expected = {}
+    for kind, row in enumerate(margin_rows):
+        for partition in range(PARTITIONS):
+            for macropixel, (target, entry, result) in enumerate(margin_stimuli(kind, partition)):
+                settings = MARGIN_BANDS[entry] if entry is not None else breakpoint_word(0, 15, 4)
+                order = (settings >> 16) & 0xF
+                window_field = (settings >> 20) & 0x3
+                case.ctx_write(partition, 1, row, macropixel,
+                               dpu_model.pack_settings(rate_before_quiet_update(target), order, window_field, 8, 0, 0))
+                expected[(partition, row, macropixel)] = ((MARGIN_BANDS[result] >> 16) & 0xF,
+                                                          (MARGIN_BANDS[result] >> 20) & 0x3)
+    case.wait_apb()
+    for row in margin_rows:
+        case.shot(row)
+    case.shot(hysteresis_row + 1)
+    for (partition, row, macropixel), (order, window_field) in expected.items():
+        settings = dpu_model.unpack_settings(case.model.settings_bank[partition][row * MACROPIXELS + macropixel])
+        assert (settings['order'], settings['window']) == (order, window_field), (partition, row, macropixel)
+    case.settle()
+    case.drain()
+    for row in margin_rows:
+        for partition in range(PARTITIONS):
+            case.read_context(partition, row, banks=(1,))
+    case.wait_apb()
     case.apb_idle()
 
 
+# Rising thresholds whose entries alternate between flagging and not flagging
+# a constant count of two a sub-bin, with differing low bits so that the
+# margin compares see carries at many positions.
+HYSTERESIS_BANDS = [breakpoint_word(threshold, order, window) for threshold, order, window in
+                    ((0, 2, 1), (301, 3, 1), (614, 4, 2), (900, 5, 2), (1187, 6, 3), (1530, 7, 3),
+                     (1795, 8, 4), (2142, 9, 4))]
+
+
+# The first table's thresholds with their four low bits inverted, so that
+# the carry-save terms of the margin compares that one table never forms the
+# other does (bit 3 of 1525 is 0, of 1530 is 1).
+MARGIN_BANDS = [breakpoint_word(threshold, order, window) for threshold, order, window in
+                ((0, 2, 1), (290, 3, 1), (617, 4, 2), (907, 5, 2), (1196, 6, 3), (1525, 7, 3),
+                 (1804, 8, 4), (2129, 9, 4))]
+
+
+def margin_stimuli(kind, partition):
+    # (rate, entry whose settings the macropixel holds or None, entry after
+    # the lookup) for one row. Kind 0 holds entry e - 1 at or past the rising
+    # margin of e, kind 1 holds e one unit or more below its falling margin,
+    # kinds 2 and 3 hold settings of no entry, so the highest reached entry
+    # is in force, with R a little below 64 T of e and at or above it. The
+    # low bits move with the partition. The eighth macropixel mirrors the
+    # stimulus of one entry across its margin.
+    threshold = [entry & 0xFFF for entry in MARGIN_BANDS]
+    stimuli = []
+    for entry in range(1, 8):
+        value = threshold[entry]
+        stimuli.append([(68 * value + 3 * partition, entry - 1, entry),
+                        (60 * value - 1 - 3 * partition, entry, entry - 1),
+                        (64 * value - 1 - 65 * partition, None, entry - 1),
+                        (64 * value + 21 * partition, None, entry)][kind])
+    entry = 1 + (kind + partition) % 7
+    value = threshold[entry]
+    stimuli.append([(68 * value - 1 - 3 * partition, entry - 1, entry - 1),
+                    (60 * value + 3 * partition, entry, entry),
+                    (64 * value + 65 * partition, None, entry),
+                    (64 * value - 1 - 21 * partition, None, entry - 1)][kind])
+    return stimuli
+
+
+def hysteresis_start(index):
+    # (rate, entry in force) of macropixel index 0 to 31: each breakpoint's
+    # rising and falling margin, one unit short of it and at it, then the
+    # extremes and the breakpoint itself from either side
+    threshold = [entry & 0xFFF for entry in HYSTERESIS_BANDS]
+    if index < 28:
+        entry = 1 + index // 4
+        return [(68 * threshold[entry] - 1, entry - 1),
+                (68 * threshold[entry], entry - 1),
+                (60 * threshold[entry], entry),
+                (60 * threshold[entry] - 1, entry)][index % 4]
+    return [(64 * 4000, 0), (0, 7), (64 * threshold[4], 3), (64 * threshold[4] - 1, 4)][index - 28]
+
+
+def rate_before_quiet_update(target):
+    # the rate that a shot with no firing in its window takes to target at
+    # the largest shift
+    for rate in range(target, 1 << 18):
+        if rate + (-rate >> 6) == target:
+            return rate
+    raise ValueError('no rate reaches %d' % target)
+
+
 def case_init(case):
     # DR-5 and DR-6
     case.phase(1)
@@ -1451,6 +1595,11 @@
     rates = [rate_before_update(rate, case.model.filter_shift) for rate in targets]
     for row in (50, 51, 52):
         write_rates(case, row, rates)
+
+    # settings of entry 7 below its falling margin, so the lookup steps down
+    # to entry 6, which holds its reset order and window since rst_n
+    for partition in range(PARTITIONS):
+        case.ctx_write(partition, 1, 50, 2, dpu_model.pack_settings(rates[2], 9, 3, 8, 0, 0))
     case.wait_apb()
     case.shot(actions=[(10, lambda: [case.write(BREAKPOINT + 4 * index, breakpoint_word(*entry))
                                      for index, entry in ((1, (104, 3, 2)), (2, (200, 4, 3)),
@@ -1462,6 +1611,8 @@
     for row in (50, 51, 52):
         assert all(dpu_model.unpack_settings(case.model.settings_bank[partition][row * MACROPIXELS + macropixel])
                    ['rate'] == targets[macropixel] for partition in range(PARTITIONS) for macropixel in range(8))
+    assert all(dpu_model.unpack_settings(case.model.settings_bank[partition][50 * MACROPIXELS + 2])
+               ['order'] == 2 for partition in range(PARTITIONS))
     case.settle()
     case.drain()
     for row in (50, 51, 52):
--- a/tb/dpu_top_tb.sv
+++ b/tb/dpu_top_tb.sv
@@ -58,6 +58,7 @@
   logic [63:0] expect_words  [0:EXPECT_WORDS-1];
 
   string test_name;
+  string case_folder;
   bit    trace;
   int    error_limit;
   real   clk_period;
@@ -174,9 +175,11 @@
     trace = $test$plusargs("trace");
     if (!$value$plusargs("max_errors=%d", error_limit))
       error_limit = 8;
+    if (!$value$plusargs("cases=%s", case_folder))
+      case_folder = "tests/cases";
 
-    $readmemh({"tests/cases/", test_name, ".prog.hex"}, program_words);
-    $readmemh({"tests/cases/", test_name, ".expect.hex"}, expect_words);
+    $readmemh({case_folder, "/", test_name, ".prog.hex"}, program_words);
+    $readmemh({case_folder, "/", test_name, ".expect.hex"}, expect_words);
     if (program_words[0] !== PROGRAM_MAGIC || expect_words[0] !== EXPECT_MAGIC) begin
       $display("BENCH FAIL: case %s has no valid program or expectation file", test_name);
       $error("bench failed");
