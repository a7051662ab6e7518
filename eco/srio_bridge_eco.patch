--- a/rtl/link_tx.sv
+++ b/rtl/link_tx.sv
@@ -197,6 +197,7 @@
 
   logic        freeze;
   logic        control_second_valid;
+  logic [3:0]  count_ok;
   logic        port_free;
   logic        rewind_last;
   logic        fast_allowed;
@@ -239,7 +240,7 @@
   for (genvar q = 0; q < 4; q++) begin : g_blocked_above
     eco_hook_or u_blocked_hook (
       .a      (waiting_above[q]),
-      .enable (1'b1),
+      .enable (count_ok[q]),
       .y      (blocked_above[q])
     );
   end
@@ -587,14 +588,14 @@
     eco_hook_and u_start_hook (
       .a      (may_start[p]),
       .b      (not_blocked[p]),
-      .enable (1'b1),
+      .enable (count_ok[p]),
       .y      (start_ok[p])
     );
 
     eco_hook_and u_acked_hook (
       .a      (may_start_acked[p]),
       .b      (not_blocked[p]),
-      .enable (1'b1),
+      .enable (count_ok[p]),
       .y      (start_ok_acked[p])
     );
   end
@@ -694,6 +695,68 @@
   assign lost_withdraw = link_lost & cut_valid;
   assign withdraw_now = (retry_now & (retry_first ? symbol_withdraw[0] : symbol_withdraw[1])) | lost_withdraw;
 
+  // ---------------------------------------------------------------------------
+  // Partner buffer count
+  // ---------------------------------------------------------------------------
+  // Column 1 is the later symbol, so its buf_status wins. A start in the
+  // cycle of a new count is taken off that count.
+  logic       column_count [2];
+  logic [4:0] column_free  [2];
+  logic       count_seen;
+  logic [4:0] count_taken;
+  logic [4:0] count_base;
+  logic [4:0] count_started;
+  logic       mode_next;
+  logic       low_kept;
+  logic       low_started;
+  logic       high_kept;
+  logic       high_started;
+  logic       count_mode;
+  logic [4:0] partner_free;
+  logic       partner_free_ok_low;
+  logic       partner_free_ok_high;
+
+  for (genvar c = 0; c < 2; c++) begin : g_count
+    assign column_count[c] = symbol_good[c] & ((symbol_stype0[c] == STYPE0_ACCEPTED)
+                                             | (symbol_stype0[c] == STYPE0_RETRY)
+                                             | (symbol_stype0[c] == STYPE0_STATUS));
+    assign column_free[c]  = column_symbol[c][15:11];
+  end
+
+  assign count_seen    = column_count[0] | column_count[1];
+  assign count_taken   = column_count[1] ? column_free[1] : column_free[0];
+  assign count_base    = count_seen ? count_taken : partner_free;
+  assign count_started = count_base - {4'd0, count_base != 5'd0};
+  assign mode_next     = count_seen ? count_taken != BUF_STATUS_RECEIVER : count_mode;
+
+  // Priorities 0 to 2 need more than two free buffers, priority 3 one. The
+  // next count is compared both with and without a start, and any_start
+  // only selects, so the decision loop ends at these registers. The selects
+  // are AND-OR terms to keep synthesis from moving them ahead of a compare.
+  assign low_kept     = ~mode_next | (count_base > 5'd2);
+  assign low_started  = ~mode_next | (count_base > 5'd3);
+  assign high_kept    = ~mode_next | (count_base != 5'd0);
+  assign high_started = ~mode_next | (count_base > 5'd1);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      count_mode           <= 1'b0;
+      partner_free         <= 5'd0;
+      partner_free_ok_low  <= 1'b1;
+      partner_free_ok_high <= 1'b1;
+    end else begin
+      count_mode           <= mode_next;
+      partner_free         <= ({5{any_start}} & count_started) | ({5{~any_start}} & count_base);
+      partner_free_ok_low  <= (any_start & low_started) | (~any_start & low_kept);
+      partner_free_ok_high <= (any_start & high_started) | (~any_start & high_kept);
+    end
+  end
+
+  assign count_ok[0] = partner_free_ok_low;
+  assign count_ok[1] = partner_free_ok_low;
+  assign count_ok[2] = partner_free_ok_low;
+  assign count_ok[3] = partner_free_ok_high;
+
   // Started packet
   logic [5:0] start_words;
   logic       start_odd;
