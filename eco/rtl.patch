--- a/rtl/part/dpu_breakpoint_lookup.sv
+++ b/rtl/part/dpu_breakpoint_lookup.sv
@@ -7,10 +7,14 @@
 ) (
   input  logic                          clk,
   input  logic                          rst_n,
+  input  logic                          prepare,
   input  logic                          start,
   input  logic                          abort,
 
-  input  logic [MACROPIXELS-1:0][11:0]  rate_integer,
+  input  logic [MACROPIXELS-1:0][17:0]  rate,
+  input  logic [17:0]                   first_rate,
+  input  logic [MACROPIXELS-1:0][3:0]   next_order,
+  input  logic [MACROPIXELS-1:0][1:0]   next_window,
   input  logic [7:1][11:0]              threshold,
   input  logic [7:0][3:0]               table_order,
   input  logic [7:0][1:0]               table_window,
@@ -49,14 +53,99 @@
   // ---------------------------------------------------------------------------
   // Threshold compare
   // ---------------------------------------------------------------------------
-  // R >= 64 T holds exactly when the integer part of R reaches T.
-  logic [7:1] above;
-  logic [7:1] above_q;
-  logic       stage_valid_q;
-  logic [PixelBits-1:0] stage_pixel_q;
+  // R >= 64 T holds exactly when the integer part of R reaches T, and an
+  // entry's threshold is then reached. The margins 68 T and 60 T are
+  // multiples of 4, so the rate's two lowest fraction bits cannot decide
+  // them, and R / 4 is compared with 17 T and 15 T. All three compares are
+  // signs of a difference, R / 4 - 16 T -+ T for the margins, taken
+  // through one carry-save step and a parallel-prefix carry so that neither
+  // a multiple of T nor a ripple stands in the cycle.
+  function automatic logic sum_negative(input logic [19:0] first, input logic [19:0] second,
+                                        input logic [19:0] third, input logic carry_in);
+    logic [19:0] sum;
+    logic [19:0] carry;
+    logic [18:0] generate_bits;
+    logic [18:0] propagate_bits;
+    sum   = first ^ second ^ third;
+    carry = {(first[18:0] & second[18:0]) | (first[18:0] & third[18:0]) | (second[18:0] & third[18:0]), 1'b1};
+    generate_bits  = sum[18:0] & carry[18:0];
+    propagate_bits = sum[18:0] ^ carry[18:0];
+    generate_bits[0] = generate_bits[0] | (propagate_bits[0] & carry_in);
+    for (int span = 1; span < 19; span = span * 2) begin
+      for (int position = 18; position >= span; position--) begin
+        generate_bits[position]  = generate_bits[position]
+                                 | (propagate_bits[position] & generate_bits[position - span]);
+        propagate_bits[position] = propagate_bits[position] & propagate_bits[position - span];
+      end
+    end
+    return sum[19] ^ carry[19] ^ generate_bits[18];
+  endfunction
+
+  // ---------------------------------------------------------------------------
+  // Inputs a cycle ahead
+  // ---------------------------------------------------------------------------
+  // Each macropixel's rate and settings are registered beside the compare in
+  // the cycle before its own: macropixel 0's in the cycle before the start,
+  // from the value that its rate takes at that edge, and each next one's
+  // while the one before is compared. A rate holds from the start to the
+  // end of the shot, and settings until their own write.
+  logic [PixelBits-1:0] next_pixel;
+  logic [17:2]          rate_ahead_q;
+  logic [3:0]           order_ahead_q;
+  logic [1:0]           window_ahead_q;
+
+  assign next_pixel = pixel + 1'b1;
+
+  always_ff @(posedge clk) begin
+    if (prepare) begin
+      rate_ahead_q   <= first_rate[17:2];
+      order_ahead_q  <= next_order[0];
+      window_ahead_q <= next_window[0];
+    end else if (compare_valid) begin
+      rate_ahead_q   <= rate[next_pixel][17:2];
+      order_ahead_q  <= next_order[next_pixel];
+      window_ahead_q <= next_window[next_pixel];
+    end
+  end
+
+  logic [11:0] rate_integer;
+  logic [19:0] rate_quarter;
+  logic [7:1]  above;
+  logic [7:1]  rise;
+  logic [7:1]  fall;
+  logic [7:0]  match;
+
+  assign rate_integer = rate_ahead_q[17:6];
+  assign rate_quarter = 20'(rate_ahead_q);
 
   for (genvar entry = 1; entry < 8; entry++) begin : g_compare
-    assign above[entry] = rate_integer[pixel] >= threshold[entry];
+    logic [19:0] sixteen_times;
+    logic [19:0] once;
+
+    assign sixteen_times = {4'd0, threshold[entry], 4'd0};
+    assign once          = 20'(threshold[entry]);
+    assign above[entry]  = !sum_negative(20'(rate_integer), ~once, 20'd0, 1'b0);
+    assign rise[entry]   = !sum_negative(rate_quarter, ~sixteen_times, ~once, 1'b1);
+    assign fall[entry]   = sum_negative(rate_quarter, ~sixteen_times, once, 1'b0);
+  end
+
+  // Entries that hold the order and window in force for the next shot
+  for (genvar entry = 0; entry < 8; entry++) begin : g_match
+    assign match[entry] = table_order[entry] == order_ahead_q && table_window[entry] == window_ahead_q;
+  end
+
+  // Data registers: a write needs stage_valid_q, which is reset
+  logic [7:1]           rise_q;
+  logic [7:1]           fall_q;
+  logic [7:0]           match_q;
+  logic [7:1]           above_q;
+  logic                 stage_valid_q;
+  logic [PixelBits-1:0] stage_pixel_q;
+
+  always_ff @(posedge clk) begin
+    rise_q  <= rise;
+    fall_q  <= fall;
+    match_q <= match;
   end
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -72,20 +161,90 @@
   end
 
   // ---------------------------------------------------------------------------
-  // Band and table entry
+  // Entry in force
   // ---------------------------------------------------------------------------
-  logic [2:0] band;
+  // The entry in force is the highest one whose threshold the rate reaches
+  // that holds the macropixel's next order and window, else the lowest
+  // such entry, else the highest entry whose threshold the rate reaches.
+  // Taking a fixed end of a run of equal entries would hold the order at
+  // that run. Entries are one-hot from here.
+  logic [7:0] reached;
+  logic [7:0] below;
+  logic [7:0] over;
+  logic [7:0] highest_reached;
+  logic [7:0] highest_below;
+  logic [7:0] lowest_over;
+  logic [7:0] current;
+
+  assign reached = {above_q, 1'b1};
+  assign below   = match_q & reached;
+  assign over    = match_q & ~reached;
+
+  for (genvar entry = 0; entry < 8; entry++) begin : g_priority
+    if (entry == 7) begin : g_top
+      assign highest_reached[entry] = reached[entry];
+      assign highest_below[entry]   = below[entry];
+    end else begin : g_under_top
+      assign highest_reached[entry] = reached[entry] && !(|reached[7:entry+1]);
+      assign highest_below[entry]   = below[entry] && !(|below[7:entry+1]);
+    end
+    if (entry == 0) begin : g_bottom
+      assign lowest_over[entry] = over[entry];
+    end else begin : g_over_bottom
+      assign lowest_over[entry] = over[entry] && !(|over[entry-1:0]);
+    end
+  end
+
+  assign current = |below ? highest_below
+                 : |over  ? lowest_over
+                 : highest_reached;
+
+  // ---------------------------------------------------------------------------
+  // One step with hysteresis
+  // ---------------------------------------------------------------------------
+  // Each entry's successor is found from the registered compares alone, so
+  // that the entry in force only selects among them. Entry 7 has no entry
+  // above it and entry 0 none below.
+  logic [7:0][3:0] step_order;
+  logic [7:0][1:0] step_window;
+  logic [3:0]      order;
+  logic [1:0]      window;
+
+  for (genvar entry = 0; entry < 8; entry++) begin : g_step
+    logic up;
+    logic down;
+
+    if (entry == 7) begin : g_top
+      assign up = 1'b0;
+    end else begin : g_under_top
+      assign up = rise_q[entry + 1];
+    end
+    if (entry == 0) begin : g_bottom
+      assign down = 1'b0;
+    end else begin : g_over_bottom
+      assign down = fall_q[entry];
+    end
+
+    assign step_order[entry]  = up   ? table_order[(entry + 1) % 8]
+                              : down ? table_order[(entry + 7) % 8]
+                              : table_order[entry];
+    assign step_window[entry] = up   ? table_window[(entry + 1) % 8]
+                              : down ? table_window[(entry + 7) % 8]
+                              : table_window[entry];
+  end
 
   always_comb begin
-    band = '0;
-    for (int entry = 1; entry < 8; entry++) begin
-      band = band + 3'(above_q[entry]);
+    order  = '0;
+    window = '0;
+    for (int entry = 0; entry < 8; entry++) begin
+      order  = order  | (step_order[entry]  & {4{current[entry]}});
+      window = window | (step_window[entry] & {2{current[entry]}});
     end
   end
 
   assign write_valid  = stage_valid_q && !abort;
   assign write_pixel  = stage_pixel_q;
-  assign write_order  = table_order[band];
-  assign write_window = table_window[band];
+  assign write_order  = order;
+  assign write_window = window;
 
 endmodule
--- a/rtl/part/dpu_part.sv
+++ b/rtl/part/dpu_part.sv
@@ -78,6 +78,7 @@
   logic            window_restart;
   logic            rate_update;
   logic            lookup_start;
+  logic            lookup_prepare;
   logic [3:0]      bin_index;
   logic            bin_update;
   logic            bin_clear;
@@ -107,6 +108,7 @@
     .window_restart     (window_restart),
     .rate_update        (rate_update),
     .lookup_start       (lookup_start),
+    .lookup_prepare     (lookup_prepare),
     .bin_index          (bin_index),
     .bin_update         (bin_update),
     .bin_clear          (bin_clear),
@@ -152,24 +154,26 @@
   // Breakpoint lookup
   // ---------------------------------------------------------------------------
   logic [MACROPIXELS-1:0][17:0] rate;
-  logic [MACROPIXELS-1:0][11:0] rate_integer;
+  logic [MACROPIXELS-1:0][17:0] rate_next;
+  logic [MACROPIXELS-1:0][3:0]  pixel_next_order;
+  logic [MACROPIXELS-1:0][1:0]  pixel_next_window;
   logic                         lookup_valid;
   logic [PixelBits-1:0]         lookup_pixel;
   logic [3:0]                   lookup_order;
   logic [1:0]                   lookup_window;
 
-  for (genvar pixel = 0; pixel < MACROPIXELS; pixel++) begin : g_rate_integer
-    assign rate_integer[pixel] = rate[pixel][17:6];
-  end
-
   dpu_breakpoint_lookup #(
     .MACROPIXELS (MACROPIXELS)
   ) u_lookup (
     .clk          (clk),
     .rst_n        (rst_n),
+    .prepare      (lookup_prepare),
     .start        (lookup_start),
     .abort        (shot_start),
-    .rate_integer (rate_integer),
+    .rate         (rate),
+    .first_rate   (rate_next[0]),
+    .next_order   (pixel_next_order),
+    .next_window  (pixel_next_window),
     .threshold    (threshold),
     .table_order  (table_order),
     .table_window (table_window),
@@ -273,7 +277,8 @@
       .filter_shift   (filter_shift),
       .load_enable    (load_enable[pixel]),
       .load_rate      (load_data[49:32]),
-      .rate           (rate[pixel])
+      .rate           (rate[pixel]),
+      .rate_next      (rate_next[pixel])
     );
 
     dpu_gate_tracker u_tracker (
@@ -311,6 +316,8 @@
       .saturated       (saturated)
     );
 
+    assign pixel_next_order[pixel]  = next_order;
+    assign pixel_next_window[pixel] = next_window;
     assign settings_word[pixel] = {saturated, visits, gate_bin, next_window, next_order, rate[pixel]};
   end
 
--- a/rtl/part/dpu_shot_control.sv
+++ b/rtl/part/dpu_shot_control.sv
@@ -28,6 +28,7 @@
   output logic                window_restart,
   output logic                rate_update,
   output logic                lookup_start,
+  output logic                lookup_prepare,
 
   output logic [3:0]          bin_index,
   output logic                bin_update,
@@ -169,7 +170,8 @@
   end
 
   assign rate_update  = lookup_q[2];
-  assign lookup_start = lookup_q[3];
+  assign lookup_start   = lookup_q[3];
+  assign lookup_prepare = lookup_q[2];
 
   // ---------------------------------------------------------------------------
   // Count window restart
--- a/rtl/part/dpu_rate_monitor.sv
+++ b/rtl/part/dpu_rate_monitor.sv
@@ -17,7 +17,8 @@
   input  logic            load_enable,
   input  logic [17:0]     load_rate,
 
-  output logic [17:0]     rate
+  output logic [17:0]     rate,
+  output logic [17:0]     rate_next
 );
 
   // ---------------------------------------------------------------------------
@@ -118,4 +119,9 @@
 
   assign rate = rate_q;
 
+  // Value that the rate takes at the next edge
+  assign rate_next = load_enable ? load_rate
+                   : rate_update ? 18'(signed'({1'b0, rate_q}) + step_q)
+                   : rate_q;
+
 endmodule
