`timescale 1ns/1ps

module rfc_tb;

  localparam int NREG = 2048;
  localparam int HOLD = -1;

  localparam logic [11:0] A_CTRL      = 12'h000;
  localparam logic [11:0] A_STATUS    = 12'h004;
  localparam logic [11:0] A_SCRATCH   = 12'h008;
  localparam logic [11:0] A_ID        = 12'h00C;
  localparam logic [11:0] A_ISSUED    = 12'h010;
  localparam logic [11:0] A_CYCLES    = 12'h014;
  localparam logic [11:0] A_HITS      = 12'h018;
  localparam logic [11:0] A_MISSES    = 12'h01C;
  localparam logic [11:0] A_RESULTS   = 12'h020;
  localparam logic [11:0] A_EVICTS    = 12'h024;
  localparam logic [11:0] A_STALLS    = 12'h028;
  localparam logic [11:0] A_CONFLICTS = 12'h02C;

  localparam int PORT_NONE = 0;
  localparam int PORT_LANE = 1;
  localparam int PORT_LOAD = 2;

  localparam int MODE_IDLE     = 0;
  localparam int MODE_DIRECTED = 1;
  localparam int MODE_RANDOM   = 2;
  localparam int MODE_WORKLOAD = 3;

  // CLOCKS
  real clk_period;
  real pclk_period;
  // Two-state clocks with a start value, so that nothing counts as an edge at time 0.
  bit   clk = 1'b0;
  bit   pclk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.25;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // The APB clock runs 0.38% slow with an odd start offset, so its edges drift across the core clock.
  initial begin
    pclk_period = 10.038;
    #3.411;
    forever #(pclk_period / 2.0) pclk = ~pclk;
  end

  // DUT PORTS
  logic         rst_n;
  logic         presetn;
  logic         rst_drive;   // applied at the next falling edge of its clock
  logic         prst_drive;
  logic         scan_en;
  logic         test_mode;
  logic [16:0]  scan_in;
  wire  [16:0]  scan_out;

  logic         iss_valid;
  wire          iss_ready;
  logic [4:0]   iss_warp;
  logic [5:0]   iss_src0;
  logic [5:0]   iss_src1;
  logic [5:0]   iss_src2;
  logic [2:0]   iss_src_en;
  logic [5:0]   iss_dst;
  logic [2:0]   iss_reuse;
  logic         iss_lane;

  wire          opnd_valid;
  wire  [4:0]   opnd_warp;
  wire  [5:0]   opnd_dst;
  wire  [255:0] opnd_data0;
  wire  [255:0] opnd_data1;
  wire  [255:0] opnd_data2;

  logic         lres_valid;
  wire          lres_ready;
  logic [4:0]   lres_warp;
  logic [5:0]   lres_reg;
  logic [255:0] lres_data;

  logic         ldr_valid;
  wire          ldr_ready;
  logic [4:0]   ldr_warp;
  logic [5:0]   ldr_reg;
  logic [255:0] ldr_data;

  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;

  rfc dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .iss_valid   (iss_valid),
    .iss_ready   (iss_ready),
    .iss_warp    (iss_warp),
    .iss_src0    (iss_src0),
    .iss_src1    (iss_src1),
    .iss_src2    (iss_src2),
    .iss_src_en  (iss_src_en),
    .iss_dst     (iss_dst),
    .iss_reuse   (iss_reuse),
    .iss_lane    (iss_lane),
    .opnd_valid  (opnd_valid),
    .opnd_warp   (opnd_warp),
    .opnd_dst    (opnd_dst),
    .opnd_data0  (opnd_data0),
    .opnd_data1  (opnd_data1),
    .opnd_data2  (opnd_data2),
    .lres_valid  (lres_valid),
    .lres_ready  (lres_ready),
    .lres_warp   (lres_warp),
    .lres_reg    (lres_reg),
    .lres_data   (lres_data),
    .ldr_valid   (ldr_valid),
    .ldr_ready   (ldr_ready),
    .ldr_warp    (ldr_warp),
    .ldr_reg     (ldr_reg),
    .ldr_data    (ldr_data),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  // TYPES
  typedef struct packed {
    logic [4:0]      warp;
    logic [2:0][5:0] src;
    logic [2:0]      en;
    logic [5:0]      dst;
    logic [2:0]      reuse;
    logic [1:0]      port;
    logic [31:0]     delay;  // result offered this many edges after the operands, HOLD until released
    logic [31:0]     at;     // first edge at which the instruction may be offered
    logic [2:0]      k_fixed;  // bit 2 set: k must equal bits 1:0
  } instr_t;

  typedef struct packed {
    instr_t            ins;
    logic [2:0][255:0] data;
    logic [2:0]        known;
    logic [31:0]       accepted;
    logic [1:0]        k_low;
    logic [1:0]        k_high;
  } expect_t;

  // RANDOM NUMBERS
  // Each process draws from its own generator, so a seed gives the same traffic in every simulator.
  logic [63:0] core_state;
  logic [63:0] prog_state;

  function automatic logic [63:0] xorshift(input logic [63:0] s);
    s = s ^ (s << 13);
    s = s ^ (s >> 7);
    s = s ^ (s << 17);
    return s;
  endfunction

  function automatic int unsigned core_rand(input int unsigned n);
    core_state = xorshift(core_state);
    return (n == 0) ? 0 : int'(core_state[63:32] % n);
  endfunction

  function automatic int unsigned prog_rand(input int unsigned n);
    prog_state = xorshift(prog_state);
    return (n == 0) ? 0 : int'(prog_state[63:32] % n);
  endfunction

  function automatic logic [255:0] core_data();
    logic [255:0] d;
    for (int i = 0; i < 8; i++) begin
      core_state = xorshift(core_state);
      d[32*i +: 32] = core_state[63:32];
    end
    return d;
  endfunction

  function automatic int idx_of(input int warp, input int register);
    return warp * 64 + register;
  endfunction

  function automatic int bank_of(input int warp, input int register);
    return (register + warp) % 8;
  endfunction

  // RUN STATE
  string test_name;
  int    seed;
  int    errors = 0;
  int    max_errors = 1;
  int    inject;
  int    entries;
  bit    finished = 0;
  bit    started = 0;

  int edge_count = 0;
  int rst_low = 0;
  int rst_high = 0;
  int prst_low = 0;
  int prst_high = 0;
  int pclk_count = 0;
  bit reset_seen = 0;
  bit reset_open = 0;

  // GOLDEN REGISTER FILE
  logic [255:0] golden [NREG];
  bit           known [NREG];
  bit           touched [NREG];
  bit           dirty_now [NREG];    // written since the last completed flush
  bit           dirty_new [NREG];    // written since the open flush started
  bit           cached_now [NREG];   // may sit in the cache or the write-back buffer
  bit           cached_new [NREG];
  bit           flush_open;

  // OUTSTANDING RESULTS
  bit           res_pending [NREG];
  int           res_port [NREG];
  int           res_delay [NREG];
  int           res_at [NREG];
  bit           res_ready [NREG];    // the writer's operands have left
  logic [255:0] res_data [NREG];
  int           lane_list [$];
  int           load_list [$];

  // ISSUE AND OPERANDS
  int      mode;
  bit      hold_valid;
  bit      junk_enable;
  int      valid_pct;
  instr_t  offer_q [$];
  expect_t exp_q [$];
  int      last_out;
  int      wait_count [2];

  // PORT WAIT RULES
  int      lane_wait_run;       // consecutive edges with lres_valid 1 and lres_ready 0
  int      lane_wait_total;     // such edges since lres_valid was last 0, reported only
  int      load_wait_run;
  int      lane_before_load;    // lane handshakes while the current load return waits
  int      lane_run_max;
  int      lane_total_max;
  int      load_run_max;
  int      lane_before_load_max;
  int      held_after_third;    // cycles held by the lane wait rule
  bit [2:0] idle_edges;         // bit i: neither result valid at edge e - 1 - i
  int      alone_ready;         // the port ready alone at edge e - 1, or PORT_NONE
  int      turn_checks;
  int      stall_run;           // consecutive cycles with iss_ready 0
  int      last_conflict_edge;

  // LANE RESULTS OUTSTANDING
  // lane_count is the block's count after the last edge handled by port_rules, lane_count_prev the one before.
  int      lane_count;
  int      lane_count_prev;
  int      lane_count_max;
  int      lane_limit_holds;    // cycles in which the count rule applied

  // LANE MODEL
  // With lane_fixed set every lane result leaves the lane pipeline lane_latency edges after its operands and
  // waits in the lane result queue until its handshake.
  bit      lane_fixed;
  int      lane_latency;
  int      lane_queue;
  int      lane_queue_max;
  int      lane_taken_count;

  // FLUSH WINDOW
  bit      flush_measure;
  int      last_accept_edge;
  int      inflight_last_accept;
  int      flush_gap_max;
  int      flush_inflight;
  int      flush_queue_max;

  // FORCED DRAIN ACCOUNTING
  bit      drain_measure;
  int      bubble_runs;
  int      bubble_cycles;
  int      bubble_run_max;
  int      bubble_open;

  // RESET EDGES
  int      reset_length;
  int      low_edge_transfers [3];
  int      low_edge_accepts;
  real     core_reset_time;
  real     apb_deadline;
  real     apb_end_late_max;
  int      apb_deadline_hits;

  // BENCH FAULTS
  // A fault tightens one of the bench's own bounds, to show that the check fires. No committed run uses it.
  string   fault;

  // BENCH COUNTS
  int      cnt_issued;
  int      cnt_results;
  int      cnt_sources;
  int      cnt_k;
  int      cnt_stall_edges;
  int      tot_issued;
  int      tot_checked;
  int      tot_results;
  int      tot_apb;
  int      tot_data_checks;
  int      cov_holdoff;
  int      cov_stall;
  int      cov_conflict_k [3];
  int      k_exact_checks;

  // WORKLOAD MEASUREMENT
  bit      measure;
  int      offered;
  int      accepted_measured;
  int      max_latency_free;
  int      wl_step [32];        // position in the loop body of each warp
  int      wl_iteration [32];
  int      wl_fallback;
  int      wl_rr;
  int      wl_warps;

  // RANDOM TRAFFIC SHAPE
  int      rnd_warp_base;
  int      rnd_warp_span;
  int      rnd_reg_span;

  // REPORTING
  function automatic void fail(input string msg);
    errors++;
    $display("BENCH FAIL t=%0.3f ns edge=%0d test=%s: %s", $realtime, edge_count, test_name, msg);
  endfunction

  // Stop one APB cycle after the first failure, so that an assertion of the design on a nearby edge is still
  // reported.
  initial begin
    wait (errors != 0 && errors >= max_errors);
    #(pclk_period);
    finish_bench();
  end

  task automatic finish_bench();
    if (finished)
      return;
    finished = 1;
    $display("SUMMARY test=%s seed=%0d edges=%0d issued=%0d operands_checked=%0d data_checks=%0d results=%0d apb=%0d",
             test_name, seed, edge_count, tot_issued, tot_checked, tot_data_checks, tot_results, tot_apb);
    $display("SUMMARY cover: conflicts k1=%0d k2=%0d exact_k=%0d result_holdoffs=%0d stall_edges=%0d turns=%0d",
             cov_conflict_k[1], cov_conflict_k[2], k_exact_checks, cov_holdoff, cov_stall, turn_checks);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("testbench found %0d errors", errors);
    end
    $finish;
  endtask

  // RESET TRACKING
  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    if (!rst_n) begin
      rst_low  <= rst_low + 1;
      rst_high <= 0;
    end else begin
      rst_low  <= 0;
      rst_high <= rst_high + 1;
      if (rst_low != 0)
        reset_length <= rst_low;
    end
  end

  always @(posedge pclk) begin
    pclk_count <= pclk_count + 1;
    if (!presetn) begin
      prst_low  <= prst_low + 1;
      prst_high <= 0;
    end else begin
      prst_low  <= 0;
      prst_high <= prst_high + 1;
    end
  end

  // GOLDEN MODEL UPDATES
  task automatic mark_written(input int idx, input logic [255:0] data);
    golden[idx] = data;
    known[idx] = 1;
    touched[idx] = 1;
    dirty_now[idx] = 1;
    cached_now[idx] = 1;
    if (flush_open) begin
      dirty_new[idx] = 1;
      cached_new[idx] = 1;
    end
  endtask

  task automatic cancel_result(input int idx);
    res_pending[idx] = 0;
    res_ready[idx] = 0;
    foreach (lane_list[i])
      if (lane_list[i] == idx) begin
        lane_list.delete(i);
        break;
      end
    foreach (load_list[i])
      if (load_list[i] == idx) begin
        load_list.delete(i);
        break;
      end
  endtask

  // Instructions still in the pipe are dropped by the reset, so their results will never come.
  task automatic core_reset_drop();
    foreach (exp_q[i])
      if (exp_q[i].ins.port != PORT_NONE)
        cancel_result(idx_of(exp_q[i].ins.warp, exp_q[i].ins.dst));
    exp_q.delete();
    last_out = 0;
  endtask

  task automatic core_reset_end();
    for (int i = 0; i < NREG; i++) begin
      if (dirty_now[i])
        known[i] = 0;
      dirty_now[i] = 0;
      dirty_new[i] = 0;
      cached_now[i] = 0;
      cached_new[i] = 0;
    end
    cnt_issued = 0;
    cnt_results = 0;
    cnt_sources = 0;
    cnt_k = 0;
    cnt_stall_edges = 0;
  endtask

  // OPERAND CHECK
  task automatic check_operands(input int e);
    expect_t x;
    int base;
    int k;
    logic [255:0] seen;
    if (exp_q.size() == 0) begin
      fail($sformatf("opnd_valid without an accepted instruction (warp %0d dst %0d)", opnd_warp, opnd_dst));
      return;
    end
    x = exp_q.pop_front();
    base = x.accepted + 5;
    if (last_out + 1 > base)
      base = last_out + 1;
    k = e - base;
    if (k < int'(x.k_low) || k > int'(x.k_high))
      fail($sformatf("instruction accepted at edge %0d (warp %0d dst %0d) left at edge %0d, expected %0d to %0d",
                     x.accepted, x.ins.warp, x.ins.dst, e, base + x.k_low, base + x.k_high));
    if (k >= 0 && k <= 2) begin
      cnt_k += k;
      cov_conflict_k[k]++;
    end
    if (x.k_low == x.k_high && x.k_high != 0)
      k_exact_checks++;
    if (x.k_high == 0 && e - int'(x.accepted) > max_latency_free && measure)
      max_latency_free = e - x.accepted;
    if (opnd_warp !== x.ins.warp || opnd_dst !== x.ins.dst)
      fail($sformatf("operands for warp %0d dst %0d, expected warp %0d dst %0d (accepted at edge %0d)",
                     opnd_warp, opnd_dst, x.ins.warp, x.ins.dst, x.accepted));
    for (int i = 0; i < 3; i++) begin
      if (!x.ins.en[i] || !x.known[i])
        continue;
      seen = (i == 0) ? opnd_data0 : (i == 1) ? opnd_data1 : opnd_data2;
      tot_data_checks++;
      if (seen !== x.data[i])
        fail($sformatf("slot %0d of instruction accepted at edge %0d (warp %0d r%0d): got %h expected %h",
                       i, x.accepted, x.ins.warp, x.ins.src[i], seen, x.data[i]));
    end
    last_out = e;
    tot_checked++;
    if (x.ins.port != PORT_NONE) begin
      int idx = idx_of(x.ins.warp, x.ins.dst);
      if (res_pending[idx]) begin
        res_ready[idx] = 1;
        if (res_delay[idx] != HOLD)
          res_at[idx] = e + 1 + res_delay[idx];
        else if (res_at[idx] != HOLD && res_at[idx] <= e)
          res_at[idx] = e + 1;
      end
    end
  endtask

  task automatic check_missing(input int e);
    int base;
    if (exp_q.size() == 0)
      return;
    base = exp_q[0].accepted + 5;
    if (last_out + 1 > base)
      base = last_out + 1;
    if (e > base + exp_q[0].k_high) begin
      fail($sformatf("operands of instruction accepted at edge %0d (warp %0d dst %0d) missing at edge %0d",
                     exp_q[0].accepted, exp_q[0].ins.warp, exp_q[0].ins.dst, e));
      void'(exp_q.pop_front());
      last_out = e;
    end
  endtask

  // ISSUE SIDE
  function automatic bit eligible(input instr_t ins);
    for (int i = 0; i < 3; i++)
      if (ins.en[i] && res_pending[idx_of(ins.warp, ins.src[i])])
        return 0;
    if (ins.port != PORT_NONE && res_pending[idx_of(ins.warp, ins.dst)])
      return 0;
    return 1;
  endfunction

  task automatic accept(input int e, input instr_t ins);
    expect_t x;
    int count_all [8];
    int count_miss [8];
    int seen_reg [3];
    int distinct;
    int high;
    int low;
    x.ins = ins;
    x.accepted = e;
    x.data = '0;
    x.known = '0;
    distinct = 0;
    for (int b = 0; b < 8; b++) begin
      count_all[b] = 0;
      count_miss[b] = 0;
    end
    for (int i = 0; i < 3; i++) begin
      int idx;
      bit dup;
      if (!ins.en[i])
        continue;
      idx = idx_of(ins.warp, ins.src[i]);
      x.data[i] = golden[idx];
      x.known[i] = known[idx];
      dup = 0;
      for (int j = 0; j < distinct; j++)
        if (seen_reg[j] == idx)
          dup = 1;
      if (!dup) begin
        seen_reg[distinct] = idx;
        distinct++;
        count_all[bank_of(ins.warp, ins.src[i])]++;
        if (!cached_now[idx])
          count_miss[bank_of(ins.warp, ins.src[i])]++;
      end
    end
    high = 0;
    low = 0;
    for (int b = 0; b < 8; b++) begin
      if (count_all[b] - 1 > high)
        high = count_all[b] - 1;
      if (count_miss[b] - 1 > low)
        low = count_miss[b] - 1;
    end
    x.k_high = high;
    x.k_low = low;
    if (ins.k_fixed[2]) begin
      x.k_high = ins.k_fixed[1:0];
      x.k_low = ins.k_fixed[1:0];
    end

    // Deliberate corruption for showing that the checker fails, never used by a committed run.
    if (inject > 0 && tot_issued + 1 == inject) begin
      x.known[0] = 1;
      x.ins.en[0] = 1;
      x.data[0] = ~golden[idx_of(ins.warp, ins.src[0])];
    end

    exp_q.push_back(x);
    cnt_issued++;
    tot_issued++;
    cnt_sources += distinct;
    if (measure)
      accepted_measured++;

    // Sources with a reuse hint may be filled.
    for (int i = 0; i < 3; i++)
      if (ins.en[i] && ins.reuse[i]) begin
        cached_now[idx_of(ins.warp, ins.src[i])] = 1;
        if (flush_open)
          cached_new[idx_of(ins.warp, ins.src[i])] = 1;
      end

    if (ins.port != PORT_NONE) begin
      int idx = idx_of(ins.warp, ins.dst);
      res_pending[idx] = 1;
      res_ready[idx] = 0;
      res_port[idx] = ins.port;
      res_delay[idx] = int'(ins.delay);
      res_at[idx] = HOLD;
      res_data[idx] = core_data();
      if (ins.port == PORT_LANE)
        lane_list.push_back(idx);
      else
        load_list.push_back(idx);
    end
  endtask

  task automatic junk_issue();
    iss_warp = core_rand(32);
    iss_src0 = core_rand(64);
    iss_src1 = core_rand(64);
    iss_src2 = core_rand(64);
    iss_src_en = core_rand(8);
    iss_dst = core_rand(64);
    iss_reuse = core_rand(8);
    iss_lane = core_rand(2);
  endtask

  task automatic drive_instr(input instr_t ins);
    iss_valid = 1'b1;
    iss_warp = ins.warp;
    iss_src0 = ins.src[0];
    iss_src1 = ins.src[1];
    iss_src2 = ins.src[2];
    iss_src_en = ins.en;
    iss_dst = ins.dst;
    iss_reuse = ins.reuse;
    iss_lane = (ins.port == PORT_LANE);
  endtask

  // RANDOM INSTRUCTIONS
  function automatic int rnd_warp();
    if (core_rand(10) < 7)
      return rnd_warp_base + core_rand(rnd_warp_span);
    return core_rand(32);
  endfunction

  function automatic int rnd_reg();
    if (core_rand(10) < 7)
      return core_rand(rnd_reg_span);
    return core_rand(64);
  endfunction

  function automatic bit gen_random(input int e, output instr_t ins);
    for (int attempt = 0; attempt < 6; attempt++) begin
      int pick;
      ins = '0;
      ins.warp = rnd_warp();
      pick = core_rand(20);
      ins.en = (pick < 12) ? 3'b111 : (pick < 16) ? 3'b011 : (pick < 18) ? 3'b001 : (pick < 19) ? 3'b101 : 3'b000;
      for (int i = 0; i < 3; i++) begin
        ins.src[i] = rnd_reg();
        if (i > 0 && core_rand(8) == 0)
          ins.src[i] = ins.src[core_rand(i)];
      end
      ins.reuse = core_rand(8);
      ins.dst = rnd_reg();
      pick = core_rand(20);
      ins.port = (pick < 9) ? PORT_LANE : (pick < 16) ? PORT_LOAD : PORT_NONE;
      ins.delay = (ins.port == PORT_LANE) ? core_rand(5) : core_rand(40);
      ins.at = e;
      if (eligible(ins))
        return 1;
    end
    return 0;
  endfunction

  // WORKLOAD INSTRUCTIONS
  // Each warp runs a matrix-multiply inner loop with a 2x2 register block: per iteration four loads for two
  // iterations ahead (a0, a1, b0, b1 through the pointer in r40), then four multiply-adds into the
  // accumulators r0 to r3. Loaded values live in r12 to r15 plus 8 times the iteration modulo 4, so a0 and a1
  // fall in banks 4 and 5 and b0 and b1 in banks 6 and 7 relative to the warp, and every multiply-add reads
  // three banks. The scheduler stays on one warp while its next instruction is ready, else moves on in turn.
  function automatic int stream_reg(input int iteration, input int which);
    return 12 + 8 * (iteration % 4) + which;
  endfunction

  function automatic instr_t kernel_instr(input int warp, input int e);
    instr_t ins;
    int step = wl_step[warp];
    int iteration = wl_iteration[warp];
    ins = '0;
    ins.warp = warp;
    ins.at = e;
    if (step < 4) begin
      ins.src[0] = 40;
      ins.en = 3'b001;
      ins.reuse = 3'b001;
      ins.dst = stream_reg(iteration + 2, step);
      ins.port = PORT_LOAD;
      ins.delay = 6 + core_rand(24);
    end else begin
      int i = (step - 4) / 2;
      int j = (step - 4) % 2;
      ins.src[0] = stream_reg(iteration, i);
      ins.src[1] = stream_reg(iteration, 2 + j);
      ins.src[2] = 2 * i + j;
      ins.en = 3'b111;
      ins.reuse = {1'b1, i == 0, j == 0};
      ins.dst = 2 * i + j;
      ins.port = PORT_LANE;
      ins.delay = 2 + core_rand(2);
    end
    return ins;
  endfunction

  function automatic bit gen_workload(input int e, output instr_t ins);
    for (int i = 0; i < wl_warps; i++) begin
      int warp = (wl_rr + i) % wl_warps;
      ins = kernel_instr(warp, e);
      if (eligible(ins)) begin
        wl_rr = warp;
        wl_fallback = 0;
        return 1;
      end
    end

    // Fallback so that issue valid stays high: one source and the first free temporary of any warp.
    wl_fallback++;
    for (int i = 0; i < 32 * 20; i++) begin
      int warp = (wl_rr + i / 20) % wl_warps;
      int dst = 44 + i % 20;
      if (!res_pending[idx_of(warp, dst)] && !res_pending[idx_of(warp, 4)]) begin
        ins = '0;
        ins.warp = warp;
        ins.src[0] = 4;
        ins.en = 3'b001;
        ins.reuse = 3'b001;
        ins.dst = dst;
        ins.port = PORT_LANE;
        ins.delay = 1;
        ins.at = e;
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void advance_kernel(input int warp);
    wl_step[warp] = (wl_step[warp] + 1) % 8;
    if (wl_step[warp] == 0)
      wl_iteration[warp]++;
  endfunction

  // RESULT PORTS
  task automatic result_port(input int port, input int e, output int taken);
    int pick;
    bit ready;
    bit valid;
    logic [4:0] warp;
    logic [5:0] register;
    logic [255:0] data;
    taken = -1;
    pick = -1;
    ready = (port == PORT_LANE) ? (lres_ready === 1'b1) : (ldr_ready === 1'b1);
    if (port == PORT_LANE) begin
      for (int i = 0; i < lane_list.size() && i < 6; i++)
        if (res_ready[lane_list[i]] && res_at[lane_list[i]] != HOLD && res_at[lane_list[i]] <= e) begin
          pick = i;
          if (mode != MODE_RANDOM || core_rand(3) != 0)
            break;
        end
    end else begin
      for (int i = 0; i < load_list.size() && i < 6; i++)
        if (res_ready[load_list[i]] && res_at[load_list[i]] != HOLD && res_at[load_list[i]] <= e) begin
          pick = i;
          if (mode != MODE_RANDOM || core_rand(3) != 0)
            break;
        end
    end
    if (pick >= 0 && mode == MODE_RANDOM && core_rand(10) == 0)
      pick = -1;

    valid = 1'b0;
    warp = core_rand(32);
    register = core_rand(64);
    data = core_data();
    if (pick >= 0) begin
      int idx = (port == PORT_LANE) ? lane_list[pick] : load_list[pick];
      valid = 1'b1;
      warp = idx / 64;
      register = idx % 64;
      data = res_data[idx];
      if (ready)
        taken = idx;
    end else if (!ready && junk_enable && core_rand(2) == 0) begin
      // A stray result while ready is low must be ignored.
      valid = 1'b1;
    end

    if (port == PORT_LANE) begin
      lres_valid = valid;
      lres_warp = warp;
      lres_reg = register;
      lres_data = data;
    end else begin
      ldr_valid = valid;
      ldr_warp = warp;
      ldr_reg = register;
      ldr_data = data;
    end

    // A result held off must be taken in the end.
    if (pick >= 0 && !ready && rst_n) begin
      wait_count[port - 1]++;
      if (wait_count[port - 1] > 400)
        fail($sformatf("result port %0d not served for 400 cycles", port));
    end else if (pick >= 0 || !rst_n) begin
      wait_count[port - 1] = 0;
    end
  endtask

  // RESULT PORT RULES
  function automatic void clear_port_maxima();
    lane_run_max = 0;
    lane_total_max = 0;
    lane_count_max = 0;
    lane_limit_holds = 0;
    load_run_max = 0;
    lane_before_load_max = 0;
    lane_queue_max = 0;
    lane_taken_count = 0;
    bubble_runs = 0;
    bubble_cycles = 0;
    bubble_run_max = 0;
  endfunction

  function automatic int queue_bound();
    return (fault == "queue") ? 10 : 16;
  endfunction

  // Called at the falling edge before edge e. The counts hold the waits up to edge e - 1, and the readies and
  // valids driven now decide edge e.
  task automatic port_rules(input int e, input bit issue_ready, input bit lane_handshake, input bit load_handshake);
    bit active;
    int alone;
    bit lane_wait;
    bit load_wait;
    bit explained;
    int lane_bound = (fault == "lanehold") ? 1 : 3;
    int load_bound = (fault == "loadhold") ? 1 : 7;
    int turn_bound = (fault == "turn") ? 1 : 8;
    int count_limit = (fault == "lanelimit") ? 14 : 15;
    int count_max = (fault == "lanemax") ? 15 : 16;
    bit lane_accept;
    bit core_cleared;
    active = reset_seen && rst_n && rst_high > 5;

    // issue held after long waits
    // The wait rule stops issue only from the second cycle after the bound's last wait. A further wait at edge
    // e - 1 therefore holds issue for edge e, even when the port takes the result at edge e.
    if (active && issue_ready) begin
      if (lane_wait_run > lane_bound)
        fail($sformatf("iss_ready high in the cycle after a lane result waited at %0d consecutive edges",
                       lane_wait_run));
      if (load_wait_run > load_bound)
        fail($sformatf("iss_ready high in the cycle after a load return waited at %0d consecutive edges",
                       load_wait_run));
    end
    if (active && !issue_ready && lane_wait_run > 3)
      held_after_third++;

    // Issue for edge e comes from a flop loaded at edge e - 1, so it answers the count held before that edge.
    if (issue_ready && lane_count_prev >= count_limit)
      fail($sformatf("iss_ready high in the cycle after %0d lane results were outstanding", lane_count_prev));
    if (!issue_ready && lane_count_prev >= 15)
      lane_limit_holds++;

    // stalls that no visible reason explains come from a full write-back buffer
    if (drain_measure && active) begin
      explained = lane_wait_run > 3 || lane_count_prev >= 15 || load_wait_run > 7 || e <= last_conflict_edge;
      if (!issue_ready && !explained) begin
        bubble_open++;
        bubble_cycles++;
      end else if (bubble_open != 0) begin
        bubble_runs++;
        if (bubble_open > bubble_run_max)
          bubble_run_max = bubble_open;
        bubble_open = 0;
      end
    end

    // transfers at the first three edges of a core reset
    if (!rst_n && rst_low < 3 && reset_seen) begin
      if (issue_ready && iss_valid === 1'b1)
        low_edge_transfers[0]++;
      if (lane_handshake)
        low_edge_transfers[1]++;
      if (load_handshake)
        low_edge_transfers[2]++;
    end

    // alternating turn of idle ports
    // A ready for edge e is set in the cycle after edge e - 2 from the valids seen there. With no result offered
    // at edges e - 3 and e - 2, the ports alternate, so a port ready alone at edge e - 1 is not ready alone at e.
    alone = (lres_ready === 1'b1 && ldr_ready !== 1'b1) ? PORT_LANE :
            (ldr_ready === 1'b1 && lres_ready !== 1'b1) ? PORT_LOAD : PORT_NONE;
    if (active && rst_high > 8 && idle_edges[2:1] == 2'b11 && alone != PORT_NONE && alone_ready != PORT_NONE) begin
      turn_checks++;
      if (alone == alone_ready)
        fail($sformatf("%s port ready alone at two edges in a row while no result was offered",
                       (alone == PORT_LANE) ? "lane" : "load"));
    end
    alone_ready = rst_n ? alone : PORT_NONE;
    idle_edges = {idle_edges[1:0], lres_valid !== 1'b1 && ldr_valid !== 1'b1};

    // waits at edge e
    lane_wait = lres_valid === 1'b1 && lres_ready !== 1'b1;
    load_wait = ldr_valid === 1'b1 && ldr_ready !== 1'b1;
    if (!rst_n || lres_valid !== 1'b1) begin
      lane_wait_run = 0;
      lane_wait_total = 0;
    end else if (lane_wait) begin
      lane_wait_run++;
      lane_wait_total++;
    end else begin
      lane_wait_run = 0;
    end
    if (!rst_n || !load_wait)
      load_wait_run = 0;
    else
      load_wait_run++;
    if (lane_wait_run == 3)
      cov_holdoff++;

    // lane results outstanding at edge e
    lane_accept = issue_ready && iss_valid === 1'b1 && iss_lane === 1'b1;
    core_cleared = !rst_n && rst_low + 1 >= (test_mode ? 1 : 4);
    lane_count_prev = lane_count;
    if (core_cleared)
      lane_count = 0;
    else
      lane_count = lane_count + int'(lane_accept) - int'(lane_handshake && lane_count + int'(lane_accept) > 0);
    if (lane_count > lane_count_max)
      lane_count_max = lane_count;
    if (lane_count > count_max)
      fail($sformatf("%0d lane results outstanding, at most %0d allowed", lane_count, count_max));

    // lane port ahead of a waiting load return
    if (!rst_n || ldr_valid !== 1'b1 || load_handshake)
      lane_before_load = 0;
    else if (lane_handshake)
      lane_before_load++;
    if (lane_before_load > turn_bound)
      fail($sformatf("lane port took %0d results while a load return waits", lane_before_load));

    if (lane_wait_run > lane_run_max)
      lane_run_max = lane_wait_run;
    if (lane_wait_total > lane_total_max)
      lane_total_max = lane_wait_total;
    if (load_wait_run > load_run_max)
      load_run_max = load_wait_run;
    if (lane_before_load > lane_before_load_max)
      lane_before_load_max = lane_before_load;
    if (lane_handshake)
      lane_taken_count++;

    // lane result queue
    if (lane_fixed) begin
      lane_queue = 0;
      foreach (lane_list[i])
        if (res_ready[lane_list[i]] && res_at[lane_list[i]] != HOLD && res_at[lane_list[i]] <= e)
          lane_queue++;
      if (lane_queue > lane_queue_max)
        lane_queue_max = lane_queue;
      if (flush_measure && lane_queue > flush_queue_max)
        flush_queue_max = lane_queue;
      if (lane_queue > queue_bound())
        fail($sformatf("lane result queue holds %0d results, bound %0d", lane_queue, queue_bound()));
    end
  endtask

  task automatic accept_window(input int e, input instr_t ins);
    int k = exp_q[exp_q.size() - 1].k_high;
    if (k > 0 && e + k + 1 > last_conflict_edge)
      last_conflict_edge = e + k + 1;
    if (flush_measure && e - last_accept_edge > flush_gap_max) begin
      flush_gap_max = e - last_accept_edge;
      flush_inflight = inflight_last_accept;
    end
    last_accept_edge = e;
    inflight_last_accept = exp_q.size();
    if (!rst_n)
      low_edge_accepts++;
  endtask

  // An access to a core register still open when the core is reset must end within four pclk cycles.
  bit apb_core_access = 0;
  bit apb_open = 0;

  task automatic core_reset_edge();
    core_reset_time = $realtime - clk_period / 2.0;
    if (apb_open && apb_core_access)
      apb_deadline = core_reset_time + ((fault == "apbreset") ? 1.0 : 4.0) * pclk_period;
  endtask

  task automatic apply_result(input int idx);
    mark_written(idx, res_data[idx]);
    cancel_result(idx);
    cnt_results++;
    tot_results++;
  endtask

  // CORE SIDE, EVERY CYCLE
  // Inputs change and outputs are sampled at the falling edge, so every handshake is known before its rising edge.
  always @(negedge clk) begin
    int e;
    int lane_taken;
    int load_taken;
    bit ready;
    instr_t ins;
    bit have;
    rst_n = rst_drive;
    if (!finished) begin
      e = edge_count + 1;

      // RESET
      if (!rst_n)
        reset_open = 1;
      if (rst_n && reset_open) begin
        reset_open = 0;
        core_reset_end();
      end
      // The readies fall at the third edge that samples rst_n low, at the first in test mode.
      if (rst_low >= (test_mode ? 1 : (fault == "resetfall") ? 2 : 3) && (reset_seen || rst_low >= 4))
        if (iss_ready !== 1'b0 || lres_ready !== 1'b0 || ldr_ready !== 1'b0)
          fail($sformatf("ready high after %0d edges of core reset (iss %b lres %b ldr %b)", rst_low, iss_ready,
                         lres_ready, ldr_ready));
      if (rst_low == 4 && reset_seen)
        core_reset_edge();
      if (rst_low >= (test_mode ? 2 : 4)) begin
        reset_seen = 1;
        if (opnd_valid !== 1'b0)
          fail("opnd_valid during core reset");
        if (exp_q.size() != 0)
          core_reset_drop();
      end
      if (reset_seen && rst_n && $isunknown({iss_ready, lres_ready, ldr_ready, opnd_valid}))
        fail("unknown handshake output");

      // The first transfer after a core reset is at the fifth edge that samples rst_n high.
      if (reset_seen && rst_n && !test_mode && reset_length >= 4 && rst_high <= 4) begin
        if (rst_high < 4 && (iss_ready !== 1'b0 || lres_ready !== 1'b0 || ldr_ready !== 1'b0))
          fail($sformatf("ready at edge %0d after rst_n rises (iss %b lres %b ldr %b)", rst_high + 1, iss_ready,
                         lres_ready, ldr_ready));
        if (rst_high == 4 && (iss_ready !== 1'b1 || lres_ready !== 1'b1 || ldr_ready !== 1'b1))
          fail($sformatf("not ready at the fifth edge after rst_n rises (iss %b lres %b ldr %b)", iss_ready,
                         lres_ready, ldr_ready));
      end

      // OPERANDS
      if (reset_seen && rst_low < (test_mode ? 2 : 4)) begin
        if (opnd_valid === 1'b1)
          check_operands(e);
        else if (rst_n)
          check_missing(e);
      end

      // RESULTS
      result_port(PORT_LANE, e, lane_taken);
      result_port(PORT_LOAD, e, load_taken);

      // ISSUE
      ready = (iss_ready === 1'b1);
      if (reset_seen && rst_n && rst_high > 2 && !ready) begin
        cnt_stall_edges++;
        cov_stall++;
      end
      have = 0;
      case (mode)
        MODE_DIRECTED:
          if (offer_q.size() != 0 && int'(offer_q[0].at) <= e && eligible(offer_q[0])) begin
            ins = offer_q[0];
            have = 1;
          end
        MODE_RANDOM:
          if (hold_valid || core_rand(100) < valid_pct)
            have = gen_random(e, ins);
        MODE_WORKLOAD:
          have = gen_workload(e, ins);
        default:
          have = 0;
      endcase
      if (have) begin
        drive_instr(ins);
        if (measure)
          offered++;
        if (ready) begin
          if (mode == MODE_DIRECTED)
            void'(offer_q.pop_front());
          accept(e, ins);
          accept_window(e, ins);
          if (mode == MODE_WORKLOAD && wl_fallback == 0)
            advance_kernel(ins.warp);
        end
      end else if (!ready && junk_enable && core_rand(2) == 0) begin
        // A stray instruction while ready is low must be ignored.
        iss_valid = 1'b1;
        junk_issue();
      end else begin
        iss_valid = 1'b0;
        junk_issue();
      end

      port_rules(e, ready, lane_taken >= 0, load_taken >= 0);

      // Results land after the acceptance at the same edge, so that instruction reads the older value.
      if (lane_taken >= 0)
        apply_result(lane_taken);
      if (load_taken >= 0)
        apply_result(load_taken);
    end
  end

  // APB MASTER
  int  apb_start_edge;
  int  apb_end_edge;
  int  apb_issued_start;
  int  apb_results_start;
  bit  apb_busy = 0;
  bit  core_held = 0;           // STATUS.CORE_RESET is known to be 1
  bit  apb_through_reset = 0;   // hold the access until the fifth edge of an APB reset
  int  apb_done_pclk;           // pclk edge that ends the access

  always @(negedge pclk) begin
    presetn = prst_drive;
    if (!finished && !apb_busy && prst_low == 0 && reset_seen && apb_pready === 1'b1)
      fail("apb_pready outside an access");
    if (!finished && prst_low >= ((fault == "resetfall") ? 2 : 3) && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0))
      fail($sformatf("apb_pready %b or apb_pslverr %b after %0d edges of APB reset", apb_pready, apb_pslverr,
                     prst_low));
    if (!finished && reset_seen && prst_high > 2 && apb_pready !== 1'b1 &&
        (apb_prdata !== 32'h0 || apb_pslverr !== 1'b0))
      fail($sformatf("apb_prdata %h or apb_pslverr %b without apb_pready", apb_prdata, apb_pslverr));
  end

  // Accesses that need no answer from the core end at the third edge after the enable phase starts.
  function automatic bit apb_local(input bit write, input logic [11:0] addr, input logic [31:0] wdata);
    if (addr[11:2] > 10'h00B || (addr[11:2] >= 10'h004 && write))
      return 1;
    if (addr[11:2] == 10'h000)
      return !write || wdata[1:0] == 2'b00 || core_held;
    if (addr[11:2] >= 10'h004)
      return core_held;
    return 1;
  endfunction

  // One process runs every APB access; tasks only post a request, which keeps timed code out of their call sites.
  bit          apb_req = 0;
  bit          apb_req_write;
  logic [11:0] apb_req_addr;
  logic [31:0] apb_req_wdata;
  logic [31:0] apb_rsp_rdata;
  bit          apb_rsp_err;
  bit          apb_rsp_done;
  bit          apb_req_check;     // compare the response with the fields below
  logic [31:0] apb_req_expected;
  bit          apb_req_expected_err;

  initial begin
    int waited;
    int core_quiet;
    int apb_quiet;
    real late;
    forever begin
      wait (apb_req);
      apb_rsp_rdata = '0;
      apb_rsp_err = 0;
      apb_rsp_done = 0;
      @(negedge pclk);
      apb_busy = 1;
      apb_open = 1;
      apb_deadline = 0.0;
      apb_core_access = (!apb_req_write && apb_req_addr[11:2] >= 10'h004 && apb_req_addr[11:2] <= 10'h00B) ||
                        (apb_req_write && apb_req_addr[11:2] == 10'h000 && apb_req_wdata[1:0] != 2'b00);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = apb_req_write;
      apb_paddr = apb_req_addr;
      apb_pwdata = apb_req_wdata;
      apb_start_edge = edge_count;
      apb_issued_start = cnt_issued;
      apb_results_start = cnt_results;
      core_quiet = rst_high;
      apb_quiet = prst_high;
      @(negedge pclk);
      apb_penable = 1'b1;
      waited = 0;
      while (apb_pready !== 1'b1 && (presetn || (apb_through_reset && prst_low < 5)) && waited <= 600) begin
        @(negedge pclk);
        waited++;
      end
      if (apb_pready === 1'b1 && (presetn || apb_through_reset)) begin
        apb_done_pclk = pclk_count + 1;
        apb_rsp_rdata = apb_prdata;
        apb_rsp_err = apb_pslverr;
        apb_rsp_done = 1;
        apb_end_edge = edge_count;
        apb_open = 0;
        tot_apb++;
        if (apb_deadline > 0.0) begin
          apb_deadline_hits++;
          late = $realtime + pclk_period / 2.0 - apb_deadline;
          if (late > apb_end_late_max)
            apb_end_late_max = late;
          if (late > 0.001)
            fail($sformatf("access to 0x%03h ended %0.3f ns after four pclk cycles of the core reset edge",
                           apb_req_addr, late));
          apb_deadline = 0.0;
        end
        if ($isunknown(apb_pslverr) || $isunknown(apb_prdata))
          fail($sformatf("unknown APB response at 0x%03h", apb_req_addr));
        if ((apb_req_write || apb_pslverr) && apb_prdata !== 32'h0)
          fail($sformatf("apb_prdata %h not 0 on a write or an error at 0x%03h", apb_prdata, apb_req_addr));
        if (apb_quiet >= 4 && apb_local(apb_req_write, apb_req_addr, apb_req_wdata) && waited != 2)
          fail($sformatf("%s 0x%03h ended %0d edges after the enable phase, expected 3",
                         apb_req_write ? "write to" : "read of", apb_req_addr, waited + 1));
        if (apb_quiet >= 200 && core_quiet >= 80 && rst_n && rst_high > core_quiet && !apb_req_write &&
            apb_req_addr[11:2] >= 10'h004 && apb_req_addr[11:2] <= 10'h00B && (waited < 4 || waited > 5))
          fail($sformatf("counter read of 0x%03h ended %0d edges after the enable phase, expected 5 or 6",
                         apb_req_addr, waited + 1));
        if (apb_req_check && apb_pslverr !== apb_req_expected_err)
          fail($sformatf("%s 0x%03h: pslverr %b, expected %b", apb_req_write ? "write to" : "read of",
                         apb_req_addr, apb_pslverr, apb_req_expected_err));
        else if (apb_req_check && !apb_req_write && !apb_pslverr && apb_prdata !== apb_req_expected)
          fail($sformatf("read of 0x%03h: %h, expected %h", apb_req_addr, apb_prdata, apb_req_expected));
        @(negedge pclk);
      end else if (presetn) begin
        fail($sformatf("APB access to 0x%03h hangs", apb_req_addr));
      end
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_paddr = 12'(prog_rand(4096));
      apb_pwdata = 32'(prog_rand(32'hFFFF_FFFF));
      apb_busy = 0;
      apb_open = 0;
      apb_req = 0;
    end
  end

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit err, output bit done);
    apb_req_write = write;
    apb_req_addr = addr;
    apb_req_wdata = wdata;
    apb_req_check = 0;
    apb_req = 1;
    wait (!apb_req);
    rdata = apb_rsp_rdata;
    err = apb_rsp_err;
    done = apb_rsp_done;
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] rdata, output bit err);
    bit done;
    apb_access(0, addr, '0, rdata, err, done);
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] wdata, output bit err);
    logic [31:0] rdata;
    bit done;
    apb_access(1, addr, wdata, rdata, err, done);
  endtask

  task automatic apb_expect(input bit write, input logic [11:0] addr, input logic [31:0] data,
                            input bit expected_err);
    apb_req_write = write;
    apb_req_addr = addr;
    apb_req_wdata = data;
    apb_req_expected = data;
    apb_req_expected_err = expected_err;
    apb_req_check = 1;
    apb_req = 1;
    wait (!apb_req);
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] expected, input bit expected_err);
    apb_expect(0, addr, expected, expected_err);
  endtask

  task automatic expect_write(input logic [11:0] addr, input logic [31:0] wdata, input bit expected_err);
    apb_expect(1, addr, wdata, expected_err);
  endtask

  task automatic read_counter(input logic [11:0] addr, output int value);
    logic [31:0] rdata;
    bit err;
    apb_read(addr, rdata, err);
    if (err)
      fail($sformatf("counter read of 0x%03h ended with pslverr", addr));
    value = int'(rdata);
  endtask

  // The block must be quiet: no instruction, result or flush in flight.
  task automatic do_check_counters();
    int issued, results, hits, misses, conflicts;
    read_counter(A_ISSUED, issued);
    read_counter(A_RESULTS, results);
    read_counter(A_HITS, hits);
    read_counter(A_MISSES, misses);
    read_counter(A_CONFLICTS, conflicts);
    if (issued != cnt_issued)
      fail($sformatf("ISSUED %0d, expected %0d", issued, cnt_issued));
    if (results != cnt_results)
      fail($sformatf("RESULTS %0d, expected %0d", results, cnt_results));
    if (hits + misses != cnt_sources)
      fail($sformatf("HITS %0d + MISSES %0d, expected %0d sources", hits, misses, cnt_sources));
    if (conflicts != cnt_k)
      fail($sformatf("CONFLICTS %0d, expected %0d extra read cycles seen at the operand port", conflicts, cnt_k));
  endtask

  // Counters may move during the access, so the snapshot must lie between its start and its end.
  task automatic check_counters_live();
    logic [31:0] rdata;
    bit err;
    int low;
    int high;
    apb_read(A_ISSUED, rdata, err);
    low = apb_issued_start - 3;
    high = cnt_issued;
    if (!err && (int'(rdata) < low || int'(rdata) > high))
      fail($sformatf("ISSUED snapshot %0d outside %0d to %0d", rdata, low, high));
    apb_read(A_RESULTS, rdata, err);
    low = apb_results_start - 6;
    high = cnt_results;
    if (!err && (int'(rdata) < low || int'(rdata) > high))
      fail($sformatf("RESULTS snapshot %0d outside %0d to %0d", rdata, low, high));
  endtask

  // FLUSH AND CLEAR
  task automatic start_flush_window();
    for (int i = 0; i < NREG; i++) begin
      dirty_new[i] = 0;
      cached_new[i] = 0;
    end
    flush_open = 1;
  endtask

  task automatic close_flush_window(input bit completed);
    if (completed)
      for (int i = 0; i < NREG; i++) begin
        dirty_now[i] = dirty_new[i];
        cached_now[i] = cached_new[i];
      end
    flush_open = 0;
  endtask

  task automatic do_flush_cache();
    bit err;
    logic [31:0] rdata;
    bit done;
    start_flush_window();
    apb_access(1, A_CTRL, 32'h1, rdata, err, done);
    if (done && err)
      fail("flush ended with pslverr");
    close_flush_window(done && !err && rst_n);
  endtask

  task automatic clear_counters();
    cnt_issued = 0;
    cnt_results = 0;
    cnt_sources = 0;
    cnt_k = 0;
    cnt_stall_edges = 0;
    expect_write(A_CTRL, 32'h2, 0);
  endtask

  // TEST PROGRAM TASKS
  task automatic wait_edges(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic do_wait_idle();
    int waited = 0;
    while (offer_q.size() != 0 || exp_q.size() != 0 || lane_list.size() != 0 || load_list.size() != 0) begin
      @(posedge clk);
      waited++;
      if (waited > 5000) begin
        fail($sformatf("block not idle after 5000 cycles (offers %0d, operands %0d, results %0d)",
                       offer_q.size(), exp_q.size(), lane_list.size() + load_list.size()));
        return;
      end
    end
    wait_edges(4);
  endtask

  task automatic do_wait_ready();
    int waited = 0;
    while (iss_ready !== 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited > 2000) begin
        fail("iss_ready does not rise");
        return;
      end
    end
  endtask

  function automatic instr_t mk(input int warp, input int s0, input int s1, input int s2, input int en,
                                input int dst, input int reuse, input int port, input int delay, input int at);
    instr_t ins;
    ins.warp = warp;
    ins.src[0] = s0;
    ins.src[1] = s1;
    ins.src[2] = s2;
    ins.en = en;
    ins.dst = dst;
    ins.reuse = reuse;
    ins.port = port;
    ins.delay = delay;
    ins.at = at;
    ins.k_fixed = 3'b000;
    return ins;
  endfunction

  task automatic offer(input instr_t ins);
    offer_q.push_back(ins);
  endtask

  task automatic read3(input int warp, input int s0, input int s1, input int s2, input int at);
    offer(mk(warp, s0, s1, s2, 3'b111, 0, 0, PORT_NONE, 0, at));
  endtask

  task automatic write_reg(input int warp, input int register, input int port, input int delay);
    offer(mk(warp, 0, 0, 0, 3'b000, register, 0, port, delay, 0));
  endtask

  task automatic release_result(input int warp, input int register, input int at);
    res_at[idx_of(warp, register)] = at;
  endtask

  // Reads every known register that this run has touched, three of one warp per instruction.
  task automatic do_read_back_touched();
    int regs [$];
    for (int idx = 0; idx < NREG; idx++) begin
      if (touched[idx] && known[idx])
        regs.push_back(idx % 64);
      if (idx % 64 == 63 && regs.size() != 0) begin
        while (regs.size() % 3 != 0)
          regs.push_back(regs[0]);
        for (int i = 0; i < regs.size(); i += 3)
          read3(idx / 64, regs[i], regs[i + 1], regs[i + 2], 0);
        regs.delete();
      end
    end
    do_wait_idle();
  endtask

  task automatic do_final_check();
    int saved = mode;
    mode = MODE_DIRECTED;
    do_wait_idle();
    do_check_counters();
    do_flush_cache();
    do_read_back_touched();
    do_check_counters();
    mode = saved;
  endtask

  task automatic power_up();
    rst_drive = 1'b0;
    prst_drive = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    wait_edges(12);
    @(posedge pclk);
    prst_drive = 1'b1;
    @(posedge clk);
    rst_drive = 1'b1;
    wait_ready();
  endtask

  task automatic core_reset(input int length);
    @(posedge clk);
    rst_drive = 1'b0;
    wait_edges(length);
    rst_drive = 1'b1;
  endtask

  task automatic read_id();
    logic [31:0] id;
    bit err;
    apb_read(A_ID, id, err);
    entries = id[15:8];
    if (err || id[31:16] !== 16'h5246 || id[7:0] !== 8'h01 || entries < 6 || entries > 12) begin
      fail($sformatf("ID reads %h", id));
      entries = 8;
    end
  endtask

  // Writes registers r_first to r_last of one warp through both result ports.
  task automatic write_range(input int warp, input int r_first, input int r_last);
    for (int r = r_first; r <= r_last; r++)
      write_reg(warp, r, (r % 3 == 2) ? PORT_LOAD : PORT_LANE, 0);
    wait_idle();
  endtask

  // TESTS
  function automatic int now();
    return edge_count;
  endfunction

  task automatic do_wait_operands();
    int waited = 0;
    while (offer_q.size() != 0 || exp_q.size() != 0) begin
      @(posedge clk);
      waited++;
      if (waited > 5000) begin
        fail("operands still missing after 5000 cycles");
        return;
      end
    end
  endtask

  task automatic do_wait_core_status(input bit expected);
    logic [31:0] status;
    bit err;
    for (int i = 0; i < 40; i++) begin
      apb_read(A_STATUS, status, err);
      if (err)
        fail("STATUS read ended with pslverr");
      if (status === {31'h0, expected})
        return;
      if (status[31:1] !== '0)
        fail($sformatf("STATUS reads %h", status));
    end
    fail($sformatf("STATUS.CORE_RESET does not become %0d", expected));
  endtask

  // Instructions that read one register of the given bank every cycle and so keep a drain off that bank.
  task automatic bank_blocker(input int bank, input int count, input int at);
    for (int i = 0; i < count; i++) begin
      int warp = 28 + (i % 4);
      int r = (bank - warp + 64 + 8 * (i % 8)) % 64;
      offer(mk(warp, r, (r + 1) % 64, (r + 2) % 64, 3'b111, 63, 0, PORT_NONE, 0, at));
    end
  endtask

  // After a flush entry r holds register r of the warp, clean through a fill or dirty through a result.
  task automatic load_entries(input int warp, input int clean_mask);
    flush_cache();
    for (int r = 0; r < entries; r++) begin
      if (clean_mask[r])
        offer(mk(warp, r, 0, 0, 3'b001, 63, 3'b001, PORT_NONE, 0, 0));
      else
        write_reg(warp, r, PORT_LANE, 0);
      wait_idle();
    end
  endtask

  task automatic touch(input int warp, input int register);
    offer(mk(warp, register, 0, 0, 3'b001, 63, 3'b000, PORT_NONE, 0, 0));
  endtask

  // The register is read with an uncached one of its own bank, so it costs an extra bank read exactly when it
  // has left the cache. It must not sit in the write-back buffer.
  task automatic probe(input int warp, input int register, input bit cached);
    instr_t ins;
    int other = (register < 32) ? register + 32 : register - 16;
    ins = mk(warp, register, other, 0, 3'b011, 63, 3'b000, PORT_NONE, 0, 0);
    ins.k_fixed = cached ? 3'b100 : 3'b101;
    offer(ins);
  endtask

  // SERVICE PROCESS
  // Timed tasks run here, once, and tests only post a request, which keeps the generated code small.
  localparam int SVC_WAIT_IDLE     = 1;
  localparam int SVC_WAIT_OPERANDS = 2;
  localparam int SVC_WAIT_READY    = 3;
  localparam int SVC_FLUSH         = 4;
  localparam int SVC_COUNTERS      = 5;
  localparam int SVC_FINAL         = 6;
  localparam int SVC_STATUS_0      = 7;
  localparam int SVC_STATUS_1      = 8;

  int svc_req = 0;

  initial begin
    forever begin
      wait (svc_req != 0);
      case (svc_req)
        SVC_WAIT_IDLE:     do_wait_idle();
        SVC_WAIT_OPERANDS: do_wait_operands();
        SVC_WAIT_READY:    do_wait_ready();
        SVC_FLUSH:         do_flush_cache();
        SVC_COUNTERS:      do_check_counters();
        SVC_FINAL:         do_final_check();
        SVC_STATUS_0:      do_wait_core_status(0);
        SVC_STATUS_1:      do_wait_core_status(1);
        default:           fail("unknown service request");
      endcase
      svc_req = 0;
    end
  end

  task automatic service(input int request);
    svc_req = request;
    wait (svc_req == 0);
  endtask

  task automatic wait_idle();
    service(SVC_WAIT_IDLE);
  endtask

  task automatic wait_operands();
    service(SVC_WAIT_OPERANDS);
  endtask

  task automatic wait_ready();
    service(SVC_WAIT_READY);
  endtask

  task automatic flush_cache();
    service(SVC_FLUSH);
  endtask

  task automatic check_counters();
    service(SVC_COUNTERS);
  endtask

  task automatic final_check();
    service(SVC_FINAL);
  endtask

  task automatic wait_core_status(input bit expected);
    service(expected ? SVC_STATUS_1 : SVC_STATUS_0);
  endtask

  // SUSTAINED WORKLOAD
  task automatic test_workload();
    int hits, misses, sources, evicts, results;
    real rate;
    if (!$value$plusargs("wl_warps=%d", wl_warps))
      wl_warps = 8;
    measure = 1;
    mode = MODE_WORKLOAD;
    wait_edges(6000);
    mode = MODE_IDLE;
    measure = 0;
    wait_idle();
    check_counters();
    read_counter(A_HITS, hits);
    read_counter(A_MISSES, misses);
    read_counter(A_EVICTS, evicts);
    read_counter(A_RESULTS, results);
    sources = hits + misses;
    rate = (offered == 0) ? 0.0 : real'(accepted_measured) / real'(offered);
    $display("workload: %0d offered, %0d accepted, %0d sources, %0d hits, %0d misses", offered, accepted_measured,
             sources, hits, misses);
    $display("workload: %0d results, %0d evictions, %0d result port hold-offs", results, evicts, cov_holdoff);
    if (sources == 0 || misses * 4 < sources)
      fail($sformatf("workload misses %0d of %0d sources, less than a quarter", misses, sources));
    $display("FIGURE issue_rate %0.6f", rate);
    $display("FIGURE issue_to_operand_cycles %0d", max_latency_free);
    final_check();
  endtask

  // ISSUE STALLS
  task automatic result_storm(input int warp, input int readers);
    int t;
    int span;
    mode = MODE_DIRECTED;
    span = entries + 4;
    write_range(warp, 0, span - 1);

    // Issue stops at 15 lane results outstanding, so only the first 14 lane writers are held back and the
    // last 10 are issued with the release, behind the 38 held results.
    for (int i = 0; i < 48; i++)
      if (i % 2 == 1 || i < 28)
        offer(mk(warp + 1 + i / 16, 0, 0, 0, 3'b000, 4 * (i % 16) + i / 16, 0,
                 (i % 2 == 0) ? PORT_LANE : PORT_LOAD, HOLD, 0));
    wait_operands();
    t = now() + 4;
    for (int i = 0; i < 48; i++)
      if (i % 2 == 1 || i < 28)
        release_result(warp + 1 + i / 16, 4 * (i % 16) + i / 16, t);
    for (int i = 28; i < 48; i += 2)
      offer(mk(warp + 1 + i / 16, 0, 0, 0, 3'b000, 4 * (i % 16) + i / 16, 0, PORT_LANE, 0, t));
    for (int i = 0; i < readers; i++)
      offer(mk(warp, (3 * i) % span, (3 * i + 1) % span, (3 * i + 2) % span, 3'b111, 62,
               (i % 3 == 0) ? 3'b001 : 3'b000, PORT_NONE, 0, t));
    wait_idle();
  endtask

  task automatic test_stalls();
    int t;
    int stalls_before;
    int stalls_after;
    int conflicts;
    mode = MODE_DIRECTED;
    write_range(0, 0, 23);
    flush_cache();
    clear_counters();

    // conflicts of two and three reads, back to back
    t = now() + 4;
    offer(mk(0, 0, 8, 1, 3'b111, 40, 0, PORT_NONE, 0, t));
    read3(0, 2, 3, 4, t);
    read3(0, 5, 6, 7, t);
    offer(mk(0, 16, 0, 8, 3'b111, 41, 0, PORT_NONE, 0, t));
    read3(0, 9, 10, 11, t);
    offer(mk(0, 1, 9, 17, 3'b111, 42, 0, PORT_NONE, 0, t));
    offer(mk(0, 2, 10, 18, 3'b111, 43, 0, PORT_NONE, 0, t));
    offer(mk(0, 3, 11, 3, 3'b111, 44, 0, PORT_NONE, 0, t));
    read3(0, 12, 13, 14, t);
    offer(mk(0, 0, 8, 0, 3'b011, 45, 0, PORT_NONE, 0, t));
    offer(mk(0, 4, 0, 12, 3'b101, 46, 0, PORT_NONE, 0, t));
    wait_idle();
    if (k_exact_checks < 6)
      fail($sformatf("only %0d conflicts with a known k were checked", k_exact_checks));
    read_counter(A_CONFLICTS, conflicts);
    if (conflicts != 10)
      fail($sformatf("CONFLICTS %0d after the conflict sequence, expected 10", conflicts));
    read_counter(A_STALLS, stalls_before);
    if (stalls_before == 0)
      fail("STALLS did not grow over back-to-back conflicts");
    check_counters();

    // two and three reads in every bank, from every pair of slots
    write_range(2, 0, 63);
    flush_cache();
    for (int bank = 0; bank < 8; bank++) begin
      int x = (bank + 6) % 8 + 8 * (bank % 4);
      int y = (x + 1) % 64;
      offer(mk(2, x, x + 8, y, 3'b111, 60, 0, PORT_NONE, 0, 0));
      offer(mk(2, x, y, x + 8, 3'b111, 60, 0, PORT_NONE, 0, 0));
      offer(mk(2, y, x, x + 8, 3'b111, 60, 0, PORT_NONE, 0, 0));
      offer(mk(2, x, x + 8, x + 16, 3'b111, 60, 0, PORT_NONE, 0, 0));
      offer(mk(2, x + 16, x, x + 8, 3'b111, 60, 0, PORT_NONE, 0, 0));
      offer(mk(2, x, x, x + 8, 3'b111, 60, 0, PORT_NONE, 0, 0));
      offer(mk(2, x + 8, x, x + 8, 3'b111, 60, 0, PORT_NONE, 0, 0));
      offer(mk(2, x, y, x + 8, 3'b101, 60, 0, PORT_NONE, 0, 0));
    end
    wait_idle();

    // conflict right behind a conflict, with a result landing in between
    offer(mk(0, 20, 0, 0, 3'b000, 47, 0, PORT_LANE, 0, 0));
    wait_idle();
    t = now() + 4;
    offer(mk(0, 4, 12, 20, 3'b111, 48, 0, PORT_LANE, 0, t));
    offer(mk(0, 5, 13, 21, 3'b111, 49, 0, PORT_LOAD, 1, t));
    offer(mk(0, 47, 6, 7, 3'b111, 50, 3'b111, PORT_NONE, 0, t));
    wait_idle();

    // hits only, with one result miss per instruction, must run without a stall (R4)
    for (int phase = 0; phase < 2; phase++) begin
      int stalls_start;
      int waited;
      flush_cache();
      for (int i = 0; i < 400; i++) begin
        int hot = i % 4;
        offer(mk(25, hot, (hot + 1) % 4, (hot + 2) % 4, 3'b111, 8 + i % 56, 3'b111,
                 (phase == 1 && i % 2 == 1) ? PORT_LOAD : PORT_LANE, 0, 0));
      end
      wait_edges(40);
      stalls_start = cnt_stall_edges;
      waited = 0;
      while (offer_q.size() != 0 && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      if (cnt_stall_edges != stalls_start)
        fail($sformatf("%0d stall cycles on a stream of hits with one result each", cnt_stall_edges - stalls_start));
      wait_idle();
    end

    // two results while the instructions in flight hit every entry between them (R4)
    for (int d = 0; d < 4; d++) begin
      load_entries(25, 12'hFFF);
      offer(mk(25, 0, 0, 0, 3'b000, 40, 0, PORT_LANE, HOLD, 0));
      offer(mk(25, 0, 0, 0, 3'b000, 41, 0, PORT_LOAD, HOLD, 0));
      wait_operands();
      t = now() + 4;
      for (int i = 0; i < 16; i++)
        offer(mk(25, (3 * i) % entries, (3 * i + 1) % entries, (3 * i + 2) % entries, 3'b111, 63, 0, PORT_NONE, 0, t));
      release_result(25, 40, t + 4 + d);
      release_result(25, 41, t + 4 + d);
      wait_idle();
      read3(25, 40, 41, 0, 0);
      wait_idle();
    end

    // flush with a stream held at the port and results held at the lanes
    write_range(1, 0, 11);
    for (int i = 0; i < 4; i++)
      offer(mk(2, 0, 0, 0, 3'b000, i, 0, (i % 2 == 0) ? PORT_LANE : PORT_LOAD, HOLD, 0));
    wait_operands();
    read_counter(A_STALLS, stalls_before);
    t = now() + 2;
    for (int i = 0; i < 4; i++)
      release_result(2, i, t);
    for (int i = 0; i < 30; i++)
      read3(1, i % 12, (i + 1) % 12, (i + 2) % 12, t);
    flush_cache();
    wait_idle();
    read_counter(A_STALLS, stalls_after);
    if (stalls_after <= stalls_before)
      fail("STALLS did not grow during a flush");
    read3(2, 0, 1, 2, 0);
    read3(2, 3, 3, 0, 0);
    wait_idle();

    // result ports held off and the write-back buffer full
    result_storm(4, 60);
    flush_cache();
    result_storm(8, 40);
    final_check();
  endtask

  // BYPASSES
  task automatic test_bypass();
    int t;
    mode = MODE_DIRECTED;
    for (int warp = 3; warp < 6; warp++)
      write_range(warp, 0, 40);
    flush_cache();

    // fill bypass: a reuse miss followed by hits on the pending entry
    t = now() + 4;
    offer(mk(3, 0, 1, 2, 3'b111, 50, 3'b001, PORT_NONE, 0, t));
    offer(mk(3, 0, 3, 4, 3'b111, 50, 3'b000, PORT_NONE, 0, t));
    offer(mk(3, 5, 0, 6, 3'b111, 50, 3'b000, PORT_NONE, 0, t));
    offer(mk(3, 7, 9, 0, 3'b111, 50, 3'b000, PORT_NONE, 0, t));
    offer(mk(3, 0, 0, 0, 3'b111, 50, 3'b000, PORT_NONE, 0, t));
    wait_idle();
    for (int d = 1; d <= 5; d++) begin
      t = now() + 4;
      offer(mk(3, 10 + d, 20 + d, 30 + d, 3'b111, 51, 3'b001, PORT_NONE, 0, t));
      offer(mk(3, 21, 10 + d, 22, 3'b111, 51, 3'b000, PORT_NONE, 0, t + d));
      wait_idle();
    end

    // a fill behind a conflict, then a result to the filled register as soon as the contract allows
    for (int d = 1; d <= 4; d++) begin
      int x = 8 * d;
      t = now() + 4;
      offer(mk(4, x, (x + 8) % 64, (x + 16) % 64, 3'b111, 52, 3'b001, PORT_NONE, 0, t));
      offer(mk(4, 1, 2, 3, 3'b000, x, 0, PORT_LANE, d - 1, t + 1));
      offer(mk(4, x, x + 1, x + 2, 3'b111, 53, 3'b000, PORT_NONE, 0, t + 1));
      wait_idle();
    end

    // the same register in two or three slots
    flush_cache();
    read3(5, 8, 8, 8, 0);
    read3(5, 9, 9, 10, 0);
    offer(mk(5, 11, 12, 11, 3'b111, 54, 3'b101, PORT_NONE, 0, 0));
    offer(mk(5, 0, 8, 0, 3'b111, 54, 3'b000, PORT_NONE, 0, 0));
    offer(mk(5, 16, 24, 16, 3'b101, 54, 3'b100, PORT_NONE, 0, 0));
    offer(mk(5, 11, 11, 12, 3'b111, 54, 3'b000, PORT_NONE, 0, 0));
    wait_idle();

    // write-back buffer to operand, read at every offset from the eviction (R1)
    for (int d = 0; d <= 5; d++) begin
      int warp = 8 + d;
      flush_cache();
      write_range(warp, 0, entries - 1);
      offer(mk(warp, 0, 0, 0, 3'b000, entries, 0, PORT_LANE, HOLD, 0));
      wait_operands();
      t = now() + 4;
      release_result(warp, entries, t);
      for (int r = 0; r < entries; r += 3)
        read3(warp, r, (r + 1) % entries, (r + 2) % entries, t + d);
      wait_idle();
      wait_edges(30);
      for (int r = 0; r <= entries; r += 3)
        read3(warp, r, (r + 1) % (entries + 1), (r + 2) % (entries + 1), 0);
      wait_idle();
    end

    // result against a fill on the least recently used clean entry, at five relative offsets (R2)
    for (int warp = 16; warp < 21; warp++)
      write_range(warp, 0, entries + 2);
    for (int d = -2; d <= 2; d++) begin
      int warp = 18 + d;
      flush_cache();
      offer(mk(warp, 0, 0, 0, 3'b001, 60, 3'b001, PORT_NONE, 0, 0));
      offer(mk(warp, 0, 0, 0, 3'b000, 0, 0, PORT_LANE, HOLD, 0));
      for (int r = 1; r < entries; r++)
        offer(mk(warp, r, 0, 0, 3'b001, 60, 3'b001, PORT_NONE, 0, 0));
      wait_operands();
      t = now() + 6;
      offer(mk(warp, entries, entries + 1, 0, 3'b011, 61, 3'b001, PORT_NONE, 0, t));
      release_result(warp, 0, t + d);
      offer(mk(warp, 0, entries, entries + 1, 3'b111, 61, 3'b000, PORT_NONE, 0, t + 1));
      read3(warp, 1, 2, 3, 0);
      wait_idle();
    end

    // one dirty eviction into an empty buffer with idle banks (R6)
    flush_cache();
    write_range(24, 0, entries);
    wait_edges(30);
    for (int r = 0; r <= entries; r += 3)
      read3(24, r, (r + 1) % (entries + 1), (r + 2) % (entries + 1), 0);
    wait_idle();
    final_check();
  endtask

  // APB REGISTERS
  task automatic test_apb();
    logic [31:0] value;
    bit err;
    int c1, c2, s1, e1, s2, e2;
    int hits1, hits2, misses1, misses2;
    int evicts1, evicts2, stalls1, stalls2;
    logic [11:0] unmapped [6] = '{12'h030, 12'h034, 12'h0FC, 12'h400, 12'h7F8, 12'hFFC};
    mode = MODE_DIRECTED;

    // plain registers
    expect_read(A_SCRATCH, 32'h0, 0);
    expect_write(A_SCRATCH, 32'hA5A5_5A5A, 0);
    expect_read(A_SCRATCH, 32'hA5A5_5A5A, 0);
    expect_write(12'h00B, 32'hFFFF_FFFF, 0);
    expect_read(12'h009, 32'hFFFF_FFFF, 0);
    expect_write(A_SCRATCH, 32'h0123_4567, 0);
    expect_read(A_CTRL, 32'h0, 0);
    expect_write(A_CTRL, 32'h0, 0);
    expect_write(A_CTRL, 32'hFFFF_FFFC, 0);
    expect_read(A_STATUS, 32'h0, 0);
    expect_read(A_ID, {16'h5246, 8'(entries), 8'h01}, 0);
    expect_read(12'h00E, {16'h5246, 8'(entries), 8'h01}, 0);

    // errors
    foreach (unmapped[i]) begin
      expect_read(unmapped[i], 32'h0, 1);
      expect_write(unmapped[i], 32'hFFFF_FFFF, 1);
    end
    expect_write(A_STATUS, 32'hFFFF_FFFF, 1);
    expect_write(A_ID, 32'h0, 1);
    for (int a = A_ISSUED; a <= A_CONFLICTS; a += 4)
      expect_write(12'(a), 32'h0000_0005, 1);
    expect_read(A_ID, {16'h5246, 8'(entries), 8'h01}, 0);
    expect_read(A_SCRATCH, 32'h0123_4567, 0);
    check_counters();

    // cycle counter against the bench's own count
    apb_read(A_CYCLES, value, err);
    c1 = value;
    s1 = apb_start_edge;
    e1 = apb_end_edge;
    wait_edges(150 + prog_rand(50));
    apb_read(A_CYCLES, value, err);
    c2 = value;
    s2 = apb_start_edge;
    e2 = apb_end_edge;
    if (c2 - c1 < s2 - e1 || c2 - c1 > e2 - s1)
      fail($sformatf("CYCLES moved by %0d, expected %0d to %0d", c2 - c1, s2 - e1, e2 - s1));

    // counters over known traffic
    write_range(5, 0, 20);
    read3(5, 0, 1, 2, 0);
    read3(5, 0, 8, 16, 0);
    offer(mk(5, 3, 3, 4, 3'b111, 30, 3'b111, PORT_LOAD, 3, 0));
    read3(5, 3, 4, 5, 0);
    wait_idle();
    check_counters();

    // clear
    clear_counters();
    s1 = now();
    expect_read(A_ISSUED, 32'h0, 0);
    expect_read(A_HITS, 32'h0, 0);
    expect_read(A_MISSES, 32'h0, 0);
    expect_read(A_RESULTS, 32'h0, 0);
    expect_read(A_EVICTS, 32'h0, 0);
    expect_read(A_CONFLICTS, 32'h0, 0);
    expect_read(A_STALLS, 32'h0, 0);
    apb_read(A_CYCLES, value, err);
    if (err || int'(value) > now() - s1 + 200)
      fail($sformatf("CYCLES reads %0d shortly after a clear", value));

    // a flush leaves every register uncached
    flush_cache();
    offer(mk(5, 0, 1, 2, 3'b111, 31, 3'b001, PORT_NONE, 0, 0));
    wait_idle();
    offer(mk(5, 0, 0, 0, 3'b001, 31, 3'b000, PORT_NONE, 0, 0));
    wait_idle();
    read_counter(A_HITS, hits1);
    if (hits1 == 0)
      fail("a read of a filled register did not hit");
    write_range(6, 0, 3);
    read_counter(A_EVICTS, evicts1);
    read_counter(A_STALLS, stalls1);
    flush_cache();
    read_counter(A_EVICTS, evicts2);
    read_counter(A_STALLS, stalls2);
    if (evicts2 <= evicts1)
      fail("EVICTS did not grow over a flush of dirty registers");
    if (stalls2 <= stalls1)
      fail("STALLS did not grow during a flush");
    read_counter(A_MISSES, misses1);
    offer(mk(5, 0, 1, 2, 3'b111, 31, 3'b000, PORT_NONE, 0, 0));
    offer(mk(6, 0, 1, 2, 3'b111, 31, 3'b000, PORT_NONE, 0, 0));
    wait_idle();
    read_counter(A_HITS, hits2);
    read_counter(A_MISSES, misses2);
    if (hits2 != hits1 || misses2 != misses1 + 6)
      fail($sformatf("after a flush: HITS %0d to %0d, MISSES %0d to %0d, expected six new misses",
                     hits1, hits2, misses1, misses2));
    check_counters();

    // clear and flush in one write
    write_range(7, 0, 5);
    cnt_issued = 0;
    cnt_results = 0;
    cnt_sources = 0;
    cnt_k = 0;
    start_flush_window();
    expect_write(A_CTRL, 32'h3, 0);
    close_flush_window(1);
    expect_read(A_ISSUED, 32'h0, 0);
    expect_read(A_RESULTS, 32'h0, 0);
    expect_read(A_HITS, 32'h0, 0);
    expect_read(A_MISSES, 32'h0, 0);
    read_counter(A_EVICTS, evicts1);
    if (evicts1 == 0)
      fail("EVICTS is 0 after a clear and flush of dirty registers");
    read3(7, 0, 1, 2, 0);
    read3(7, 3, 4, 5, 0);
    wait_idle();
    read_counter(A_HITS, hits1);
    if (hits1 != 0)
      fail($sformatf("HITS %0d on first reads after a clear and flush", hits1));

    // core registers while the core is in reset, after a snapshot that is not 0
    read_counter(A_CYCLES, c1);
    @(posedge clk);
    rst_drive = 1'b0;
    wait_edges(40);
    wait_core_status(1);
    core_held = 1;
    expect_read(A_ISSUED, 32'h0, 1);
    expect_read(A_CYCLES, 32'h0, 1);
    expect_write(A_CTRL, 32'h1, 1);
    expect_write(A_CTRL, 32'h2, 1);
    expect_write(A_CTRL, 32'h0, 0);
    expect_read(A_CTRL, 32'h0, 0);
    expect_write(A_SCRATCH, 32'hCAFE_F00D, 0);
    expect_read(A_SCRATCH, 32'hCAFE_F00D, 0);
    expect_read(A_ID, {16'h5246, 8'(entries), 8'h01}, 0);
    core_held = 0;
    @(posedge clk);
    rst_drive = 1'b1;
    wait_ready();
    wait_core_status(0);
    check_counters();
    final_check();
  endtask

  // APB RESET EDGES
  // A local access ends two edges after edge A. The port closes at the third edge that samples presetn low and the
  // APB logic is reset at the fourth, so an access due at one of the first three edges ends there and a later one
  // is dropped. After the reset the logic runs from the fourth edge that samples presetn high and decodes from the
  // sixth, so no access ends before the seventh.
  task automatic apb_access_kind(input int kind, input logic [31:0] scratch, output bit done, output bit wrong);
    logic [31:0] rdata;
    bit err;
    case (kind)
      0: begin
        apb_access(0, A_SCRATCH, '0, rdata, err, done);
        wrong = done && (err || rdata !== scratch);
      end
      1: begin
        apb_access(0, A_ID, '0, rdata, err, done);
        wrong = done && (err || rdata !== {16'h5246, 8'(entries), 8'h01});
      end
      default: begin
        apb_access(1, A_SCRATCH, ~scratch, rdata, err, done);
        wrong = done && (err || rdata !== 32'h0);
      end
    endcase
  endtask

  int apb_reset_ends [5];       // before the reset, at its edges 1 to 3, dropped

  // The request goes out at pclk edge start + offset, so edge A is start + offset + 2, and presetn falls after
  // edge start + 6. The master holds the access into the reset.
  task automatic apb_fall_round(input int offset, input int kind);
    int start;
    int low_first;
    int due;
    int ended;
    bit done;
    bit wrong;
    logic [31:0] scratch = 32'h5EED_0000 + 32'(offset);
    expect_write(A_SCRATCH, scratch, 0);
    @(posedge pclk);
    start = pclk_count + 1;
    low_first = start + 7;
    apb_through_reset = 1;
    fork
      begin
        repeat (offset) @(posedge pclk);
        apb_access_kind(kind, scratch, done, wrong);
      end
      begin
        repeat (6) @(posedge pclk);
        prst_drive = 1'b0;
        repeat (8) @(posedge pclk);
        prst_drive = 1'b1;
      end
    join
    apb_through_reset = 0;

    // edges counted from the first that samples presetn low
    due = start + offset + 4 - low_first + 1;
    ended = apb_done_pclk - low_first + 1;
    if (done && ended >= 1 && ended <= 3)
      apb_reset_ends[ended]++;
    else
      apb_reset_ends[done ? 0 : 4]++;
    if (due <= 3 && (!done || wrong || ended != due))
      fail($sformatf("access of kind %0d due at edge %0d of an APB reset: done %b at edge %0d, response %s", kind,
                     due, done, ended, wrong ? "wrong" : "right"));
    else if (due > 3 && done)
      fail($sformatf("access of kind %0d due at edge %0d of an APB reset ended at edge %0d", kind, due, ended));
    expect_read(A_SCRATCH, 32'h0, 0);
  endtask

  // presetn rises at the falling edge after pclk edge start, and the request goes out at start + offset.
  task automatic apb_rise_round(input int offset, input int kind);
    int start;
    int expected;
    bit done;
    bit wrong;
    @(posedge pclk);
    prst_drive = 1'b0;
    repeat (6) @(posedge pclk);
    start = pclk_count + 1;
    prst_drive = 1'b1;
    repeat (offset) @(posedge pclk);
    expected = start + offset + 4;
    if (expected < start + 7)
      expected = start + 7;
    apb_access_kind(kind, 32'h0, done, wrong);
    if (!done || wrong || apb_done_pclk != expected)
      fail($sformatf("access of kind %0d started %0d edges after presetn rose: done %b at edge %0d, expected %0d, %s",
                     kind, offset, done, apb_done_pclk - start, expected - start, wrong ? "wrong response" : "right"));
  endtask

  task automatic test_apbreset();
    mode = MODE_IDLE;
    for (int i = 0; i < 5; i++)
      apb_reset_ends[i] = 0;
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 1; offset <= 8; offset++)
        apb_fall_round(offset, kind);
      for (int offset = 0; offset <= 5; offset++)
        apb_rise_round(offset, kind);
    end
    $display("apbreset: accesses ended before the reset %0d, at its edges 1 to 3: %0d %0d %0d, dropped %0d",
             apb_reset_ends[0], apb_reset_ends[1], apb_reset_ends[2], apb_reset_ends[3], apb_reset_ends[4]);
    expect_write(A_SCRATCH, 32'h0BAD_CAFE, 0);
    expect_read(A_SCRATCH, 32'h0BAD_CAFE, 0);
    final_check();
  endtask

  // RESETS
  task automatic test_resets();
    logic [31:0] value;
    bit err;
    bit done;
    int expected;
    mode = MODE_DIRECTED;
    for (int warp = 0; warp < 4; warp++)
      write_range(warp, 0, 15);
    flush_cache();

    // core reset alone in mid-traffic, issue valid held high after it
    rnd_warp_base = 0;
    rnd_warp_span = 4;
    rnd_reg_span = 16;
    junk_enable = 1;
    hold_valid = 1;
    mode = MODE_RANDOM;
    for (int round = 0; round < 3; round++) begin
      wait_edges(200);
      fork
        apb_read(A_ISSUED, value, err);
        begin
          wait_edges(5 + 7 * round);
          core_reset(4 + 3 * round);
        end
      join
      wait_edges(150);
      check_counters_live();
    end

    // counter read with the core reset at every point of its handshake (R8)
    mode = MODE_DIRECTED;
    hold_valid = 0;
    wait_idle();
    for (int d = 0; d <= 54; d += 3) begin
      for (int i = 0; i < 1 + d % 4; i++)
        read3(d % 4, i, i + 1, i + 2, 0);
      wait_idle();
      expected = cnt_issued;
      fork
        apb_read(A_ISSUED, value, err);
        begin
          wait_edges(d);
          core_reset(4 + d % 5);
        end
      join
      if (!err && value != expected)
        fail($sformatf("ISSUED read across a core reset at offset %0d returned %0d without error, expected %0d",
                       d, value, expected));
      wait_ready();
      wait_core_status(0);
    end

    // access in the first pclk cycle after the core reset ends
    for (int i = 0; i < 4; i++) begin
      core_reset(5 + i);
      apb_read(A_ISSUED, value, err);
      if (!err && value != 0)
        fail($sformatf("ISSUED reads %0d right after a core reset", value));
      wait_ready();
      wait_core_status(0);
    end

    // APB reset alone in mid-traffic, at several points of a counter read and of a flush
    expect_write(A_SCRATCH, 32'h1234_5678, 0);
    mode = MODE_RANDOM;
    for (int d = 0; d < 8; d++) begin
      fork
        begin
          if (d % 2 == 0)
            apb_access(0, A_RESULTS, '0, value, err, done);
          else begin
            start_flush_window();
            apb_access(1, A_CTRL, 32'h1, value, err, done);
            close_flush_window(done && !err);
          end
        end
        begin
          repeat (1 + d / 2) @(posedge pclk);
          if (d % 4 == 3)
            wait_edges(3);
          prst_drive = 1'b0;
          repeat (4 + d % 3) @(posedge pclk);
          prst_drive = 1'b1;
        end
      join
      expect_read(A_ID, {16'h5246, 8'(entries), 8'h01}, 0);
      expect_read(A_SCRATCH, 32'h0, 0);
      expect_write(A_SCRATCH, 32'h1234_5678 + d, 0);
      check_counters_live();
      wait_edges(50);
    end
    mode = MODE_IDLE;
    wait_idle();
    check_counters();

    // both resets together while traffic runs
    mode = MODE_RANDOM;
    wait_edges(100);
    fork
      core_reset(12);
      begin
        @(posedge pclk);
        prst_drive = 1'b0;
        repeat (4) @(posedge pclk);
        prst_drive = 1'b1;
      end
    join
    expect_read(A_SCRATCH, 32'h0, 0);
    wait_edges(200);
    mode = MODE_IDLE;
    wait_core_status(0);
    wait_idle();

    // test mode: both resets act straight from their pins
    rst_drive = 1'b0;
    prst_drive = 1'b0;
    repeat (6) @(posedge pclk);
    test_mode = 1'b1;
    repeat (2) @(posedge pclk);
    prst_drive = 1'b1;
    rst_drive = 1'b1;
    wait_ready();
    expect_write(A_SCRATCH, 32'h5A5A_0F0F, 0);
    expect_read(A_SCRATCH, 32'h5A5A_0F0F, 0);
    @(posedge pclk);
    prst_drive = 1'b0;
    @(posedge pclk);
    prst_drive = 1'b1;
    expect_read(A_SCRATCH, 32'h0, 0);
    mode = MODE_DIRECTED;
    write_range(6, 0, 15);
    read3(6, 0, 1, 2, 0);
    read3(6, 3, 4, 5, 0);
    wait_idle();
    core_reset(2);
    wait_ready();
    write_range(6, 16, 23);
    read3(6, 16, 17, 18, 0);
    wait_idle();
    rst_drive = 1'b0;
    prst_drive = 1'b0;
    repeat (2) @(posedge pclk);
    test_mode = 1'b0;
    repeat (6) @(posedge pclk);
    prst_drive = 1'b1;
    rst_drive = 1'b1;
    wait_ready();
    wait_core_status(0);
    final_check();
  endtask

  // RANDOM TRAFFIC
  task automatic test_random();
    logic [31:0] value;
    bit err;
    junk_enable = 1;
    valid_pct = 70 + prog_rand(25);
    for (int phase = 0; phase < 4; phase++) begin
      rnd_warp_base = prog_rand(29);
      rnd_warp_span = (phase % 2 == 0) ? 2 + prog_rand(3) : 8;
      rnd_reg_span = (phase % 2 == 0) ? 8 + prog_rand(12) : 64;
      mode = MODE_RANDOM;
      for (int i = 0; i < 4; i++) begin
        wait_edges(150);
        check_counters_live();
      end
      if (phase == 1)
        flush_cache();
      if (phase == 2) begin
        mode = MODE_IDLE;
        wait_idle();
        check_counters();
        clear_counters();
      end
    end
    mode = MODE_IDLE;
    final_check();
  endtask

  // MODEL TRACES
  task automatic test_model();
    int t;
    mode = MODE_DIRECTED;
    for (int warp = 0; warp < 2; warp++)
      write_range(warp, 0, 31);
    flush_cache();

    // conflict in flight delays the next instruction by one
    t = now() + 4;
    offer(mk(0, 0, 8, 0, 3'b011, 40, 3'b000, PORT_NONE, 0, t));
    offer(mk(0, 1, 0, 0, 3'b001, 41, 3'b000, PORT_NONE, 0, t + 1));
    wait_idle();

    // second eviction of a register whose first copy cannot drain (in-place overwrite)
    for (int d = 0; d < 4; d++) begin
      int warp = 8 + d;
      int bank = bank_of(warp, 0);
      flush_cache();
      write_range(warp, 0, entries - 1);
      offer(mk(warp, 0, 0, 0, 3'b000, 0, 0, PORT_LOAD, HOLD, 0));
      wait_operands();
      t = now() + 4;
      bank_blocker(bank, 30 + 4 * d, t);
      offer(mk(warp, 0, 0, 0, 3'b000, entries, 0, PORT_LANE, 0, t));
      release_result(warp, 0, t + 8 + d);
      for (int r = entries + 1; r < 2 * entries + 2; r++)
        offer(mk(warp, 0, 0, 0, 3'b000, r, 0, (r % 2 == 0) ? PORT_LANE : PORT_LOAD, 0, t));
      read3(warp, 0, 1, 2, 0);
      wait_idle();
      wait_edges(20);
      read3(warp, 0, entries, entries + 1, 0);
      wait_idle();
    end

    // buffer entries reused by later evictions while the first one cannot drain
    for (int d = 0; d < 3; d++) begin
      int warp = 14 + d;
      flush_cache();
      write_range(warp, 0, entries - 1);
      t = now() + 4;
      bank_blocker(bank_of(warp, 0), 40, t);
      for (int r = 0; r < 6 + d; r++)
        offer(mk(warp, 0, 0, 0, 3'b000, entries + r, 0, (r % 2 == 0) ? PORT_LANE : PORT_LOAD, d, t));
      wait_idle();
      wait_edges(40);
      for (int r = 0; r < entries + 6 + d; r += 3)
        read3(warp, r, r + 1, r + 2, 0);
      wait_idle();
    end

    // newer copy in the cache, older copy held in the buffer behind a busy bank
    for (int d = 0; d < 3; d++) begin
      int warp = 17 + d;
      int bank = bank_of(warp, 0);
      flush_cache();
      write_range(warp, 0, entries - 1);
      offer(mk(warp, 0, 0, 0, 3'b000, 0, 0, PORT_LOAD, HOLD, 0));
      wait_operands();
      t = now() + 4;
      offer(mk(warp, 0, 0, 0, 3'b000, entries, 0, PORT_LANE, 0, t));
      release_result(warp, 0, t + 6 + d);
      bank_blocker(bank, 10, t);
      for (int i = 0; i < 4; i++) begin
        offer(mk(warp, 0, 5, 6, 3'b111, 61, 0, PORT_NONE, 0, t));
        bank_blocker(bank, 3, t);
      end
      bank_blocker(bank, 10, t);
      wait_idle();
    end

    // both results and a fill choosing victims among every mix of clean and dirty entries
    for (int warp = 20; warp < 24; warp++)
      write_range(warp, 0, 31);
    for (int pattern = 0; pattern < 8; pattern++) begin
      int warp = 20 + pattern % 4;
      int clean = (pattern == 0) ? 12'hFFF : (pattern == 1) ? 12'h000 : (pattern == 2) ? 12'h0C0 :
                  (pattern == 3) ? 12'hE80 : 12'(prog_rand(4096));
      flush_cache();
      for (int r = 0; r < entries; r++) begin
        if (clean[r % 12])
          offer(mk(warp, r, 0, 0, 3'b001, 63, 3'b001, PORT_NONE, 0, 0));
        else
          write_reg(warp, r, PORT_LANE, 0);
        wait_idle();
      end
      for (int round = 0; round < 3; round++) begin
        offer(mk(warp, 0, 0, 0, 3'b000, 40 + 2 * round, 0, PORT_LANE, HOLD, 0));
        offer(mk(warp, 0, 0, 0, 3'b000, 41 + 2 * round, 0, PORT_LOAD, HOLD, 0));
        wait_operands();
        t = now() + 4;
        release_result(warp, 40 + 2 * round, t);
        release_result(warp, 41 + 2 * round, t);
        offer(mk(warp, prog_rand(entries), prog_rand(entries), 16 + prog_rand(16), 3'b111, 63, 3'b100,
                 PORT_NONE, 0, t));
        offer(mk(warp, prog_rand(entries), 16 + prog_rand(16), prog_rand(entries), 3'b111, 63, 3'b010,
                 PORT_NONE, 0, t));
        wait_idle();
      end
      for (int r = 0; r < 48; r += 3)
        read3(warp, r, r + 1, r + 2, 0);
      wait_idle();
    end

    // known data in every register of warps 24 to 27
    for (int warp = 24; warp < 28; warp++)
      write_range(warp, 0, 63);

    // both results take the two oldest clean entries in one cycle
    for (int i = 0; i < 6; i++) begin
      int warp = 24 + i % 4;
      int order = (i == 0) ? 'h379 : (i == 1) ? 'h72A : (i == 2) ? 'h07B : (i == 3) ? 'h258 : 12'(prog_rand(4096));
      int older = order[11:8] % entries;
      int newer = order[7:4] % entries;
      int third = order[3:0] % entries;
      if (older == newer || older == third || newer == third)
        continue;
      load_entries(warp, 12'hFFF);
      touch(warp, older);
      touch(warp, newer);
      touch(warp, third);
      for (int r = 0; r < entries; r++)
        if (r != older && r != newer && r != third)
          touch(warp, r);
      offer(mk(warp, 0, 0, 0, 3'b000, 48, 0, PORT_LANE, HOLD, 0));
      offer(mk(warp, 0, 0, 0, 3'b000, 49, 0, PORT_LOAD, HOLD, 0));
      wait_operands();
      wait_edges(4);
      t = now() + 4;
      release_result(warp, 48, t);
      release_result(warp, 49, t);
      wait_idle();
      for (int r = 0; r < entries; r++)
        probe(warp, r, r != older && r != newer);
      probe(warp, 48, 1);
      probe(warp, 49, 1);
      wait_idle();
    end

    // Entry 7 (the last of eight) is one of the two oldest clean entries and every other entry is tried as
    // the third oldest, because the second clean choice must look past exactly one older entry.
    for (int i = 0; i < 2 * 12 * 12 && entries >= 8; i++) begin
      int older = (i % 2 == 0) ? (i / 2) % 12 : 7;
      int newer = (i % 2 == 0) ? 7 : (i / 2) % 12;
      int third = i / 24;
      if (older >= entries || newer >= entries || third >= entries || older == newer || third == older ||
          third == newer)
        continue;
      flush_cache();
      for (int r = 0; r < entries; r++)
        offer(mk(29, r, 0, 0, 3'b001, 63, 3'b001, PORT_NONE, 0, 0));
      offer(mk(29, 0, 0, 0, 3'b000, 48, 0, PORT_LANE, HOLD, 0));
      offer(mk(29, 0, 0, 0, 3'b000, 49, 0, PORT_LOAD, HOLD, 0));
      touch(29, older);
      touch(29, newer);
      touch(29, third);
      for (int r = 0; r < entries; r++)
        if (r != older && r != newer && r != third)
          touch(29, r);
      wait_operands();
      wait_edges(4);
      t = now() + 4;
      release_result(29, 48, t);
      release_result(29, 49, t);
      wait_idle();
      for (int r = 0; r < entries; r++)
        probe(29, r, r != older && r != newer);
      wait_idle();
    end

    // a fill that may not take a dirty entry while a result takes the oldest one
    for (int variant = 0; variant < 6; variant++) begin
      int warp = 24 + variant % 4;
      load_entries(warp, 12'h007);
      for (int r = 3; r < entries - 1; r++)
        if (variant < 3 || r != 3)
          touch(warp, r);
      for (int r = 0; r < 3; r++)
        touch(warp, r);
      offer(mk(warp, 0, 0, 0, 3'b000, 48, 0, PORT_LANE, HOLD, 0));
      offer(mk(warp, 0, 0, 0, 3'b000, 49, 0, PORT_LOAD, HOLD, 0));
      wait_operands();
      wait_edges(4);
      t = now() + 4;
      release_result(warp, 48, t);
      release_result(warp, 49, t);
      offer(mk(warp, 20, 0, 0, 3'b001, 63, 3'b001, PORT_NONE, 0, t + variant % 3 - 1));
      wait_idle();
      wait_edges(20);
      probe(warp, 20, 1);
      for (int r = 0; r < entries; r += 3)
        read3(warp, r, r + 1, r + 2, 0);
      read3(warp, 20, 48, 49, 0);
      wait_idle();
    end

    // dirty victims into a buffer whose banks stay busy
    for (int d = 0; d < 3; d++) begin
      int warp = 24 + d;
      load_entries(warp, 12'h000);
      for (int i = 0; i < 8; i++)
        offer(mk(warp, 0, 0, 0, 3'b000, 48 + i, 0, (i % 2 == 0) ? PORT_LANE : PORT_LOAD, HOLD, 0));
      wait_operands();
      t = now() + 4;
      bank_blocker(bank_of(warp, 0), 40, t);
      for (int i = 0; i < 8; i++)
        release_result(warp, 48 + i, t + 4 + d * i);
      wait_idle();
      wait_edges(20);
      for (int r = 0; r < entries; r += 3)
        read3(warp, r, r + 1, r + 2, 0);
      for (int r = 48; r < 56; r += 3)
        read3(warp, r, r + 1, r + 2, 0);
      wait_idle();
    end

    // dirty victims of one bank into a buffer while that bank stays busy
    for (int d = 0; d < 3; d++) begin
      int warp = 24 + d;
      flush_cache();
      for (int i = 0; i < entries; i++)
        write_reg(warp, 8 * (i % 8) + i / 8, PORT_LANE, 0);
      wait_idle();
      for (int i = 0; i < 12; i++)
        offer(mk(warp, 0, 0, 0, 3'b000, 2 + i + 2 * (i / 6), 0, (i % 2 == 0) ? PORT_LANE : PORT_LOAD, HOLD, 0));
      wait_operands();
      t = now() + 4;
      bank_blocker(bank_of(warp, 0), 60, t);
      for (int i = 0; i < 12; i++)
        release_result(warp, 2 + i + 2 * (i / 6), t + 4 + d * i);
      wait_idle();
      wait_edges(20);
      for (int r = 0; r < 30; r += 3)
        read3(warp, r, r + 1, r + 2, 0);
      for (int r = 32; r < 64; r += 8)
        read3(warp, r, r + 1, r + 2, 0);
      wait_idle();
    end

    // a reader right after a result whose register still has an older copy in the buffer
    for (int d = 0; d < 12; d++) begin
      int warp = 24 + d % 4;
      int bank = bank_of(warp, 0);
      int ahead = 10 + d % 4;
      load_entries(warp, 12'h000);
      offer(mk(warp, 0, 0, 0, 3'b000, 0, 0, PORT_LOAD, HOLD, 0));
      offer(mk(warp, 0, 0, 0, 3'b000, 48, 0, PORT_LANE, HOLD, 0));
      wait_operands();
      t = now() + 4;
      bank_blocker(bank, ahead, t);
      offer(mk(warp, 0, 32, 1, 3'b111, 62, 3'b000, PORT_NONE, 0, t));
      bank_blocker(bank, 12, t);
      release_result(warp, 48, t + 2);
      release_result(warp, 0, t + ahead - 1 - d / 4);
      wait_idle();
      read3(warp, 0, 1, 2, 0);
      wait_idle();
    end

    // fills and results churning over a few registers
    rnd_warp_base = 2;
    rnd_warp_span = 1;
    rnd_reg_span = 10;
    junk_enable = 1;
    mode = MODE_RANDOM;
    wait_edges(1200);
    mode = MODE_IDLE;
    final_check();
  endtask

  // LANE RESULT QUEUE
  // Each lane instruction reads three registers in distinct banks from 0 to 23 of its warp and writes one of
  // 24 to 63, so a stream of up to 320 never waits for its own results.
  task automatic lane_stream(input int first_warp, input int count, input int at);
    for (int i = 0; i < count; i++) begin
      int warp = first_warp + i % 8;
      int r = (3 * (i / 8)) % 24;
      offer(mk(warp, r, r + 1, r + 2, 3'b111, 24 + (i / 8) % 40, 3'b000, PORT_LANE, lane_latency - 1, at));
    end
  endtask

  task automatic test_lanes();
    int t;
    int issued_start;
    real rate;
    mode = MODE_DIRECTED;
    for (int warp = 8; warp < 24; warp++)
      write_range(warp, 0, 23);
    for (int variant = 0; variant < 2; variant++) begin
      flush_cache();
      write_range(6 + variant, 40, 39 + entries);

      // load returns queued at the load unit, offered with ldr_valid held
      for (int i = 0; i < 64; i++)
        offer(mk(4 + variant, 0, 0, 0, 3'b000, i, 0, PORT_LOAD, HOLD, 0));
      wait_operands();
      t = now() + 4;
      for (int i = 0; i < 64; i++)
        release_result(4 + variant, i, t);

      clear_port_maxima();
      lane_fixed = 1;
      issued_start = tot_issued;
      lane_stream(8 + 8 * variant, 320, t);
      if (variant == 0) begin
        wait_operands();
        rate = real'(tot_issued - issued_start) / real'(last_accept_edge - t + 1);
        $display("lanes: L=%0d, lane queue max %0d (bound %0d), lane results outstanding max %0d, issue rate %0.4f",
                 lane_latency, lane_queue_max, queue_bound(), lane_count_max, rate);
        $display("lanes: lane waits max %0d consecutive and %0d since lres_valid was 0, %0d cycles held by that rule",
                 lane_run_max, lane_total_max, held_after_third);
        $display("lanes: load waits max %0d consecutive, lane results ahead of a waiting load max %0d",
                 load_run_max, lane_before_load_max);
        $display("lanes: %0d cycles with iss_ready 0 after 15 or more lane results were outstanding", lane_limit_holds);
        if (lane_count_max < 15 || lane_limit_holds == 0)
          fail($sformatf("lane results outstanding reached only %0d, the limit was not exercised", lane_count_max));
      end else begin
        // flush with lane traffic in flight
        wait_edges(60);
        flush_gap_max = 0;
        flush_queue_max = 0;
        flush_measure = 1;
        flush_cache();
        wait_edges(12);
        flush_measure = 0;
        $display("lanes: flush stopped issue for %0d edges, %0d instructions still delivered operands, lane queue max %0d",
                 flush_gap_max - 1, flush_inflight, flush_queue_max);
        $display("lanes: flush variant, lane queue max %0d over the run, lane results outstanding max %0d",
                 lane_queue_max, lane_count_max);
        if (flush_gap_max < 10)
          fail($sformatf("the flush held issue for only %0d edges", flush_gap_max - 1));
        if (flush_inflight > ((fault == "inflight") ? 2 : 7))
          fail($sformatf("%0d accepted instructions delivered operands after issue stopped for the flush", flush_inflight));
      end
      wait_idle();
      lane_fixed = 0;
    end
    final_check();
  endtask

  // FORCED DRAIN
  // Every cache entry holds a dirty register of one bank, and a stream of readers misses on that bank in every
  // cycle, so evicted entries cannot drain until issue gives up a cycle.
  task automatic drain_round(input int bank, input bit skid);
    int t;
    int reg_count;
    int other = (bank + 4) % 8;
    flush_cache();
    reg_count = 0;
    for (int warp = 24; warp < 26 && reg_count < entries; warp++)
      for (int j = 0; j < 8 && reg_count < entries; j++) begin
        write_reg(warp, (bank - warp + 64) % 8 + 8 * j, (j % 2 == 0) ? PORT_LANE : PORT_LOAD, 0);
        reg_count++;
      end
    wait_idle();
    for (int i = 0; i < 8; i++)
      offer(mk(26, 0, 0, 0, 3'b000, i, 0, (i % 2 == 0) ? PORT_LANE : PORT_LOAD, HOLD, 0));
    wait_operands();

    t = now() + 4;
    for (int i = 0; i < 48; i++) begin
      int warp = 28 + (i % 4);
      int r = (bank - warp + 64 + 8 * (i % 8)) % 64;
      instr_t ins;
      if (skid && i % 4 == 3) begin
        int c = (other - warp + 64) % 8 + 8 * ((i / 4) % 4);
        ins = mk(warp, r, c, c + 32, 3'b111, 63, 3'b000, PORT_NONE, 0, t);
        ins.k_fixed = 3'b101;
      end else begin
        ins = mk(warp, r, (r + 1) % 64, (r + 2) % 64, 3'b111, 63, 3'b000, PORT_NONE, 0, t);
        ins.k_fixed = 3'b100;
      end
      offer(ins);
    end
    for (int i = 0; i < 8; i++)
      release_result(26, i, t + 6 + i);
    wait_edges(4);
    drain_measure = 1;
    wait_operands();
    drain_measure = 0;
    wait_idle();
    wait_edges(20);
    for (int warp = 24; warp < 27; warp++)
      for (int r = 0; r < 64; r += 8)
        read3(warp, r, r + 1, r + 2, 0);
    wait_idle();
  endtask

  task automatic throughput_phase(input string name, input int hits);
    int t;
    int issued_start;
    int lanes_start;
    real rate;
    real lane_rate;
    flush_cache();
    write_range(11, 0, entries - 1);
    t = now() + 4;
    for (int i = 0; i < 1000; i++) begin
      if (hits)
        offer(mk(11, 0, 1, 2, 3'b111, 12 + i % 52, 3'b111, PORT_LANE, lane_latency - 1, t));
      else begin
        int warp = 16 + i % 8;
        int r = (3 * (i / 8)) % 24;
        offer(mk(warp, r, r + 1, r + 2, 3'b111, 24 + (i / 8) % 40, 3'b000, PORT_LANE, lane_latency - 1, t));
      end
    end
    wait_edges(3);
    clear_port_maxima();
    lane_fixed = 1;
    issued_start = tot_issued;
    lanes_start = tot_results;
    wait_operands();
    rate = real'(tot_issued - issued_start) / real'(last_accept_edge - t + 1);
    lane_rate = real'(lane_taken_count) / real'(last_accept_edge - t + 1);
    $display("drain: %s, issue rate %0.4f over %0d cycles, lane results %0.4f per cycle, lane queue max %0d, outstanding max %0d",
             name, rate, last_accept_edge - t + 1, lane_rate, lane_queue_max, lane_count_max);
    if (rate < 0.99)
      fail($sformatf("issue rate %0.4f with %s and a dirty victim every cycle, below 0.99", rate, name));
    wait_idle();
    lane_fixed = 0;
  endtask

  // BUFFER RELEASE
  // Every cache entry holds a dirty register and a stream of readers keeps the victims' bank closed, so the buffer
  // fills while one victim is read back through a forward. A result port may only be made ready against an entry
  // that really leaves, so a wrong count loses a write-back and the register reads stale from its bank.
  // With conflict set, the forwarded victim lies in the other bank row, which the stream closes only up to the
  // forward, and a reader with three sources in one bank follows it.
  task automatic release_round(input int bank, input int victim, input int position, input bit conflict);
    int t;
    int other = (bank + 4) % 8;
    int victims [$];
    flush_cache();
    for (int i = 0; i < entries; i++) begin
      int warp = 24 + i / 8;
      int r = (((conflict && i == victim) ? other : bank) - warp + 64) % 8 + 8 * (i % 8);
      write_reg(warp, r, (i % 2 == 0) ? PORT_LANE : PORT_LOAD, 0);
      victims.push_back(idx_of(warp, r));
    end
    wait_idle();
    for (int i = 0; i < 8; i++)
      offer(mk(26, 0, 0, 0, 3'b000, i, 0, (i % 2 == 0) ? PORT_LANE : PORT_LOAD, HOLD, 0));
    wait_operands();

    t = now() + 4;
    for (int i = 0; i < 40; i++) begin
      int warp = 28 + (i % 4);
      int r = (bank - warp + 64 + 8 * (i % 8)) % 64;
      int c = (other - warp + 64 + 8 * (i % 8)) % 64;
      if (i == position)
        offer(mk(victims[victim] / 64, victims[victim] % 64, 0, 0, 3'b001, 63, 3'b000, PORT_NONE, 0, t));
      if (conflict && i == position + 1)
        offer(mk(warp, r, (r + 8) % 64, (r + 16) % 64, 3'b111, 63, 3'b000, PORT_NONE, 0, t));
      else if (conflict && i < position)
        offer(mk(warp, r, c, (r + 1) % 64, 3'b111, 63, 3'b000, PORT_NONE, 0, t));
      else
        offer(mk(warp, r, (r + 1) % 64, (r + 2) % 64, 3'b111, 63, 3'b000, PORT_NONE, 0, t));
    end
    for (int i = 0; i < 8; i++)
      release_result(26, i, t + 6 + i);
    wait_idle();

    // every victim and every result, after the buffer has drained
    wait_edges(20);
    foreach (victims[i])
      offer(mk(victims[i] / 64, victims[i] % 64, 0, 0, 3'b001, 63, 3'b000, PORT_NONE, 0, 0));
    read3(26, 0, 1, 2, 0);
    read3(26, 3, 4, 5, 0);
    read3(26, 6, 7, 0, 0);
    wait_idle();
  endtask

  task automatic test_drain();
    int plain_runs = 0;
    int skid_runs = 0;
    mode = MODE_DIRECTED;
    for (int warp = 24; warp < 32; warp++)
      write_range(warp, 0, 63);
    for (int warp = 16; warp < 24; warp++)
      write_range(warp, 0, 23);
    write_range(11, 0, 63);

    for (int variant = 0; variant < 8; variant++) begin
      clear_port_maxima();
      drain_round(variant, variant % 2);
      $display("drain: bank %0d, conflicts %0d, %0d stalls from a full buffer, %0d cycles, longest %0d", variant,
               variant % 2, bubble_runs, bubble_cycles, bubble_run_max);
      if (variant % 2)
        skid_runs += bubble_runs;
      else
        plain_runs += bubble_runs;
    end
    if (fault == "bubble")
      plain_runs = 0;
    if (plain_runs == 0 || skid_runs == 0)
      fail($sformatf("full write-back buffer not reached (%0d and %0d bubbles)", plain_runs, skid_runs));

    // forward in its last read cycle while the buffer is one entry short
    for (int victim = 0; victim < 5; victim++)
      for (int position = 9; position <= 12; position++)
        release_round((victim + position) % 8, victim, position, 0);

    // forward of a drained entry while a conflict starts its second round
    for (int victim = 0; victim < 6; victim++)
      for (int position = 11; position <= 13; position++)
        release_round((victim + position) % 8, victim, position, 1);

    // one dirty victim per cycle
    throughput_phase("sources hit", 1);
    throughput_phase("sources miss in distinct banks", 0);
    final_check();
  endtask

  // CORE RESET AT THE PORTS
  task automatic reset_traffic_round(input int round);
    int t;
    int warp = 6 + round;
    for (int i = 0; i < 24; i++)
      offer(mk(warp, 0, 0, 0, 3'b000, i, 0, (i % 2 == 0) ? PORT_LANE : PORT_LOAD, HOLD, 0));
    wait_operands();
    t = now() + 2;
    for (int i = 0; i < 24; i++)
      release_result(warp, i, t + ((i < 12) ? 0 : 2));
    for (int i = 0; i < 120; i++) begin
      int w = i % 4;
      int r = (3 * (i / 4)) % 24;
      offer(mk(w, r, r + 1, r + 2, 3'b111, 24 + (i / 4) % 40, 3'b000, (i % 3 == 0) ? PORT_LANE : PORT_NONE, 1, t));
    end
    wait_edges(6 + round);
    core_reset(4 + round % 3);
    wait_idle();
  endtask

  task automatic test_corereset();
    logic [31:0] value;
    bit err;
    bit done;
    int expected;
    int outcome_err;
    int outcome_data;
    int rise;
    mode = MODE_DIRECTED;
    for (int warp = 0; warp < 4; warp++)
      write_range(warp, 0, 23);
    flush_cache();

    // valid held on every port through the first edges of a core reset and after it
    for (int round = 0; round < 6; round++)
      reset_traffic_round(round);
    $display("corereset: transfers at the first three reset edges: issue %0d, lane %0d, load %0d, all dropped",
             low_edge_transfers[0], low_edge_transfers[1], low_edge_transfers[2]);
    if (low_edge_transfers[0] == 0 || low_edge_transfers[1] == 0 || low_edge_transfers[2] == 0)
      fail("no transfer at the first edges of a core reset on some port");
    wait_core_status(0);
    check_counters();

    // counter read started just before a long core reset
    outcome_err = 0;
    outcome_data = 0;
    for (int d = 0; d < 6; d++) begin
      read3(d % 4, d, d + 1, d + 2, 0);
      wait_idle();
      wait_edges(100);
      expected = cnt_issued;
      fork
        apb_read(A_ISSUED, value, err);
        begin
          wait_edges(2 + 3 * d);
          core_reset(200);
        end
      join
      if (err)
        outcome_err++;
      else if (value != expected)
        fail($sformatf("ISSUED read across a long core reset returned %0d, expected %0d", value, expected));
      else
        outcome_data++;
      wait_ready();
      wait_core_status(0);
    end
    $display("corereset: read before a long reset: %0d errors, %0d snapshots, %0d deadlines, latest %0.2f ns early",
             outcome_err, outcome_data, apb_deadline_hits, -apb_end_late_max);
    if (apb_deadline_hits == 0)
      fail("no access was open at a core reset edge");

    // short core reset around the acknowledge of a counter read
    outcome_err = 0;
    outcome_data = 0;
    for (int d = 0; d < 16; d++) begin
      int start;
      read3(d % 4, d, d + 1, d + 2, 0);
      wait_idle();
      wait_edges(90);
      expected = cnt_issued;
      fork
        apb_read(A_ISSUED, value, err);
        begin
          wait_edges(20 + 3 * d);
          core_reset(4);
        end
      join
      if (err)
        outcome_err++;
      else if (value != expected)
        fail($sformatf("ISSUED read across a short core reset at %0d returned %0d, expected %0d", d, value, expected));
      else
        outcome_data++;

      // the request left over is not served again
      wait_ready();
      rise = now();
      wait_core_status(0);
      wait_edges(90);
      expect_read(A_ISSUED, 32'h0, 0);
      start = now();
      read_counter(A_CYCLES, expected);
      if (expected < start - rise - 40 || expected > now() - rise + 8)
        fail($sformatf("CYCLES reads %0d after a core reset, expected about %0d", expected, start - rise));
    end
    $display("corereset: read around the acknowledge: %0d errors, %0d whole snapshots", outcome_err, outcome_data);
    if (outcome_err == 0 || outcome_data == 0)
      fail("the reset sweep did not give both outcomes");

    // flush pending at a core reset
    outcome_err = 0;
    outcome_data = 0;
    for (int d = 0; d < 8; d++) begin
      write_range(4 + d % 2, 0, entries + 4);
      fork
        begin
          start_flush_window();
          apb_access(1, A_CTRL, 32'h1, value, err, done);
          close_flush_window(done && !err && rst_n);
        end
        begin
          wait_edges(8 + 6 * d);
          core_reset(4 + d % 3);
        end
      join
      if (!done)
        fail("flush write across a core reset did not end");
      else if (err)
        outcome_err++;
      else
        outcome_data++;
      wait_ready();
      wait_core_status(0);
      write_range(4 + d % 2, 0, 5);
      flush_cache();
      check_counters();
    end
    $display("corereset: flush across a core reset: %0d errors, %0d completed", outcome_err, outcome_data);
    final_check();
  endtask

  // MAIN
  initial begin
    cnt_issued = 0;
    cnt_results = 0;
    cnt_sources = 0;
    cnt_k = 0;
    cnt_stall_edges = 0;
    tot_issued = 0;
    tot_checked = 0;
    tot_results = 0;
    tot_apb = 0;
    tot_data_checks = 0;
    cov_holdoff = 0;
    cov_stall = 0;
    k_exact_checks = 0;
    flush_open = 0;
    mode = MODE_IDLE;
    hold_valid = 0;
    junk_enable = 0;
    valid_pct = 85;
    last_out = 0;
    measure = 0;
    offered = 0;
    accepted_measured = 0;
    max_latency_free = 0;
    wl_rr = 0;
    rnd_warp_base = 0;
    rnd_warp_span = 4;
    rnd_reg_span = 16;
    entries = 8;
    lane_wait_run = 0;
    lane_wait_total = 0;
    load_wait_run = 0;
    lane_before_load = 0;
    held_after_third = 0;
    idle_edges = '0;
    alone_ready = PORT_NONE;
    turn_checks = 0;
    lane_count = 0;
    lane_count_prev = 0;
    stall_run = 0;
    last_conflict_edge = -10;
    lane_fixed = 0;
    lane_latency = 3;
    lane_queue = 0;
    flush_measure = 0;
    drain_measure = 0;
    bubble_open = 0;
    last_accept_edge = 0;
    inflight_last_accept = 0;
    reset_length = 0;
    low_edge_accepts = 0;
    apb_deadline = 0.0;
    apb_end_late_max = -1.0e9;
    apb_deadline_hits = 0;
    for (int i = 0; i < 3; i++)
      low_edge_transfers[i] = 0;
    clear_port_maxima();
    wait_count[0] = 0;
    wait_count[1] = 0;
    for (int i = 0; i < 3; i++)
      cov_conflict_k[i] = 0;
    for (int i = 0; i < NREG; i++) begin
      golden[i] = '0;
      known[i] = 0;
      touched[i] = 0;
      dirty_now[i] = 0;
      dirty_new[i] = 0;
      cached_now[i] = 0;
      cached_new[i] = 0;
      res_pending[i] = 0;
      res_ready[i] = 0;
      res_at[i] = HOLD;
    end
    wl_fallback = 0;
    for (int w = 0; w < 32; w++) begin
      wl_step[w] = 0;
      wl_iteration[w] = 0;
    end

    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("max_errors=%d", max_errors))
      max_errors = 1;
    if (!$value$plusargs("inject=%d", inject))
      inject = 0;
    if (!$value$plusargs("fault=%s", fault))
      fault = "";
    if (!$value$plusargs("lane_latency=%d", lane_latency))
      lane_latency = 3;
    core_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 17);
    prog_state = 64'hD1B5_4A32_D192_ED03 ^ (64'(seed) << 23);
    for (int i = 0; i < 4; i++) begin
      core_state = xorshift(core_state);
      prog_state = xorshift(prog_state);
    end

    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    iss_valid = 1'b0;
    junk_issue();
    lres_valid = 1'b0;
    lres_warp = '0;
    lres_reg = '0;
    lres_data = '0;
    ldr_valid = 1'b0;
    ldr_warp = '0;
    ldr_reg = '0;
    ldr_data = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;

    power_up();
    read_id();
    if (test_name != "workload" && test_name != "stalls" && test_name != "bypass" && test_name != "apb" &&
        test_name != "resets" && test_name != "random" && test_name != "model" && test_name != "lanes" &&
        test_name != "drain" && test_name != "corereset" && test_name != "apbreset") begin
      fail($sformatf("unknown test %s", test_name));
      finish_bench();
    end
    started = 1;
  end

  // Each test runs in its own process, which keeps the simulator's generated code small.
  initial begin
    wait (started);
    if (test_name == "workload") begin
      test_workload();
      finish_bench();
    end
  end

  initial begin
    wait (started);
    if (test_name == "stalls") begin
      test_stalls();
      finish_bench();
    end
  end

  initial begin
    wait (started);
    if (test_name == "bypass") begin
      test_bypass();
      finish_bench();
    end
  end

  initial begin
    wait (started);
    if (test_name == "apb") begin
      test_apb();
      finish_bench();
    end
  end

  initial begin
    wait (started);
    if (test_name == "resets") begin
      test_resets();
      finish_bench();
    end
  end

  initial begin
    wait (started);
    if (test_name == "random") begin
      test_random();
      finish_bench();
    end
  end

  initial begin
    wait (started);
    if (test_name == "model") begin
      test_model();
      finish_bench();
    end
  end

  initial begin
    wait (started);
    if (test_name == "lanes") begin
      test_lanes();
      finish_bench();
    end
  end

  initial begin
    wait (started);
    if (test_name == "drain") begin
      test_drain();
      finish_bench();
    end
  end

  initial begin
    wait (started);
    if (test_name == "corereset") begin
      test_corereset();
      finish_bench();
    end
  end

  initial begin
    wait (started);
    if (test_name == "apbreset") begin
      test_apbreset();
      finish_bench();
    end
  end

  // WATCHDOG
  initial begin
    #200us;
    fail("watchdog: run did not end in 200 us");
    finish_bench();
  end

endmodule
