--- a/tb/rfc_tb.sv
+++ b/tb/rfc_tb.sv
@@ -307,6 +307,13 @@
   real     apb_end_late_max;
   int      apb_deadline_hits;
 
+  // CLEAR WINDOW
+  // Per-edge record from trace_first on, so that the edge at which a clear took effect can be found afterwards.
+  bit      trace_on;
+  int      trace_first;
+  int      trace_refused [$];
+  int      trace_results [$];
+
   // BENCH FAULTS
   // A fault tightens one of the bench's own bounds, to show that the check fires. No committed run uses it.
   string   fault;
@@ -317,6 +324,7 @@
   int      cnt_sources;
   int      cnt_k;
   int      cnt_stall_edges;
+  int      cnt_refused;         // edges with iss_valid 1 and iss_ready 0, as STALLS counts them
   int      tot_issued;
   int      tot_checked;
   int      tot_results;
@@ -450,6 +458,7 @@
     cnt_sources = 0;
     cnt_k = 0;
     cnt_stall_edges = 0;
+    cnt_refused = 0;
   endtask
 
   // OPERAND CHECK
@@ -1021,6 +1030,7 @@
     int lane_taken;
     int load_taken;
     bit ready;
+    bit refused;
     instr_t ins;
     bit have;
     rst_n = rst_drive;
@@ -1115,6 +1125,18 @@
         junk_issue();
       end
 
+      // refused issue
+      // The event flop loads from the fourth edge that samples rst_n high, from the first in test mode.
+      refused = reset_seen && rst_n && rst_high >= (test_mode ? 0 : 3) && iss_valid === 1'b1 && iss_ready === 1'b0;
+      if (refused)
+        cnt_refused++;
+      if (trace_on) begin
+        if (trace_refused.size() == 0)
+          trace_first = e;
+        trace_refused.push_back(int'(refused));
+        trace_results.push_back(int'(lane_taken >= 0) + int'(load_taken >= 0));
+      end
+
       port_rules(e, ready, lane_taken >= 0, load_taken >= 0);
 
       // Results land after the acceptance at the same edge, so that instruction reads the older value.
@@ -1130,6 +1152,7 @@
   int  apb_end_edge;
   int  apb_issued_start;
   int  apb_results_start;
+  int  apb_stalls_start;
   bit  apb_busy = 0;
   bit  core_held = 0;           // STATUS.CORE_RESET is known to be 1
   bit  apb_through_reset = 0;   // hold the access until the fifth edge of an APB reset
@@ -1194,6 +1217,7 @@
       apb_start_edge = edge_count;
       apb_issued_start = cnt_issued;
       apb_results_start = cnt_results;
+      apb_stalls_start = cnt_refused;
       core_quiet = rst_high;
       apb_quiet = prst_high;
       @(negedge pclk);
@@ -1307,9 +1331,10 @@
 
   // The block must be quiet: no instruction, result or flush in flight.
   task automatic do_check_counters();
-    int issued, results, hits, misses, conflicts;
+    int issued, results, hits, misses, conflicts, stalls;
     read_counter(A_ISSUED, issued);
     read_counter(A_RESULTS, results);
+    read_counter(A_STALLS, stalls);
     read_counter(A_HITS, hits);
     read_counter(A_MISSES, misses);
     read_counter(A_CONFLICTS, conflicts);
@@ -1317,6 +1342,8 @@
       fail($sformatf("ISSUED %0d, expected %0d", issued, cnt_issued));
     if (results != cnt_results)
       fail($sformatf("RESULTS %0d, expected %0d", results, cnt_results));
+    if (stalls != cnt_refused)
+      fail($sformatf("STALLS %0d, expected %0d refused issue cycles", stalls, cnt_refused));
     if (hits + misses != cnt_sources)
       fail($sformatf("HITS %0d + MISSES %0d, expected %0d sources", hits, misses, cnt_sources));
     if (conflicts != cnt_k)
@@ -1339,6 +1366,11 @@
     high = cnt_results;
     if (!err && (int'(rdata) < low || int'(rdata) > high))
       fail($sformatf("RESULTS snapshot %0d outside %0d to %0d", rdata, low, high));
+    apb_read(A_STALLS, rdata, err);
+    low = apb_stalls_start - 3;
+    high = cnt_refused;
+    if (!err && (int'(rdata) < low || int'(rdata) > high))
+      fail($sformatf("STALLS snapshot %0d outside %0d to %0d", rdata, low, high));
   endtask
 
   // FLUSH AND CLEAR
@@ -1376,6 +1408,7 @@
     cnt_sources = 0;
     cnt_k = 0;
     cnt_stall_edges = 0;
+    cnt_refused = 0;
     expect_write(A_CTRL, 32'h2, 0);
   endtask
 
@@ -1496,9 +1529,11 @@
     bit err;
     apb_read(A_ID, id, err);
     entries = id[15:8];
-    if (err || id[31:16] !== 16'h5246 || id[7:0] !== 8'h01 || entries < 6 || entries > 12) begin
+    if (err || id[31:16] !== 16'h5246 || entries < 6 || entries > 12) begin
       fail($sformatf("ID reads %h", id));
       entries = 8;
+    end else if (id[7:0] !== 8'h02) begin
+      fail($sformatf("ID reads %h, expected %h", id, {16'h5246, 8'(entries), 8'h02}));
     end
   endtask
 
@@ -1726,8 +1761,10 @@
     if (conflicts != 10)
       fail($sformatf("CONFLICTS %0d after the conflict sequence, expected 10", conflicts));
     read_counter(A_STALLS, stalls_before);
-    if (stalls_before == 0)
-      fail("STALLS did not grow over back-to-back conflicts");
+    if (stalls_before != cnt_refused)
+      fail($sformatf("STALLS %0d after the conflict sequence, expected %0d", stalls_before, cnt_refused));
+    if (cnt_refused == 0)
+      fail("no issue cycle was refused over back-to-back conflicts");
     check_counters();
 
     // two and three reads in every bank, from every pair of slots
@@ -1800,16 +1837,20 @@
       offer(mk(2, 0, 0, 0, 3'b000, i, 0, (i % 2 == 0) ? PORT_LANE : PORT_LOAD, HOLD, 0));
     wait_operands();
     read_counter(A_STALLS, stalls_before);
+    if (stalls_before != cnt_refused)
+      fail($sformatf("STALLS %0d before a flush, expected %0d", stalls_before, cnt_refused));
     t = now() + 2;
     for (int i = 0; i < 4; i++)
       release_result(2, i, t);
-    for (int i = 0; i < 30; i++)
+    for (int i = 0; i < 120; i++)
       read3(1, i % 12, (i + 1) % 12, (i + 2) % 12, t);
     flush_cache();
     wait_idle();
     read_counter(A_STALLS, stalls_after);
+    if (stalls_after != cnt_refused)
+      fail($sformatf("STALLS %0d after a flush with issue valid held, expected %0d", stalls_after, cnt_refused));
     if (stalls_after <= stalls_before)
-      fail("STALLS did not grow during a flush");
+      fail("no issue cycle was refused during a flush with issue valid held");
     read3(2, 0, 1, 2, 0);
     read3(2, 3, 3, 0, 0);
     wait_idle();
@@ -1911,6 +1952,102 @@
     final_check();
   endtask
 
+  // CLEAR IN REFUSED CYCLES
+  // Fifteen lane results held at the lanes keep a reader refused in every cycle of the clear, while load returns
+  // land in nearly every cycle. The clear edge does not show at the ports, so it is found from RESULTS, and STALLS
+  // must then count exactly the refused edges from that edge on. The refused edge just before it is lost.
+  task automatic clear_while_refused();
+    int t;
+    int results;
+    int stalls;
+    int first;
+    int last;
+    int matched;
+    int kept_results;
+    int kept_refused;
+    int lost_results;
+    int lost_refused;
+    for (int r = 0; r < 64; r++)
+      offer(mk(10, 0, 0, 0, 3'b000, r, 0, PORT_LOAD, HOLD, 0));
+    for (int r = 0; r < 15; r++)
+      offer(mk(11, 0, 0, 0, 3'b000, r, 0, PORT_LANE, HOLD, 0));
+    wait_operands();
+    read3(12, 0, 1, 2, 0);
+    wait_edges(4);
+    if (iss_valid !== 1'b1 || iss_ready !== 1'b0)
+      fail("reader not refused at 15 lane results outstanding");
+
+    // The bench counts start with the record, and the clear removes a prefix of it.
+    cnt_issued = 0;
+    cnt_results = 0;
+    cnt_sources = 0;
+    cnt_k = 0;
+    cnt_refused = 0;
+    trace_refused.delete();
+    trace_results.delete();
+    trace_on = 1;
+    t = now() + 2;
+    for (int r = 0; r < 64; r++)
+      release_result(10, r, t);
+    expect_write(A_CTRL, 32'h2, 0);
+    t = now() + 2;
+    for (int r = 0; r < 15; r++)
+      release_result(11, r, t);
+    wait_idle();
+    trace_on = 0;
+    read_counter(A_RESULTS, results);
+    read_counter(A_STALLS, stalls);
+
+    // clear edges that agree with RESULTS
+    first = -1;
+    last = -1;
+    matched = -1;
+    kept_results = cnt_results;
+    kept_refused = cnt_refused;
+    for (int i = 0; i <= trace_results.size(); i++) begin
+      if (kept_results == results) begin
+        if (first < 0)
+          first = i;
+        last = i;
+        if (kept_refused == stalls && matched < 0)
+          matched = i;
+      end
+      if (i < trace_results.size()) begin
+        kept_results -= trace_results[i];
+        kept_refused -= trace_refused[i];
+      end
+    end
+    if (first < 0) begin
+      fail($sformatf("RESULTS %0d after a clear in refused cycles fits no clear edge (%0d results recorded)", results,
+                     cnt_results));
+      return;
+    end
+    $display("apb: clear at edge %0d to %0d by RESULTS, STALLS %0d of %0d refused edges since edge %0d",
+             trace_first + first, trace_first + last, stalls, cnt_refused, trace_first);
+    if (matched < 0) begin
+      lost_refused = 0;
+      for (int i = 0; i < first; i++)
+        lost_refused += trace_refused[i];
+      fail($sformatf("STALLS %0d after a clear in refused cycles, expected %0d for the clear edge that RESULTS gives",
+                     stalls, cnt_refused - lost_refused));
+      matched = first;
+    end
+    if (matched == 0 || matched >= trace_refused.size() || trace_refused[matched - 1] == 0 ||
+        trace_refused[matched] == 0)
+      fail("the clear did not take effect between two refused edges");
+
+    // Continue from the counts the block kept.
+    lost_results = 0;
+    lost_refused = 0;
+    for (int i = 0; i < matched; i++) begin
+      lost_results += trace_results[i];
+      lost_refused += trace_refused[i];
+    end
+    cnt_results -= lost_results;
+    cnt_refused -= lost_refused;
+    check_counters();
+  endtask
+
   // APB REGISTERS
   task automatic test_apb();
     logic [31:0] value;
@@ -1932,8 +2069,8 @@
     expect_write(A_CTRL, 32'h0, 0);
     expect_write(A_CTRL, 32'hFFFF_FFFC, 0);
     expect_read(A_STATUS, 32'h0, 0);
-    expect_read(A_ID, {16'h5246, 8'(entries), 8'h01}, 0);
-    expect_read(12'h00E, {16'h5246, 8'(entries), 8'h01}, 0);
+    expect_read(A_ID, {16'h5246, 8'(entries), 8'h02}, 0);
+    expect_read(12'h00E, {16'h5246, 8'(entries), 8'h02}, 0);
 
     // errors
     foreach (unmapped[i]) begin
@@ -1944,7 +2081,7 @@
     expect_write(A_ID, 32'h0, 1);
     for (int a = A_ISSUED; a <= A_CONFLICTS; a += 4)
       expect_write(12'(a), 32'h0000_0005, 1);
-    expect_read(A_ID, {16'h5246, 8'(entries), 8'h01}, 0);
+    expect_read(A_ID, {16'h5246, 8'(entries), 8'h02}, 0);
     expect_read(A_SCRATCH, 32'h0123_4567, 0);
     check_counters();
 
@@ -1979,7 +2116,7 @@
     expect_read(A_RESULTS, 32'h0, 0);
     expect_read(A_EVICTS, 32'h0, 0);
     expect_read(A_CONFLICTS, 32'h0, 0);
-    expect_read(A_STALLS, 32'h0, 0);
+    expect_read(A_STALLS, 32'(cnt_refused), 0);
     apb_read(A_CYCLES, value, err);
     if (err || int'(value) > now() - s1 + 200)
       fail($sformatf("CYCLES reads %0d shortly after a clear", value));
@@ -1996,13 +2133,21 @@
     write_range(6, 0, 3);
     read_counter(A_EVICTS, evicts1);
     read_counter(A_STALLS, stalls1);
+    if (stalls1 != cnt_refused)
+      fail($sformatf("STALLS %0d before a flush, expected %0d", stalls1, cnt_refused));
+
+    // Stray instructions are offered only while iss_ready is 0, so the flush refuses them and accepts none.
+    junk_enable = 1;
     flush_cache();
+    junk_enable = 0;
     read_counter(A_EVICTS, evicts2);
     read_counter(A_STALLS, stalls2);
     if (evicts2 <= evicts1)
       fail("EVICTS did not grow over a flush of dirty registers");
+    if (stalls2 != cnt_refused)
+      fail($sformatf("STALLS %0d after a flush with stray instructions, expected %0d", stalls2, cnt_refused));
     if (stalls2 <= stalls1)
-      fail("STALLS did not grow during a flush");
+      fail("no stray instruction was refused during a flush");
     read_counter(A_MISSES, misses1);
     offer(mk(5, 0, 1, 2, 3'b111, 31, 3'b000, PORT_NONE, 0, 0));
     offer(mk(6, 0, 1, 2, 3'b111, 31, 3'b000, PORT_NONE, 0, 0));
@@ -2020,13 +2165,24 @@
     cnt_results = 0;
     cnt_sources = 0;
     cnt_k = 0;
+    cnt_refused = 0;
+
+    // The flush refuses issue only after the clear, so every stray instruction that it refuses is counted.
+    junk_enable = 1;
     start_flush_window();
     expect_write(A_CTRL, 32'h3, 0);
     close_flush_window(1);
+    junk_enable = 0;
     expect_read(A_ISSUED, 32'h0, 0);
     expect_read(A_RESULTS, 32'h0, 0);
     expect_read(A_HITS, 32'h0, 0);
     expect_read(A_MISSES, 32'h0, 0);
+    read_counter(A_STALLS, stalls1);
+    if (stalls1 != cnt_refused)
+      fail($sformatf("STALLS %0d after a clear and flush with stray instructions, expected %0d", stalls1,
+                     cnt_refused));
+    if (cnt_refused == 0)
+      fail("no stray instruction was refused during a clear and flush");
     read_counter(A_EVICTS, evicts1);
     if (evicts1 == 0)
       fail("EVICTS is 0 after a clear and flush of dirty registers");
@@ -2036,6 +2192,7 @@
     read_counter(A_HITS, hits1);
     if (hits1 != 0)
       fail($sformatf("HITS %0d on first reads after a clear and flush", hits1));
+    clear_while_refused();
 
     // core registers while the core is in reset, after a snapshot that is not 0
     read_counter(A_CYCLES, c1);
@@ -2052,7 +2209,7 @@
     expect_read(A_CTRL, 32'h0, 0);
     expect_write(A_SCRATCH, 32'hCAFE_F00D, 0);
     expect_read(A_SCRATCH, 32'hCAFE_F00D, 0);
-    expect_read(A_ID, {16'h5246, 8'(entries), 8'h01}, 0);
+    expect_read(A_ID, {16'h5246, 8'(entries), 8'h02}, 0);
     core_held = 0;
     @(posedge clk);
     rst_drive = 1'b1;
@@ -2077,7 +2234,7 @@
       end
       1: begin
         apb_access(0, A_ID, '0, rdata, err, done);
-        wrong = done && (err || rdata !== {16'h5246, 8'(entries), 8'h01});
+        wrong = done && (err || rdata !== {16'h5246, 8'(entries), 8'h02});
       end
       default: begin
         apb_access(1, A_SCRATCH, ~scratch, rdata, err, done);
@@ -2176,6 +2333,7 @@
     bit err;
     bit done;
     int expected;
+    int stalls;
     mode = MODE_DIRECTED;
     for (int warp = 0; warp < 4; warp++)
       write_range(warp, 0, 15);
@@ -2205,6 +2363,7 @@
     mode = MODE_DIRECTED;
     hold_valid = 0;
     wait_idle();
+    check_counters();
     for (int d = 0; d <= 54; d += 3) begin
       for (int i = 0; i < 1 + d % 4; i++)
         read3(d % 4, i, i + 1, i + 2, 0);
@@ -2232,6 +2391,10 @@
         fail($sformatf("ISSUED reads %0d right after a core reset", value));
       wait_ready();
       wait_core_status(0);
+      read_counter(A_STALLS, stalls);
+      if (stalls != cnt_refused)
+        fail($sformatf("STALLS reads %0d after a core reset with stray instructions, expected %0d", stalls,
+                       cnt_refused));
     end
 
     // APB reset alone in mid-traffic, at several points of a counter read and of a flush
@@ -2257,7 +2420,7 @@
           prst_drive = 1'b1;
         end
       join
-      expect_read(A_ID, {16'h5246, 8'(entries), 8'h01}, 0);
+      expect_read(A_ID, {16'h5246, 8'(entries), 8'h02}, 0);
       expect_read(A_SCRATCH, 32'h0, 0);
       expect_write(A_SCRATCH, 32'h1234_5678 + d, 0);
       check_counters_live();
@@ -2306,11 +2469,15 @@
     read3(6, 0, 1, 2, 0);
     read3(6, 3, 4, 5, 0);
     wait_idle();
+
+    // A reader offered into the reset is refused at the first edge after it, which STALLS counts in test mode.
+    read3(6, 6, 7, 8, now() + 4);
     core_reset(2);
     wait_ready();
     write_range(6, 16, 23);
     read3(6, 16, 17, 18, 0);
     wait_idle();
+    check_counters();
     rst_drive = 1'b0;
     prst_drive = 1'b0;
     repeat (2) @(posedge pclk);
@@ -2965,6 +3132,7 @@
       wait_core_status(0);
       wait_edges(90);
       expect_read(A_ISSUED, 32'h0, 0);
+      expect_read(A_STALLS, 32'(cnt_refused), 0);
       start = now();
       read_counter(A_CYCLES, expected);
       if (expected < start - rise - 40 || expected > now() - rise + 8)
@@ -3013,6 +3181,7 @@
     cnt_sources = 0;
     cnt_k = 0;
     cnt_stall_edges = 0;
+    cnt_refused = 0;
     tot_issued = 0;
     tot_checked = 0;
     tot_results = 0;
@@ -3061,6 +3230,7 @@
     apb_deadline = 0.0;
     apb_end_late_max = -1.0e9;
     apb_deadline_hits = 0;
+    trace_on = 0;
     for (int i = 0; i < 3; i++)
       low_edge_transfers[i] = 0;
     clear_port_maxima();
