--- a/tb/rfc_tb.sv
+++ b/tb/rfc_tb.sv
@@ -4,6 +4,7 @@
 
   localparam int NREG = 2048;
   localparam int HOLD = -1;
+  localparam logic [7:0] REVISION = 8'h03;
 
   localparam logic [11:0] A_CTRL      = 12'h000;
   localparam logic [11:0] A_STATUS    = 12'h004;
@@ -261,27 +262,38 @@
   int      load_run_max;
   int      lane_before_load_max;
   int      held_after_third;    // cycles held by the lane wait rule
-  bit [2:0] idle_edges;         // bit i: neither result valid at edge e - 1 - i
   int      alone_ready;         // the port ready alone at edge e - 1, or PORT_NONE
   int      turn_checks;
+  int      turn_by_rule [5];    // checks by the step of the turn order that applied
   int      stall_run;           // consecutive cycles with iss_ready 0
   int      last_conflict_edge;
 
-  // LANE RESULTS OUTSTANDING
-  // lane_count is the block's count after the last edge handled by port_rules, lane_count_prev the one before.
-  int      lane_count;
-  int      lane_count_prev;
-  int      lane_count_max;
-  int      lane_limit_holds;    // cycles in which the count rule applied
+  // PINS OF THE LAST CYCLE
+  // The readies of a cycle are chosen from the result pins of the cycle before.
+  bit      last_lane_valid;
+  bit      last_lane_ready;
+  bit      last_load_valid;
+  bit      last_load_ready;
+  bit      last_load_starved;   // the load return had waited at each of the seven edges before that cycle
+  bit      last_idle_before;    // no result offered in the cycle before that one
+
+  // LANE DEBT
+  // lane_debt is the block's debt after the last edge handled by port_rules, lane_debt_prev the one before.
+  int      lane_debt;
+  int      lane_debt_prev;
+  int      lane_debt_max;
+  int      lane_debt_holds;     // cycles in which the debt rule applied
 
   // LANE MODEL
-  // With lane_fixed set every lane result leaves the lane pipeline lane_latency edges after its operands and
+  // With lane_fixed set every lane result leaves the lane pipeline at a fixed delay after its operands and
   // waits in the lane result queue until its handshake.
   bit      lane_fixed;
   int      lane_latency;
   int      lane_queue;
   int      lane_queue_max;
   int      lane_taken_count;
+  int      lane_offer_max;      // longest delay so far from the operand edge to a lane result being offered
+  int      res_operand_edge [NREG];
 
   // FLUSH WINDOW
   bit      flush_measure;
@@ -313,6 +325,7 @@
   int      trace_first;
   int      trace_refused [$];
   int      trace_results [$];
+  int      trace_issued [$];
 
   // BENCH FAULTS
   // A fault tightens one of the bench's own bounds, to show that the check fires. No committed run uses it.
@@ -339,6 +352,9 @@
   bit      measure;
   int      offered;
   int      accepted_measured;
+  int      stream_cycles;       // cycles with an instruction due, offered or not
+  int      dependence_waits;    // of those, cycles in which it waited for a result
+  int      load_return_wait_max;
   int      max_latency_free;
   int      wl_step [32];        // position in the loop body of each warp
   int      wl_iteration [32];
@@ -371,8 +387,9 @@
     finished = 1;
     $display("SUMMARY test=%s seed=%0d edges=%0d issued=%0d operands_checked=%0d data_checks=%0d results=%0d apb=%0d",
              test_name, seed, edge_count, tot_issued, tot_checked, tot_data_checks, tot_results, tot_apb);
-    $display("SUMMARY cover: conflicts k1=%0d k2=%0d exact_k=%0d result_holdoffs=%0d stall_edges=%0d turns=%0d",
-             cov_conflict_k[1], cov_conflict_k[2], k_exact_checks, cov_holdoff, cov_stall, turn_checks);
+    $display("SUMMARY cover: conflicts k1=%0d k2=%0d exact_k=%0d result_holdoffs=%0d stall_edges=%0d turns=%0d (%0d/%0d/%0d/%0d/%0d by step)",
+             cov_conflict_k[1], cov_conflict_k[2], k_exact_checks, cov_holdoff, cov_stall, turn_checks, turn_by_rule[0],
+             turn_by_rule[1], turn_by_rule[2], turn_by_rule[3], turn_by_rule[4]);
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -461,6 +478,13 @@
     cnt_refused = 0;
   endtask
 
+  // A lane result may be offered from edge res_at on, whether or not the port is still busy with older ones.
+  function automatic void lane_offer_delay(input int idx);
+    if (res_pending[idx] && res_ready[idx] && res_port[idx] == PORT_LANE && res_at[idx] != HOLD &&
+        res_at[idx] - res_operand_edge[idx] > lane_offer_max)
+      lane_offer_max = res_at[idx] - res_operand_edge[idx];
+  endfunction
+
   // OPERAND CHECK
   task automatic check_operands(input int e);
     expect_t x;
@@ -505,10 +529,12 @@
       int idx = idx_of(x.ins.warp, x.ins.dst);
       if (res_pending[idx]) begin
         res_ready[idx] = 1;
+        res_operand_edge[idx] = e;
         if (res_delay[idx] != HOLD)
           res_at[idx] = e + 1 + res_delay[idx];
         else if (res_at[idx] != HOLD && res_at[idx] <= e)
           res_at[idx] = e + 1;
+        lane_offer_delay(idx);
       end
     end
   endtask
@@ -836,8 +862,8 @@
   function automatic void clear_port_maxima();
     lane_run_max = 0;
     lane_total_max = 0;
-    lane_count_max = 0;
-    lane_limit_holds = 0;
+    lane_debt_max = 0;
+    lane_debt_holds = 0;
     load_run_max = 0;
     lane_before_load_max = 0;
     lane_queue_max = 0;
@@ -847,8 +873,9 @@
     bubble_run_max = 0;
   endfunction
 
+  // Lanes that offer every result at most P edges after its operands never queue more than P + 18.
   function automatic int queue_bound();
-    return (fault == "queue") ? 10 : 16;
+    return lane_offer_max + ((fault == "queue") ? 1 : 18);
   endfunction
 
   // Called at the falling edge before edge e. The counts hold the waits up to edge e - 1, and the readies and
@@ -856,15 +883,18 @@
   task automatic port_rules(input int e, input bit issue_ready, input bit lane_handshake, input bit load_handshake);
     bit active;
     int alone;
+    int expected;
+    int rule;
     bit lane_wait;
     bit load_wait;
     bit explained;
     int lane_bound = (fault == "lanehold") ? 1 : 3;
     int load_bound = (fault == "loadhold") ? 1 : 7;
-    int turn_bound = (fault == "turn") ? 1 : 8;
-    int count_limit = (fault == "lanelimit") ? 14 : 15;
-    int count_max = (fault == "lanemax") ? 15 : 16;
+    int turn_bound = (fault == "turn") ? 0 : 8;
+    int debt_limit = (fault == "lanelimit") ? 7 : 8;
+    int debt_max = (fault == "lanemax") ? 7 : 9;
     bit lane_accept;
+    bit lane_refused;
     bit core_cleared;
     active = reset_seen && rst_n && rst_high > 5;
 
@@ -882,15 +912,15 @@
     if (active && !issue_ready && lane_wait_run > 3)
       held_after_third++;
 
-    // Issue for edge e comes from a flop loaded at edge e - 1, so it answers the count held before that edge.
-    if (issue_ready && lane_count_prev >= count_limit)
-      fail($sformatf("iss_ready high in the cycle after %0d lane results were outstanding", lane_count_prev));
-    if (!issue_ready && lane_count_prev >= 15)
-      lane_limit_holds++;
+    // Issue for edge e comes from a flop loaded at edge e - 1, so it answers the debt held before that edge.
+    if (issue_ready && lane_debt_prev >= debt_limit)
+      fail($sformatf("iss_ready high in the cycle after the lane debt reached %0d", lane_debt_prev));
+    if (!issue_ready && lane_debt_prev >= 8)
+      lane_debt_holds++;
 
     // stalls that no visible reason explains come from a full write-back buffer
     if (drain_measure && active) begin
-      explained = lane_wait_run > 3 || lane_count_prev >= 15 || load_wait_run > 7 || e <= last_conflict_edge;
+      explained = lane_wait_run > 3 || lane_debt_prev >= 8 || load_wait_run > 7 || e <= last_conflict_edge;
       if (!issue_ready && !explained) begin
         bubble_open++;
         bubble_cycles++;
@@ -912,19 +942,44 @@
         low_edge_transfers[2]++;
     end
 
-    // alternating turn of idle ports
-    // A ready for edge e is set in the cycle after edge e - 2 from the valids seen there. With no result offered
-    // at edges e - 3 and e - 2, the ports alternate, so a port ready alone at edge e - 1 is not ready alone at e.
+    // turn of a port ready alone
+    // The readies for edge e were chosen in the last cycle from its pins. A port ready alone is the one that
+    // the turn order gives there. With no result offered in that cycle and the one before, the ports alternate,
+    // so a port ready alone at edge e - 1 is not ready alone at e.
     alone = (lres_ready === 1'b1 && ldr_ready !== 1'b1) ? PORT_LANE :
             (ldr_ready === 1'b1 && lres_ready !== 1'b1) ? PORT_LOAD : PORT_NONE;
-    if (active && rst_high > 8 && idle_edges[2:1] == 2'b11 && alone != PORT_NONE && alone_ready != PORT_NONE) begin
+    expected = PORT_NONE;
+    rule = 0;
+    if (last_load_valid && !last_load_ready && last_load_starved) begin
+      expected = PORT_LOAD;
+    end else if (last_lane_valid && !last_lane_ready) begin
+      expected = PORT_LANE;
+      rule = 1;
+    end else if (last_load_valid && !last_load_ready) begin
+      expected = PORT_LOAD;
+      rule = 2;
+    end else if (last_lane_valid || last_load_valid) begin
+      expected = last_lane_valid ? PORT_LANE : PORT_LOAD;
+      rule = 3;
+    end else if (last_idle_before && alone_ready != PORT_NONE) begin
+      expected = (alone_ready == PORT_LANE) ? PORT_LOAD : PORT_LANE;
+      rule = 4;
+    end
+    if (active && rst_high > 8 && alone != PORT_NONE && expected != PORT_NONE) begin
       turn_checks++;
-      if (alone == alone_ready)
-        fail($sformatf("%s port ready alone at two edges in a row while no result was offered",
-                       (alone == PORT_LANE) ? "lane" : "load"));
+      turn_by_rule[rule]++;
+      if (alone != expected)
+        fail($sformatf("%s port ready alone, step %0d of the turn order gives the %s port (last cycle: lres_valid %b lres_ready %b ldr_valid %b ldr_ready %b, seven load waits %b)",
+                       (alone == PORT_LANE) ? "lane" : "load", rule + 1, (expected == PORT_LANE) ? "lane" : "load",
+                       last_lane_valid, last_lane_ready, last_load_valid, last_load_ready, last_load_starved));
     end
     alone_ready = rst_n ? alone : PORT_NONE;
-    idle_edges = {idle_edges[1:0], lres_valid !== 1'b1 && ldr_valid !== 1'b1};
+    last_idle_before = !last_lane_valid && !last_load_valid;
+    last_lane_valid = lres_valid === 1'b1;
+    last_lane_ready = lres_ready === 1'b1;
+    last_load_valid = ldr_valid === 1'b1;
+    last_load_ready = ldr_ready === 1'b1;
+    last_load_starved = load_wait_run >= 7;
 
     // waits at edge e
     lane_wait = lres_valid === 1'b1 && lres_ready !== 1'b1;
@@ -945,18 +1000,21 @@
     if (lane_wait_run == 3)
       cov_holdoff++;
 
-    // lane results outstanding at edge e
+    // lane debt at edge e
     lane_accept = issue_ready && iss_valid === 1'b1 && iss_lane === 1'b1;
+    lane_refused = lres_valid === 1'b1 && lres_ready !== 1'b1;
     core_cleared = !rst_n && rst_low + 1 >= (test_mode ? 1 : 4);
-    lane_count_prev = lane_count;
+    lane_debt_prev = lane_debt;
     if (core_cleared)
-      lane_count = 0;
-    else
-      lane_count = lane_count + int'(lane_accept) - int'(lane_handshake && lane_count + int'(lane_accept) > 0);
-    if (lane_count > lane_count_max)
-      lane_count_max = lane_count;
-    if (lane_count > count_max)
-      fail($sformatf("%0d lane results outstanding, at most %0d allowed", lane_count, count_max));
+      lane_debt = 0;
+    else if (lane_refused && lane_accept)
+      lane_debt++;
+    else if (!lane_refused && !lane_accept && lane_debt > 0)
+      lane_debt--;
+    if (lane_debt > lane_debt_max)
+      lane_debt_max = lane_debt;
+    if (lane_debt > debt_max)
+      fail($sformatf("lane debt %0d, at most %0d allowed", lane_debt, debt_max));
 
     // lane port ahead of a waiting load return
     if (!rst_n || ldr_valid !== 1'b1 || load_handshake)
@@ -988,7 +1046,8 @@
       if (flush_measure && lane_queue > flush_queue_max)
         flush_queue_max = lane_queue;
       if (lane_queue > queue_bound())
-        fail($sformatf("lane result queue holds %0d results, bound %0d", lane_queue, queue_bound()));
+        fail($sformatf("lane result queue holds %0d results, bound %0d for lane results offered at most %0d edges after their operands",
+                       lane_queue, queue_bound(), lane_offer_max));
     end
   endtask
 
@@ -1082,6 +1141,8 @@
       // RESULTS
       result_port(PORT_LANE, e, lane_taken);
       result_port(PORT_LOAD, e, load_taken);
+      if (measure && load_taken >= 0 && e - res_at[load_taken] > load_return_wait_max)
+        load_return_wait_max = e - res_at[load_taken];
 
       // ISSUE
       ready = (iss_ready === 1'b1);
@@ -1092,9 +1153,15 @@
       have = 0;
       case (mode)
         MODE_DIRECTED:
-          if (offer_q.size() != 0 && int'(offer_q[0].at) <= e && eligible(offer_q[0])) begin
-            ins = offer_q[0];
-            have = 1;
+          if (offer_q.size() != 0 && int'(offer_q[0].at) <= e) begin
+            if (eligible(offer_q[0])) begin
+              ins = offer_q[0];
+              have = 1;
+            end else if (measure) begin
+              dependence_waits++;
+            end
+            if (measure)
+              stream_cycles++;
           end
         MODE_RANDOM:
           if (hold_valid || core_rand(100) < valid_pct)
@@ -1135,6 +1202,7 @@
           trace_first = e;
         trace_refused.push_back(int'(refused));
         trace_results.push_back(int'(lane_taken >= 0) + int'(load_taken >= 0));
+        trace_issued.push_back(int'(have && ready));
       end
 
       port_rules(e, ready, lane_taken >= 0, load_taken >= 0);
@@ -1474,6 +1542,7 @@
 
   task automatic release_result(input int warp, input int register, input int at);
     res_at[idx_of(warp, register)] = at;
+    lane_offer_delay(idx_of(warp, register));
   endtask
 
   // Reads every known register that this run has touched, three of one warp per instruction.
@@ -1524,6 +1593,10 @@
     rst_drive = 1'b1;
   endtask
 
+  function automatic logic [31:0] id_value();
+    return {16'h5246, 8'(entries), REVISION};
+  endfunction
+
   task automatic read_id();
     logic [31:0] id;
     bit err;
@@ -1532,8 +1605,8 @@
     if (err || id[31:16] !== 16'h5246 || entries < 6 || entries > 12) begin
       fail($sformatf("ID reads %h", id));
       entries = 8;
-    end else if (id[7:0] !== 8'h02) begin
-      fail($sformatf("ID reads %h, expected %h", id, {16'h5246, 8'(entries), 8'h02}));
+    end else if (id[7:0] !== REVISION) begin
+      fail($sformatf("ID reads %h, expected %h", id, id_value()));
     end
   endtask
 
@@ -1712,8 +1785,8 @@
     span = entries + 4;
     write_range(warp, 0, span - 1);
 
-    // Issue stops at 15 lane results outstanding, so only the first 14 lane writers are held back and the
-    // last 10 are issued with the release, behind the 38 held results.
+    // The first 14 lane writers are held back and the last 10 are issued with the release, so new lane results
+    // meet the 38 held results at the ports.
     for (int i = 0; i < 48; i++)
       if (i % 2 == 1 || i < 28)
         offer(mk(warp + 1 + i / 16, 0, 0, 0, 3'b000, 4 * (i % 16) + i / 16, 0,
@@ -1953,29 +2026,28 @@
   endtask
 
   // CLEAR IN REFUSED CYCLES
-  // Fifteen lane results held at the lanes keep a reader refused in every cycle of the clear, while load returns
-  // land in nearly every cycle. The clear edge does not show at the ports, so it is found from RESULTS, and STALLS
-  // must then count exactly the refused edges from that edge on. The refused edge just before it is lost.
-  task automatic clear_while_refused();
+  // Readers with three sources in one bank are refused in two cycles of every three, while load returns land in
+  // nearly every cycle. The clear edge does not show at the ports, so it is found from RESULTS, and ISSUED and
+  // STALLS must then count exactly the accepted and refused edges from that edge on. Each round starts the
+  // readers one edge later, until the clear falls between two refused edges and the refused edge just before it
+  // is lost.
+  task automatic clear_round(input int offset, output bit between);
     int t;
     int results;
+    int issued;
     int stalls;
     int first;
     int last;
     int matched;
     int kept_results;
     int kept_refused;
-    int lost_results;
-    int lost_refused;
+    int kept_issued;
+    string place;
+    between = 0;
+    flush_cache();
     for (int r = 0; r < 64; r++)
       offer(mk(10, 0, 0, 0, 3'b000, r, 0, PORT_LOAD, HOLD, 0));
-    for (int r = 0; r < 15; r++)
-      offer(mk(11, 0, 0, 0, 3'b000, r, 0, PORT_LANE, HOLD, 0));
     wait_operands();
-    read3(12, 0, 1, 2, 0);
-    wait_edges(4);
-    if (iss_valid !== 1'b1 || iss_ready !== 1'b0)
-      fail("reader not refused at 15 lane results outstanding");
 
     // The bench counts start with the record, and the clear removes a prefix of it.
     cnt_issued = 0;
@@ -1985,17 +2057,22 @@
     cnt_refused = 0;
     trace_refused.delete();
     trace_results.delete();
+    trace_issued.delete();
     trace_on = 1;
     t = now() + 2;
     for (int r = 0; r < 64; r++)
       release_result(10, r, t);
+    for (int i = 0; i < 48; i++) begin
+      instr_t ins;
+      ins = mk(5, i % 5, i % 5 + 8, i % 5 + 16, 3'b111, 63, 3'b000, PORT_NONE, 0, t + offset);
+      ins.k_fixed = 3'b110;
+      offer(ins);
+    end
     expect_write(A_CTRL, 32'h2, 0);
-    t = now() + 2;
-    for (int r = 0; r < 15; r++)
-      release_result(11, r, t);
     wait_idle();
     trace_on = 0;
     read_counter(A_RESULTS, results);
+    read_counter(A_ISSUED, issued);
     read_counter(A_STALLS, stalls);
 
     // clear edges that agree with RESULTS
@@ -2004,17 +2081,19 @@
     matched = -1;
     kept_results = cnt_results;
     kept_refused = cnt_refused;
+    kept_issued = cnt_issued;
     for (int i = 0; i <= trace_results.size(); i++) begin
       if (kept_results == results) begin
         if (first < 0)
           first = i;
         last = i;
-        if (kept_refused == stalls && matched < 0)
+        if (kept_refused == stalls && kept_issued == issued && matched < 0)
           matched = i;
       end
       if (i < trace_results.size()) begin
         kept_results -= trace_results[i];
         kept_refused -= trace_refused[i];
+        kept_issued -= trace_issued[i];
       end
     end
     if (first < 0) begin
@@ -2022,30 +2101,39 @@
                      cnt_results));
       return;
     end
-    $display("apb: clear at edge %0d to %0d by RESULTS, STALLS %0d of %0d refused edges since edge %0d",
-             trace_first + first, trace_first + last, stalls, cnt_refused, trace_first);
     if (matched < 0) begin
-      lost_refused = 0;
-      for (int i = 0; i < first; i++)
-        lost_refused += trace_refused[i];
-      fail($sformatf("STALLS %0d after a clear in refused cycles, expected %0d for the clear edge that RESULTS gives",
-                     stalls, cnt_refused - lost_refused));
-      matched = first;
-    end
-    if (matched == 0 || matched >= trace_refused.size() || trace_refused[matched - 1] == 0 ||
-        trace_refused[matched] == 0)
-      fail("the clear did not take effect between two refused edges");
-
-    // Continue from the counts the block kept.
-    lost_results = 0;
-    lost_refused = 0;
-    for (int i = 0; i < matched; i++) begin
-      lost_results += trace_results[i];
-      lost_refused += trace_refused[i];
+      kept_refused = cnt_refused;
+      kept_issued = cnt_issued;
+      for (int i = 0; i < first; i++) begin
+        kept_refused -= trace_refused[i];
+        kept_issued -= trace_issued[i];
+      end
+      fail($sformatf("ISSUED %0d and STALLS %0d after a clear in refused cycles, expected %0d and %0d for the clear edge that RESULTS gives",
+                     issued, stalls, kept_issued, kept_refused));
+      return;
     end
-    cnt_results -= lost_results;
-    cnt_refused -= lost_refused;
-    check_counters();
+    between = matched > 0 && matched < trace_refused.size() && trace_refused[matched - 1] != 0 &&
+              trace_refused[matched] != 0;
+    if (between)
+      place = "between two refused edges";
+    else
+      place = "next to an accepted edge";
+    $display("apb: readers from edge %0d, clear at edge %0d to %0d by RESULTS, at %0d by ISSUED %0d and STALLS %0d, %s",
+             t + offset, trace_first + first, trace_first + last, trace_first + matched, issued, stalls, place);
+
+    // The counts of sources and conflicts are not split at the clear edge, so they restart from a quiet clear.
+    clear_counters();
+  endtask
+
+  task automatic clear_while_refused();
+    bit between;
+    int between_rounds = 0;
+    for (int round = 0; round < 8 && (round < 3 || between_rounds == 0); round++) begin
+      clear_round(round, between);
+      between_rounds += int'(between);
+    end
+    if (between_rounds == 0)
+      fail("no clear took effect between two refused edges");
   endtask
 
   // APB REGISTERS
@@ -2069,8 +2157,8 @@
     expect_write(A_CTRL, 32'h0, 0);
     expect_write(A_CTRL, 32'hFFFF_FFFC, 0);
     expect_read(A_STATUS, 32'h0, 0);
-    expect_read(A_ID, {16'h5246, 8'(entries), 8'h02}, 0);
-    expect_read(12'h00E, {16'h5246, 8'(entries), 8'h02}, 0);
+    expect_read(A_ID, id_value(), 0);
+    expect_read(12'h00E, id_value(), 0);
 
     // errors
     foreach (unmapped[i]) begin
@@ -2081,7 +2169,7 @@
     expect_write(A_ID, 32'h0, 1);
     for (int a = A_ISSUED; a <= A_CONFLICTS; a += 4)
       expect_write(12'(a), 32'h0000_0005, 1);
-    expect_read(A_ID, {16'h5246, 8'(entries), 8'h02}, 0);
+    expect_read(A_ID, id_value(), 0);
     expect_read(A_SCRATCH, 32'h0123_4567, 0);
     check_counters();
 
@@ -2209,7 +2297,7 @@
     expect_read(A_CTRL, 32'h0, 0);
     expect_write(A_SCRATCH, 32'hCAFE_F00D, 0);
     expect_read(A_SCRATCH, 32'hCAFE_F00D, 0);
-    expect_read(A_ID, {16'h5246, 8'(entries), 8'h02}, 0);
+    expect_read(A_ID, id_value(), 0);
     core_held = 0;
     @(posedge clk);
     rst_drive = 1'b1;
@@ -2234,7 +2322,7 @@
       end
       1: begin
         apb_access(0, A_ID, '0, rdata, err, done);
-        wrong = done && (err || rdata !== {16'h5246, 8'(entries), 8'h02});
+        wrong = done && (err || rdata !== id_value());
       end
       default: begin
         apb_access(1, A_SCRATCH, ~scratch, rdata, err, done);
@@ -2420,7 +2508,7 @@
           prst_drive = 1'b1;
         end
       join
-      expect_read(A_ID, {16'h5246, 8'(entries), 8'h02}, 0);
+      expect_read(A_ID, id_value(), 0);
       expect_read(A_SCRATCH, 32'h0, 0);
       expect_write(A_SCRATCH, 32'h1234_5678 + d, 0);
       check_counters_live();
@@ -2825,15 +2913,16 @@
       if (variant == 0) begin
         wait_operands();
         rate = real'(tot_issued - issued_start) / real'(last_accept_edge - t + 1);
-        $display("lanes: L=%0d, lane queue max %0d (bound %0d), lane results outstanding max %0d, issue rate %0.4f",
-                 lane_latency, lane_queue_max, queue_bound(), lane_count_max, rate);
+        $display("lanes: L=%0d, lane queue max %0d (bound %0d), lane debt max %0d, issue rate %0.4f",
+                 lane_latency, lane_queue_max, queue_bound(), lane_debt_max, rate);
         $display("lanes: lane waits max %0d consecutive and %0d since lres_valid was 0, %0d cycles held by that rule",
                  lane_run_max, lane_total_max, held_after_third);
         $display("lanes: load waits max %0d consecutive, lane results ahead of a waiting load max %0d",
                  load_run_max, lane_before_load_max);
-        $display("lanes: %0d cycles with iss_ready 0 after 15 or more lane results were outstanding", lane_limit_holds);
-        if (lane_count_max < 15 || lane_limit_holds == 0)
-          fail($sformatf("lane results outstanding reached only %0d, the limit was not exercised", lane_count_max));
+        $display("lanes: %0d cycles with iss_ready 0 after the lane debt reached 8", lane_debt_holds);
+        if (lane_debt_max < 8 || lane_debt_holds == 0)
+          fail($sformatf("lane debt reached only %0d and held issue in %0d cycles, the limit was not exercised",
+                         lane_debt_max, lane_debt_holds));
       end else begin
         // flush with lane traffic in flight
         wait_edges(60);
@@ -2845,17 +2934,20 @@
         flush_measure = 0;
         $display("lanes: flush stopped issue for %0d edges, %0d instructions still delivered operands, lane queue max %0d",
                  flush_gap_max - 1, flush_inflight, flush_queue_max);
-        $display("lanes: flush variant, lane queue max %0d over the run, lane results outstanding max %0d",
-                 lane_queue_max, lane_count_max);
+        $display("lanes: flush variant, lane queue max %0d over the run (bound %0d), lane debt max %0d",
+                 lane_queue_max, queue_bound(), lane_debt_max);
         if (flush_gap_max < 10)
           fail($sformatf("the flush held issue for only %0d edges", flush_gap_max - 1));
-        if (flush_inflight > ((fault == "inflight") ? 2 : 7))
+        if (flush_inflight > ((fault == "inflight") ? 1 : 7))
           fail($sformatf("%0d accepted instructions delivered operands after issue stopped for the flush", flush_inflight));
       end
       wait_idle();
       lane_fixed = 0;
     end
     final_check();
+
+    lane_stream_rates();
+    phased_rates();
   endtask
 
   // FORCED DRAIN
@@ -2873,8 +2965,11 @@
         reg_count++;
       end
     wait_idle();
+
+    // The lane results go first, so that a result still waiting when the buffer fills is a load return, which
+    // does not hold issue before its seventh wait. A waiting lane result would hold issue at the same edges.
     for (int i = 0; i < 8; i++)
-      offer(mk(26, 0, 0, 0, 3'b000, i, 0, (i % 2 == 0) ? PORT_LANE : PORT_LOAD, HOLD, 0));
+      offer(mk(26, 0, 0, 0, 3'b000, i, 0, (i < 4) ? PORT_LANE : PORT_LOAD, HOLD, 0));
     wait_operands();
 
     t = now() + 4;
@@ -2906,6 +3001,45 @@
     wait_idle();
   endtask
 
+  // LOAD RETURN AFTER SEVEN WAITS
+  // As in drain_round, but every reader has its three sources in the victims' bank, so the reads still in the
+  // issue and skid registers keep the full buffer from draining for several cycles after issue stops. Lane
+  // results and load returns wait together until an entry drains, and the first port served alone must be the
+  // load port once its return has waited at seven edges.
+  task automatic starve_round(input int bank);
+    int t;
+    int reg_count;
+    flush_cache();
+    reg_count = 0;
+    for (int warp = 24; warp < 26 && reg_count < entries; warp++)
+      for (int j = 0; j < 8 && reg_count < entries; j++) begin
+        write_reg(warp, (bank - warp + 64) % 8 + 8 * j, (j % 2 == 0) ? PORT_LANE : PORT_LOAD, 0);
+        reg_count++;
+      end
+    wait_idle();
+    for (int i = 0; i < 8; i++)
+      offer(mk(26, 0, 0, 0, 3'b000, i, 0, (i % 2 == 0) ? PORT_LANE : PORT_LOAD, HOLD, 0));
+    wait_operands();
+
+    t = now() + 4;
+    for (int i = 0; i < 24; i++) begin
+      int warp = 28 + (i % 4);
+      int r = (bank - warp + 64 + 8 * (i % 8)) % 64;
+      instr_t ins;
+      ins = mk(warp, r, (r + 8) % 64, (r + 16) % 64, 3'b111, 63, 3'b000, PORT_NONE, 0, t);
+      ins.k_fixed = 3'b110;
+      offer(ins);
+    end
+    for (int i = 0; i < 8; i++)
+      release_result(26, i, t + 6 + i / 2);
+    wait_idle();
+    wait_edges(20);
+    for (int warp = 24; warp < 27; warp++)
+      for (int r = 0; r < 64; r += 8)
+        read3(warp, r, r + 1, r + 2, 0);
+    wait_idle();
+  endtask
+
   task automatic throughput_phase(input string name, input int hits);
     int t;
     int issued_start;
@@ -2932,8 +3066,8 @@
     wait_operands();
     rate = real'(tot_issued - issued_start) / real'(last_accept_edge - t + 1);
     lane_rate = real'(lane_taken_count) / real'(last_accept_edge - t + 1);
-    $display("drain: %s, issue rate %0.4f over %0d cycles, lane results %0.4f per cycle, lane queue max %0d, outstanding max %0d",
-             name, rate, last_accept_edge - t + 1, lane_rate, lane_queue_max, lane_count_max);
+    $display("drain: %s, issue rate %0.4f over %0d cycles, lane results %0.4f per cycle, lane queue max %0d (bound %0d), lane debt max %0d",
+             name, rate, last_accept_edge - t + 1, lane_rate, lane_queue_max, queue_bound(), lane_debt_max);
     if (rate < 0.99)
       fail($sformatf("issue rate %0.4f with %s and a dirty victim every cycle, below 0.99", rate, name));
     wait_idle();
@@ -3025,6 +3159,15 @@
       for (int position = 11; position <= 13; position++)
         release_round((victim + position) % 8, victim, position, 1);
 
+    for (int bank = 0; bank < 8; bank++) begin
+      clear_port_maxima();
+      starve_round(bank);
+      $display("drain: bank %0d, three reads per reader, load waits max %0d, lane waits max %0d, turns after seven load waits %0d",
+               bank, load_run_max, lane_run_max, turn_by_rule[0]);
+    end
+    if (turn_by_rule[0] == 0)
+      fail("no port was ready alone after a load return waited at seven edges");
+
     // one dirty victim per cycle
     throughput_phase("sources hit", 1);
     throughput_phase("sources miss in distinct banks", 0);
@@ -3174,6 +3317,126 @@
     final_check();
   endtask
 
+  // RESULT STREAMS
+  // Every register of warps 0 to 7 is written through the result ports before the streams start, so every
+  // operand is checked. The queue bound restarts from the delays of the streams, since the lane queue is empty
+  // here.
+  task automatic stream_start();
+    mode = MODE_DIRECTED;
+    lane_offer_max = 0;
+    for (int warp = 0; warp < 8; warp++)
+      write_range(warp, 0, 63);
+    flush_cache();
+    clear_counters();
+  endtask
+
+  task automatic stream_begin();
+    offered = 0;
+    accepted_measured = 0;
+    stream_cycles = 0;
+    dependence_waits = 0;
+    load_return_wait_max = 0;
+    clear_port_maxima();
+    lane_fixed = 1;
+    measure = 1;
+  endtask
+
+  // The rate comes from the block's own counters, and the bench's count of offered cycles must agree with it.
+  task automatic stream_end(output int issued, output int stalls, output real rate);
+    int waited = 0;
+    while (offer_q.size() != 0 && waited < 20000) begin
+      @(posedge clk);
+      waited++;
+    end
+    wait_idle();
+    measure = 0;
+    lane_fixed = 0;
+    read_counter(A_ISSUED, issued);
+    read_counter(A_STALLS, stalls);
+    rate = (issued + stalls == 0) ? 0.0 : real'(issued) / real'(issued + stalls);
+    if (issued != accepted_measured || issued + stalls != offered)
+      fail($sformatf("ISSUED %0d and STALLS %0d, but the bench saw %0d accepted in %0d offered cycles", issued, stalls,
+                     accepted_measured, offered));
+    check_counters();
+  endtask
+
+  // LANE STREAM
+  // Two sources in distinct banks that no result writes, and a lane result D edges after the operands.
+  task automatic lane_stream_rates();
+    int delays [6] = '{10, 11, 12, 13, 14, 17};
+    int issued;
+    int stalls;
+    real rate;
+    stream_start();
+    foreach (delays[d]) begin
+      if (d > 0)
+        clear_counters();
+      stream_begin();
+      for (int n = 0; n < 3000; n++)
+        offer(mk(n % 8, (n / 8) % 8, 8 + (n / 8 + 3) % 8, 0, 3'b011, 32 + (n / 8) % 32, 3'b000, PORT_LANE,
+                 delays[d] - 1, 0));
+      stream_end(issued, stalls, rate);
+      $display("lanestream: D=%0d, issue rate %0.6f from ISSUED %0d and STALLS %0d, %0d accepted in %0d offered cycles, lane queue max %0d (bound %0d), lane debt max %0d",
+               delays[d], rate, issued, stalls, accepted_measured, offered, lane_queue_max, queue_bound(),
+               lane_debt_max);
+      if (stalls != 0)
+        fail($sformatf("issue rate %0.6f on a lane stream with results %0d edges after the operands, expected 1",
+                       rate, delays[d]));
+      if (dependence_waits != 0)
+        fail($sformatf("the lane stream waited for a result in %0d cycles", dependence_waits));
+    end
+    final_check();
+  endtask
+
+  // PHASED LOADS AND MULTIPLY-ADDS
+  // Each warp loads r8 to r11 in steps 0 to 3 and reads them in multiply-adds in steps 4 to 7. Staggered, warp w
+  // starts at step w, so loads and multiply-adds meet at the result ports in every cycle.
+  function automatic instr_t phased_instr(input int n, input bit staggered, input int load_delay,
+                                          input int lane_delay);
+    int warp = n % 8;
+    int step = staggered ? (n / 8 + warp) % 8 : (n / 8) % 8;
+    int i = step % 4;
+    if (step < 4)
+      return mk(warp, 48 + i, 0, 0, 3'b001, 8 + i, 3'b000, PORT_LOAD, load_delay - 1, 0);
+    return mk(warp, 8 + i, 20 + i, 34 + i, 3'b111, 34 + i, 3'b110, PORT_LANE, lane_delay - 1, 0);
+  endfunction
+
+  task automatic phased_round(input bit staggered, input int load_delay, input int lane_delay);
+    int issued;
+    int stalls;
+    real rate;
+    string kind;
+    if (staggered)
+      kind = "staggered";
+    else
+      kind = "in step";
+    stream_begin();
+    for (int n = 0; n < 6000; n++)
+      offer(phased_instr(n, staggered, load_delay, lane_delay));
+    stream_end(issued, stalls, rate);
+    $display("phased: %s, loads at L=%0d and lane results at %0d, issue rate %0.6f from ISSUED %0d and STALLS %0d, %0d accepted in %0d offered cycles",
+             kind, load_delay, lane_delay, rate, issued, stalls, accepted_measured, offered);
+    $display("phased: %s, %0d cycles waiting for a result in %0d, load return waited at most %0d edges, lane queue max %0d (bound %0d), lane debt max %0d",
+             kind, dependence_waits, stream_cycles, load_return_wait_max, lane_queue_max, queue_bound(), lane_debt_max);
+    if (stalls != 0)
+      fail($sformatf("issue rate %0.6f on the phased stream %s, expected 1", rate, kind));
+    if (dependence_waits != 0)
+      fail($sformatf("the phased stream %s waited for a result in %0d cycles", kind, dependence_waits));
+  endtask
+
+  task automatic phased_rates();
+    int load_delays [3] = '{5, 7, 9};
+    stream_start();
+    foreach (load_delays[l]) begin
+      if (l > 0)
+        clear_counters();
+      phased_round(0, load_delays[l], 5);
+    end
+    clear_counters();
+    phased_round(1, 5, 4);
+    final_check();
+  endtask
+
   // MAIN
   initial begin
     cnt_issued = 0;
@@ -3199,6 +3462,9 @@
     measure = 0;
     offered = 0;
     accepted_measured = 0;
+    stream_cycles = 0;
+    dependence_waits = 0;
+    load_return_wait_max = 0;
     max_latency_free = 0;
     wl_rr = 0;
     rnd_warp_base = 0;
@@ -3210,11 +3476,19 @@
     load_wait_run = 0;
     lane_before_load = 0;
     held_after_third = 0;
-    idle_edges = '0;
     alone_ready = PORT_NONE;
     turn_checks = 0;
-    lane_count = 0;
-    lane_count_prev = 0;
+    for (int i = 0; i < 5; i++)
+      turn_by_rule[i] = 0;
+    last_lane_valid = 0;
+    last_lane_ready = 0;
+    last_load_valid = 0;
+    last_load_ready = 0;
+    last_load_starved = 0;
+    last_idle_before = 0;
+    lane_debt = 0;
+    lane_debt_prev = 0;
+    lane_offer_max = 0;
     stall_run = 0;
     last_conflict_edge = -10;
     lane_fixed = 0;
@@ -3249,6 +3523,7 @@
       res_pending[i] = 0;
       res_ready[i] = 0;
       res_at[i] = HOLD;
+      res_operand_edge[i] = 0;
     end
     wl_fallback = 0;
     for (int w = 0; w < 32; w++) begin
