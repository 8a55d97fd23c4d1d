--- a/rtl/part/dpu_breakpoint_lookup.sv
+++ b/rtl/part/dpu_breakpoint_lookup.sv
@@ -118,6 +118,13 @@
   assign rate_integer = rate_ahead_q[17:6];
   assign rate_quarter = 20'(rate_ahead_q);
 
+  // Full scale: R >= 64 x 4094, which a saturated window count always
+  // reaches. It is registered apart from the compares so that their paths
+  // stay as they are.
+  logic full;
+
+  assign full = &rate_ahead_q[17:7];
+
   for (genvar entry = 1; entry < 8; entry++) begin : g_compare
     logic [19:0] sixteen_times;
     logic [19:0] once;
@@ -139,6 +146,7 @@
   logic [7:1]           fall_q;
   logic [7:0]           match_q;
   logic [7:1]           above_q;
+  logic                 full_q;
   logic                 stage_valid_q;
   logic [PixelBits-1:0] stage_pixel_q;
 
@@ -151,10 +159,12 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       above_q       <= '0;
+      full_q        <= 1'b0;
       stage_valid_q <= 1'b0;
       stage_pixel_q <= '0;
     end else begin
       above_q       <= above;
+      full_q        <= full;
       stage_valid_q <= compare_valid;
       stage_pixel_q <= pixel;
     end
@@ -204,7 +214,9 @@
   // ---------------------------------------------------------------------------
   // Each entry's successor is found from the registered compares alone, so
   // that the entry in force only selects among them. Entry 7 has no entry
-  // above it and entry 0 none below.
+  // above it and entry 0 none below. At full scale the next entry is
+  // entered once its threshold is reached. A rate that clears 68 T also
+  // reaches T, so there the reached compare alone stands for both terms.
   logic [7:0][3:0] step_order;
   logic [7:0][1:0] step_window;
   logic [3:0]      order;
@@ -217,7 +229,7 @@
     if (entry == 7) begin : g_top
       assign up = 1'b0;
     end else begin : g_under_top
-      assign up = rise_q[entry + 1];
+      assign up = full_q ? above_q[entry + 1] : rise_q[entry + 1];
     end
     if (entry == 0) begin : g_bottom
       assign down = 1'b0;
