--- a/rtl/rfc_apb.sv
+++ b/rtl/rfc_apb.sv
@@ -32,7 +32,7 @@
   localparam logic [9:0] COUNTER_FIRST = 10'h004;   // ISSUED
   localparam logic [9:0] COUNTER_LAST = 10'h00b;    // CONFLICTS
 
-  localparam logic [31:0] ID_VALUE = {16'h5246, 8'(ENTRIES), 8'h01};
+  localparam logic [31:0] ID_VALUE = {16'h5246, 8'(ENTRIES), 8'h02};
 
   // PIN REGISTERS
   logic        psel_q;
--- a/rtl/rfc_tag.sv
+++ b/rtl/rfc_tag.sv
@@ -1106,7 +1106,7 @@
       ev_misses <= misses_now;
       ev_results <= 2'(lres_valid & lres_ready) + 2'(ldr_valid & ldr_ready);
       ev_evict <= buf_alloc;
-      ev_stall <= skid_valid_next | issue_hold;
+      ev_stall <= iss_valid & !iss_ready;
       ev_conflict <= is_valid_q & (round_now != 2'd0);
     end
   end
