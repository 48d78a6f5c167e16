--- a/rtl/rfc_apb.sv
+++ b/rtl/rfc_apb.sv
@@ -32,7 +32,7 @@
   localparam logic [9:0] COUNTER_FIRST = 10'h004;   // ISSUED
   localparam logic [9:0] COUNTER_LAST = 10'h00b;    // CONFLICTS
 
-  localparam logic [31:0] ID_VALUE = {16'h5246, 8'(ENTRIES), 8'h02};
+  localparam logic [31:0] ID_VALUE = {16'h5246, 8'(ENTRIES), 8'h03};
 
   // PIN REGISTERS
   logic        psel_q;
--- a/rtl/rfc_tag.sv
+++ b/rtl/rfc_tag.sv
@@ -907,8 +907,6 @@
   logic       grant_ok;
   logic       hold_results;
   logic       turn_q;
-  logic       lres_seen_q;
-  logic       ldr_seen_q;
   logic [1:0] lres_wait_q;
   logic [2:0] ldr_wait_q;
   logic       lres_starved;
@@ -963,20 +961,19 @@
   end
   assign hold_results = flush_state != FLUSH_IDLE;
 
-  // Turn order: a waiting lane result, then a waiting load return, then the
-  // port that was active at the last edge, the lanes first, else alternate.
-  // The lanes come first because they cannot hold back their operands. A
-  // load return takes the turn after seven waits in a row. A port that is
-  // ready now counts as served, since its wait count only clears at the
-  // coming edge.
+  // Turn order: a load return after seven waits in a row, then a waiting
+  // lane result, then a waiting load return, then the port offered now, the
+  // lanes first, else alternate. The pins' valids are used, not their
+  // registers: a result offered now with its ready low is certain to be
+  // offered in the next cycle, so no turn goes to a port with nothing left.
   logic lres_due;
   logic ldr_due;
 
   assign lres_starved = lres_wait_q == 2'd3;
   assign ldr_starved = ldr_wait_q == 3'd7;
-  assign lres_due = !lres_ready & (lres_wait_q != 2'd0);
-  assign ldr_due = !ldr_ready & (ldr_wait_q != 3'd0);
-  assign contested = !lres_due & !ldr_due & (lres_seen_q == ldr_seen_q);
+  assign lres_due = lres_valid & !lres_ready;
+  assign ldr_due = ldr_valid & !ldr_ready;
+  assign contested = !lres_due & !ldr_due & (lres_valid == ldr_valid);
 
   always_comb begin
     if (ldr_due & ldr_starved) begin
@@ -985,8 +982,8 @@
       pick_ldr = 1'b0;
     end else if (ldr_due) begin
       pick_ldr = 1'b1;
-    end else if (lres_seen_q | ldr_seen_q) begin
-      pick_ldr = !lres_seen_q;
+    end else if (lres_valid | ldr_valid) begin
+      pick_ldr = !lres_valid;
     end else begin
       pick_ldr = turn_q;
     end
@@ -1001,8 +998,6 @@
       lres_ready <= 1'b0;
       ldr_ready <= 1'b0;
       turn_q <= 1'b0;
-      lres_seen_q <= 1'b0;
-      ldr_seen_q <= 1'b0;
       lres_wait_q <= '0;
       ldr_wait_q <= '0;
     end else begin
@@ -1015,8 +1010,6 @@
       if (contested & !both_clean) begin
         turn_q <= !turn_q;
       end
-      lres_seen_q <= lres_valid;
-      ldr_seen_q <= ldr_valid;
       if (!lres_valid | lres_ready) begin
         lres_wait_q <= '0;
       end else if (!lres_starved) begin
@@ -1034,25 +1027,29 @@
     end
   end
 
-  // LANE RESULTS OUTSTANDING
-  // The lanes cannot hold back operands, so issue stops while 15 or more lane
-  // results are outstanding. One more may be accepted at the edge that reaches
-  // 15, so at most 16 are ever outstanding and a lane queue of 16 never fills.
-  // Results of instructions accepted before a core reset are not counted.
-  localparam int LANE_LIMIT = 16;
-
-  logic [4:0] lanes_out_q;
+  // LANE RESULTS REFUSED
+  // The lanes cannot hold back operands, so their queue grows only at an edge
+  // that refuses a lane result. Each refusal adds one to the debt, and each
+  // edge that accepts no lane instruction takes one away, since one result
+  // fewer reaches the queue later. Issue stops while the debt is 8 or more.
+  localparam int LANE_DEBT_LIMIT = 8;
+
+  logic [3:0] lane_debt_q;
+  logic       lane_refused;
+  logic       lane_gap;
   logic       lanes_full;
 
-  assign lanes_full = lanes_out_q >= 5'(LANE_LIMIT - 1);
+  assign lane_refused = lres_valid & !lres_ready;
+  assign lane_gap = !(accept & iss_lane);
+  assign lanes_full = lane_debt_q >= 4'(LANE_DEBT_LIMIT);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      lanes_out_q <= '0;
-    end else if ((accept & iss_lane) & !(lres_valid & lres_ready)) begin
-      lanes_out_q <= lanes_out_q + 5'd1;
-    end else if (!(accept & iss_lane) & (lres_valid & lres_ready) & (lanes_out_q != '0)) begin
-      lanes_out_q <= lanes_out_q - 5'd1;
+      lane_debt_q <= '0;
+    end else if (lane_refused & !lane_gap) begin
+      lane_debt_q <= lane_debt_q + 4'd1;
+    end else if (!lane_refused & lane_gap & (lane_debt_q != '0)) begin
+      lane_debt_q <= lane_debt_q - 4'd1;
     end
   end
 
