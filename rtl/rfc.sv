// Operand register cache and banked vector register file of a shader core.
module rfc #(
  parameter int ENTRIES = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic         iss_valid,
  output logic         iss_ready,
  input  logic [4:0]   iss_warp,
  input  logic [5:0]   iss_src0,
  input  logic [5:0]   iss_src1,
  input  logic [5:0]   iss_src2,
  input  logic [2:0]   iss_src_en,
  input  logic [5:0]   iss_dst,
  input  logic [2:0]   iss_reuse,
  input  logic         iss_lane,      // result returns on the lane port

  output logic         opnd_valid,
  output logic [4:0]   opnd_warp,
  output logic [5:0]   opnd_dst,
  output logic [255:0] opnd_data0,
  output logic [255:0] opnd_data1,
  output logic [255:0] opnd_data2,

  input  logic         lres_valid,
  output logic         lres_ready,
  input  logic [4:0]   lres_warp,
  input  logic [5:0]   lres_reg,
  input  logic [255:0] lres_data,

  input  logic         ldr_valid,
  output logic         ldr_ready,
  input  logic [4:0]   ldr_warp,
  input  logic [5:0]   ldr_reg,
  input  logic [255:0] ldr_data,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0]  scan_in,       // chains are stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [16:0]  scan_out
);

  // RESET SYNCHRONIZERS
  logic rst_core_sync;
  logic rst_apb_sync;
  logic rst_core_late;
  logic rst_apb_late;
  logic rst_core_test;
  logic rst_core_func;
  logic rst_port_func;
  logic rst_apb_test;
  logic rst_apb_func;
  logic rst_pport_func;
  logic rst_port_n;      // ready flops of the core ports
  logic rst_core_n;
  logic rst_pport_n;     // response flops of the APB port
  logic rst_apb_n;

  rfc_sync #(.WIDTH(1)) u_rst_core_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (rst_core_sync)
  );

  rfc_sync #(.WIDTH(1)) u_rst_apb_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (presetn),
    .q     (rst_apb_sync)
  );

  // The ports close one edge before the logic behind them is reset, so a
  // transfer is never taken at the edge that resets its input register.
  always_ff @(posedge clk) begin
    rst_core_late <= rst_core_sync;
  end

  always_ff @(posedge pclk) begin
    rst_apb_late <= rst_apb_sync;
  end

  // Scan controls reset directly from the pins in test mode. Each reset is an
  // AND of a pin term and a synchronized term, and synthesis keeps the terms
  // apart, so that test_mode = 0 alone blocks the raw pin in function mode.
  assign rst_core_test = rst_n | !test_mode;
  assign rst_core_func = rst_core_late | test_mode;
  assign rst_port_func = rst_core_sync | test_mode;
  assign rst_core_n = rst_core_test & rst_core_func;
  assign rst_port_n = rst_core_test & rst_port_func;

  assign rst_apb_test = presetn | !test_mode;
  assign rst_apb_func = rst_apb_late | test_mode;
  assign rst_pport_func = rst_apb_sync | test_mode;
  assign rst_apb_n = rst_apb_test & rst_apb_func;
  assign rst_pport_n = rst_apb_test & rst_pport_func;

  assign scan_out = '0;

  // BANKS
  logic [7:0]         bank_read;
  logic [7:0]         bank_write;
  logic [7:0][7:0]    bank_row;
  logic [7:0][255:0]  bank_wdata;
  logic [7:0][255:0]  bank_rdata;

  rfc_bank u_bank [7:0] (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .scan_en    (scan_en),
    .read_next  (bank_read),
    .write_next (bank_write),
    .row_next   (bank_row),
    .wdata      (bank_wdata),
    .rdata      (bank_rdata)
  );

  // APB REGISTERS AND CROSSING
  logic        cdc_req;
  logic [3:0]  cdc_cmd;
  logic        cdc_ack;
  logic [31:0] cdc_rdata;
  logic        cdc_core_reset;
  logic        flush_req;
  logic        flush_done;
  logic        ev_issue;
  logic [1:0]  ev_hits;
  logic [1:0]  ev_misses;
  logic [1:0]  ev_results;
  logic        ev_evict;
  logic        ev_stall;
  logic        ev_conflict;

  rfc_apb #(.ENTRIES(ENTRIES)) u_apb (
    .pclk           (pclk),
    .rst_apb_n      (rst_apb_n),
    .rst_port_n     (rst_pport_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .cdc_req        (cdc_req),
    .cdc_cmd        (cdc_cmd),
    .cdc_ack        (cdc_ack),
    .cdc_rdata      (cdc_rdata),
    .cdc_core_reset (cdc_core_reset)
  );

  rfc_cdc u_cdc (
    .clk            (clk),
    .rst_core_n     (rst_core_n),
    .cdc_req        (cdc_req),
    .cdc_cmd        (cdc_cmd),
    .cdc_ack        (cdc_ack),
    .cdc_rdata      (cdc_rdata),
    .cdc_core_reset (cdc_core_reset),
    .flush_req      (flush_req),
    .flush_done     (flush_done),
    .ev_issue       (ev_issue),
    .ev_hits        (ev_hits),
    .ev_misses      (ev_misses),
    .ev_results     (ev_results),
    .ev_evict       (ev_evict),
    .ev_stall       (ev_stall),
    .ev_conflict    (ev_conflict)
  );

  // TAG LOOKUP AND CONTROL
  // Six buffer entries keep issue at one per cycle when every result takes a
  // dirty victim and a drain waits behind a read of its bank.
  localparam int WBB_ENTRIES = 6;

  logic [2:0][7:0]              slot_bank;
  logic [2:0][7:0]              slot_row;
  logic [2:0]                   slot_read;
  logic [2:0][1:0]              slot_round;
  logic [1:0]                   rounds;
  logic [2:0]                   round_read;
  logic [7:0]                   tg_banks;
  logic [WBB_ENTRIES-1:0][10:0] buf_tag;
  logic [WBB_ENTRIES-1:0]       buf_live;
  logic [WBB_ENTRIES-1:0]       buf_free;
  logic [WBB_ENTRIES-1:0]       buf_release;
  logic [WBB_ENTRIES-1:0]       buf_release_next;
  logic [WBB_ENTRIES-1:0]       buf_hold_later;
  logic                         buf_full;
  logic                         buf_alloc;
  logic [10:0]                  buf_alloc_tag;
  logic [WBB_ENTRIES-1:0]       buf_kill;
  logic [WBB_ENTRIES-1:0]       buf_hold;
  logic                         victim_valid;
  logic [ENTRIES-1:0]           victim_read;
  logic [2:0][ENTRIES-1:0]      hit_read;
  logic                         lres_take;
  logic                         ldr_take;
  logic [ENTRIES-1:0]           lres_write;
  logic [ENTRIES-1:0]           ldr_write;
  logic [ENTRIES-1:0]           fill_write;
  logic [2:0]                   stage1_load;
  logic [2:0]                   stage1_fill;
  logic [2:0]                   stage2_load;
  logic [2:0]                   stage2_fill;
  logic [2:0]                   stage2_save;
  logic [2:0][7:0]              xb_bank_sel;
  logic [2:0]                   xb_stage_sel;
  logic [2:0][WBB_ENTRIES-1:0]  xb_buf_sel;
  logic [7:0]                   xb_fill_bank;
  logic                         xb_out;
  logic [4:0]                   xb_warp;
  logic [5:0]                   xb_dst;

  rfc_tag #(
    .ENTRIES     (ENTRIES),
    .WBB_ENTRIES (WBB_ENTRIES)
  ) u_tag (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .rst_port_n    (rst_port_n),
    .iss_valid     (iss_valid),
    .iss_ready     (iss_ready),
    .iss_warp      (iss_warp),
    .iss_src0      (iss_src0),
    .iss_src1      (iss_src1),
    .iss_src2      (iss_src2),
    .iss_src_en    (iss_src_en),
    .iss_dst       (iss_dst),
    .iss_reuse     (iss_reuse),
    .iss_lane      (iss_lane),
    .lres_valid    (lres_valid),
    .lres_ready    (lres_ready),
    .lres_warp     (lres_warp),
    .lres_reg      (lres_reg),
    .ldr_valid     (ldr_valid),
    .ldr_ready     (ldr_ready),
    .ldr_warp      (ldr_warp),
    .ldr_reg       (ldr_reg),
    .slot_bank     (slot_bank),
    .slot_row      (slot_row),
    .slot_read     (slot_read),
    .slot_round    (slot_round),
    .rounds        (rounds),
    .round_read    (round_read),
    .tg_banks      (tg_banks),
    .buf_tag       (buf_tag),
    .buf_live      (buf_live),
    .buf_free      (buf_free),
    .buf_release   (buf_release),
    .buf_release_next (buf_release_next),
    .buf_full      (buf_full),
    .buf_alloc     (buf_alloc),
    .buf_alloc_tag (buf_alloc_tag),
    .buf_kill      (buf_kill),
    .buf_hold      (buf_hold),
    .buf_hold_later (buf_hold_later),
    .victim_valid  (victim_valid),
    .victim_read   (victim_read),
    .hit_read      (hit_read),
    .lres_take     (lres_take),
    .ldr_take      (ldr_take),
    .lres_write    (lres_write),
    .ldr_write     (ldr_write),
    .fill_write    (fill_write),
    .stage1_load   (stage1_load),
    .stage1_fill   (stage1_fill),
    .stage2_load   (stage2_load),
    .stage2_fill   (stage2_fill),
    .stage2_save   (stage2_save),
    .xb_bank_sel   (xb_bank_sel),
    .xb_stage_sel  (xb_stage_sel),
    .xb_buf_sel    (xb_buf_sel),
    .xb_fill_bank  (xb_fill_bank),
    .xb_out        (xb_out),
    .xb_warp       (xb_warp),
    .xb_dst        (xb_dst),
    .flush_req     (flush_req),
    .flush_done    (flush_done),
    .ev_issue      (ev_issue),
    .ev_hits       (ev_hits),
    .ev_misses     (ev_misses),
    .ev_results    (ev_results),
    .ev_evict      (ev_evict),
    .ev_stall      (ev_stall),
    .ev_conflict   (ev_conflict)
  );

  // BANK ARBITER
  // Each bank row (banks 0 to 3 north, 4 to 7 south) has its own drain and
  // write data register
  localparam int GROUPS = 2;

  logic [GROUPS-1:0]         drain;
  logic [GROUPS-1:0][7:0]    drain_bank;
  logic [GROUPS-1:0][7:0]    drain_row;
  logic [GROUPS-1:0][255:0]  group_wdata;

  rfc_arb #(.GROUPS(GROUPS)) u_arb (
    .slot_read  (slot_read),
    .slot_bank  (slot_bank),
    .slot_row   (slot_row),
    .slot_round (slot_round),
    .rounds     (rounds),
    .round_read (round_read),
    .drain      (drain),
    .drain_bank (drain_bank),
    .drain_row  (drain_row),
    .bank_read  (bank_read),
    .bank_write (bank_write),
    .bank_row   (bank_row)
  );

  // WRITE-BACK BUFFER
  logic [255:0]                  victim_data;
  logic [WBB_ENTRIES-1:0][255:0] buf_data;

  rfc_wbb #(
    .WBB_ENTRIES (WBB_ENTRIES),
    .GROUPS      (GROUPS)
  ) u_wbb (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .scan_en      (scan_en),
    .alloc        (buf_alloc),
    .alloc_tag    (buf_alloc_tag),
    .victim_valid (victim_valid),
    .victim_data  (victim_data),
    .kill         (buf_kill),
    .hold         (buf_hold),
    .hold_later   (buf_hold_later),
    .closed_banks (tg_banks),
    .buf_tag      (buf_tag),
    .buf_live     (buf_live),
    .buf_free     (buf_free),
    .buf_release  (buf_release),
    .buf_release_next (buf_release_next),
    .buf_full     (buf_full),
    .buf_data     (buf_data),
    .drain        (drain),
    .drain_bank   (drain_bank),
    .drain_row    (drain_row),
    .wdata        (group_wdata)
  );

  for (genvar b = 0; b < 8; b++) begin : g_wdata
    assign bank_wdata[b] = group_wdata[b / (8 / GROUPS)];
  end

  // CACHE DATA ARRAY
  logic [255:0]      fill_data;
  logic [2:0][255:0] hit_data;

  rfc_data #(.ENTRIES(ENTRIES)) u_data (
    .clk         (clk),
    .scan_en     (scan_en),
    .lres_data   (lres_data),
    .ldr_data    (ldr_data),
    .lres_take   (lres_take),
    .ldr_take    (ldr_take),
    .lres_write  (lres_write),
    .ldr_write   (ldr_write),
    .fill_write  (fill_write),
    .fill_data   (fill_data),
    .hit_read    (hit_read),
    .hit_data    (hit_data),
    .victim_read (victim_read),
    .victim_data (victim_data)
  );

  // CROSSBAR AND OPERAND REGISTERS
  logic [2:0][255:0] opnd_data;

  rfc_xbar #(.WBB_ENTRIES(WBB_ENTRIES)) u_xbar (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .scan_en     (scan_en),
    .bank_data   (bank_rdata),
    .buf_data    (buf_data),
    .hit_data    (hit_data),
    .stage1_load (stage1_load),
    .stage1_fill (stage1_fill),
    .stage2_load (stage2_load),
    .stage2_fill (stage2_fill),
    .stage2_save (stage2_save),
    .bank_sel    (xb_bank_sel),
    .stage_sel   (xb_stage_sel),
    .buf_sel     (xb_buf_sel),
    .fill_bank   (xb_fill_bank),
    .fill_data   (fill_data),
    .out_load    (xb_out),
    .out_warp    (xb_warp),
    .out_dst     (xb_dst),
    .opnd_valid  (opnd_valid),
    .opnd_warp   (opnd_warp),
    .opnd_dst    (opnd_dst),
    .opnd_data   (opnd_data)
  );

  assign opnd_data0 = opnd_data[0];
  assign opnd_data1 = opnd_data[1];
  assign opnd_data2 = opnd_data[2];

  // ASSERTIONS
  // The checks are off until the reset pin and the synchronized reset are both
  // high, so that a random start state before the first reset cannot trip them.
  logic checks_off;

  assign checks_off = !rst_n | !rst_core_n;

  // The ports close one edge before the logic behind them is reset.
  a_no_transfer_in_reset: assert property (@(posedge clk) (rst_core_n === 1'b0) |->
    !(iss_valid & iss_ready) & !(lres_valid & lres_ready) & !(ldr_valid & ldr_ready))
    else $error("transfer at an edge that resets the core");

  a_no_access_in_reset: assert property (@(posedge pclk) (rst_apb_n === 1'b0) |->
    !(apb_psel & apb_penable & apb_pready))
    else $error("APB access ends at an edge that resets the APB side");

  a_one_victim_read: assert property (@(posedge clk) disable iff (checks_off !== 1'b0)
    $onehot0({u_tag.result_dirty, u_tag.fill_dirty, |u_tag.flush_victim}))
    else $error("more than one dirty victim in one cycle");

  a_buffer_entry: assert property (@(posedge clk) disable iff (checks_off !== 1'b0)
    buf_alloc |-> |buf_free)
    else $error("dirty victim without a free buffer entry");

  a_lres_served: assert property (@(posedge clk) disable iff (checks_off !== 1'b0)
    u_tag.lres_miss |-> $onehot(u_tag.lres_victim))
    else $error("accepted lane result has no entry in R1");

  a_ldr_served: assert property (@(posedge clk) disable iff (checks_off !== 1'b0)
    u_tag.ldr_miss |-> $onehot(u_tag.ldr_victim))
    else $error("accepted load return has no entry in R1");

  a_victims_apart: assert property (@(posedge clk) disable iff (checks_off !== 1'b0)
    !(|(u_tag.lres_entry & u_tag.ldr_entry)) &
    !(|(u_tag.fill_victim & (u_tag.lres_entry | u_tag.ldr_entry))))
    else $error("two requesters on one entry");

  a_fill_caught: assert property (@(posedge clk) disable iff (checks_off !== 1'b0)
    (u_tag.br_valid_q & u_tag.br_q.last) |-> !(|(u_tag.br_q.wait_fill & ~u_tag.br_catch)))
    else $error("fill waiter reached the crossbar stage without its data");

  a_one_writer: assert property (@(posedge clk) disable iff (checks_off !== 1'b0)
    !(|((lres_write & ldr_write) | (lres_write & fill_write) | (ldr_write & fill_write))))
    else $error("two writes to one cache entry");

  a_no_lost_forward: assert property (@(posedge clk) disable iff (checks_off !== 1'b0)
    !(u_tag.lookup & |(buf_release & (u_tag.src_match[0] | u_tag.src_match[1] | u_tag.src_match[2]))))
    else $error("lookup matches a buffer entry that leaves at this edge");

  a_tag_once: assert property (@(posedge clk) disable iff (checks_off !== 1'b0)
    !u_tag.tag_twice)
    else $error("register cached in two entries");

  for (genvar g = 0; g < GROUPS; g++) begin : g_drain_check
    a_one_drain_per_group: assert property (@(posedge clk) disable iff (checks_off !== 1'b0)
      $onehot0(u_wbb.group_grant[g]))
      else $error("two drains into one bank group");
  end

  a_read_or_write: assert property (@(posedge clk) disable iff (checks_off !== 1'b0)
    !(|(bank_read & bank_write)))
    else $error("bank read and drain in one bank");

endmodule
