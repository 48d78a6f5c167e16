// Tag lookup, replacement, issue and result control of the operand cache.
module rfc_tag #(
  parameter int ENTRIES = 12,
  parameter int WBB_ENTRIES = 6
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        rst_port_n,     // closes the ports one edge ahead of rst_n

  input  logic                        iss_valid,
  output logic                        iss_ready,
  input  logic [4:0]                  iss_warp,
  input  logic [5:0]                  iss_src0,
  input  logic [5:0]                  iss_src1,
  input  logic [5:0]                  iss_src2,
  input  logic [2:0]                  iss_src_en,
  input  logic [5:0]                  iss_dst,
  input  logic [2:0]                  iss_reuse,
  input  logic                        iss_lane,       // result returns on the lane port

  input  logic                        lres_valid,
  output logic                        lres_ready,
  input  logic [4:0]                  lres_warp,
  input  logic [5:0]                  lres_reg,
  input  logic                        ldr_valid,
  output logic                        ldr_ready,
  input  logic [4:0]                  ldr_warp,
  input  logic [5:0]                  ldr_reg,

  // Bank reads of the instruction in the issue register
  output logic [2:0][7:0]             slot_bank,
  output logic [2:0][7:0]             slot_row,
  output logic [2:0]                  slot_read,      // distinct source read from its bank
  input  logic [2:0][1:0]             slot_round,
  input  logic [1:0]                  rounds,         // extra rounds of this instruction
  output logic [2:0]                  round_read,     // sources read in this cycle's round
  output logic [7:0]                  tg_banks,       // banks closed to drains in this cycle

  // Write-back buffer
  input  logic [WBB_ENTRIES-1:0][10:0] buf_tag,
  input  logic [WBB_ENTRIES-1:0]      buf_live,       // entries that lookups see
  input  logic [WBB_ENTRIES-1:0]      buf_free,
  input  logic [WBB_ENTRIES-1:0]      buf_release,    // leaving at this edge
  input  logic [WBB_ENTRIES-1:0]      buf_release_next,
  input  logic                        buf_full,
  output logic                        buf_alloc,
  output logic [10:0]                 buf_alloc_tag,
  output logic [WBB_ENTRIES-1:0]      buf_kill,
  output logic [WBB_ENTRIES-1:0]      buf_hold,       // forwards from earlier lookups still to read
  output logic [WBB_ENTRIES-1:0]      buf_hold_later, // the part still to read after the next edge

  // Data array
  output logic                        victim_valid,   // victim read in this cycle
  output logic [ENTRIES-1:0]          victim_read,
  output logic [2:0][ENTRIES-1:0]     hit_read,
  output logic                        lres_take,      // result in R1, moves to R2
  output logic                        ldr_take,
  output logic [ENTRIES-1:0]          lres_write,
  output logic [ENTRIES-1:0]          ldr_write,
  output logic [ENTRIES-1:0]          fill_write,

  // Staging registers and crossbar
  output logic [2:0]                  stage1_load,
  output logic [2:0]                  stage1_fill,
  output logic [2:0]                  stage2_load,
  output logic [2:0]                  stage2_fill,
  output logic [2:0]                  stage2_save,
  output logic [2:0][7:0]             xb_bank_sel,
  output logic [2:0]                  xb_stage_sel,
  output logic [2:0][WBB_ENTRIES-1:0] xb_buf_sel,
  output logic [7:0]                  xb_fill_bank,
  output logic                        xb_out,
  output logic [4:0]                  xb_warp,
  output logic [5:0]                  xb_dst,

  // Flush and event counts
  input  logic                        flush_req,
  output logic                        flush_done,
  output logic                        ev_issue,
  output logic [1:0]                  ev_hits,
  output logic [1:0]                  ev_misses,
  output logic [1:0]                  ev_results,
  output logic                        ev_evict,
  output logic                        ev_stall,
  output logic                        ev_conflict
);

  localparam int PAIRS = ENTRIES * (ENTRIES - 1) / 2;

  // Index of the pair (i, j), i < j, in the upper triangle
  function automatic int pair_index(int i, int j);
    return i * ENTRIES - (i * (i + 1)) / 2 + (j - i - 1);
  endfunction

  // STATE OF THE CACHE
  logic [ENTRIES-1:0][10:0] tag_q;
  logic [ENTRIES-1:0]       valid_q;
  logic [ENTRIES-1:0]       dirty_q;
  logic [ENTRIES-1:0]       pending_q;      // fill not landed and not cancelled
  logic [ENTRIES-1:0]       inflight_q;     // fill not landed
  logic [PAIRS-1:0]         older_q;        // pair (i < j): entry i used less recently than j
  logic [5:0][ENTRIES-1:0]  touch_q;        // last cycle's touches, not yet in older_q

  // The last cycle's touches are applied here, on the read side, so that the
  // victim choice does not end in the age update.
  logic [ENTRIES-1:0][5:0]         rank;       // bit r: touched by requester r or a later one
  logic [PAIRS-1:0]                older_now;
  logic [ENTRIES-1:0][ENTRIES-1:0] older;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      for (int r = 0; r < 6; r++) begin
        rank[e][r] = 1'b0;
        for (int t = r; t < 6; t++) begin
          rank[e][r] = rank[e][r] | touch_q[t][e];
        end
      end
    end
  end

  always_comb begin
    older = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = i + 1; j < ENTRIES; j++) begin
        if (rank[i][0] & !rank[j][0]) begin
          older_now[pair_index(i, j)] = 1'b0;
        end else if (!rank[i][0] & rank[j][0]) begin
          older_now[pair_index(i, j)] = 1'b1;
        end else if (rank[i][0] & rank[j][0]) begin
          older_now[pair_index(i, j)] = |(rank[j] & ~rank[i]);
        end else begin
          older_now[pair_index(i, j)] = older_q[pair_index(i, j)];
        end
        older[i][j] = older_now[pair_index(i, j)];
        older[j][i] = !older_now[pair_index(i, j)];
      end
    end
  end

  // Least recently used member of a set
  function automatic logic [ENTRIES-1:0] oldest(logic [ENTRIES-1:0] set,
                                                logic [ENTRIES-1:0][ENTRIES-1:0] order);
    logic [ENTRIES-1:0] pick;
    for (int i = 0; i < ENTRIES; i++) begin
      pick[i] = set[i];
      for (int j = 0; j < ENTRIES; j++) begin
        if (j != i) begin
          pick[i] = pick[i] & (!set[j] | order[i][j]);
        end
      end
    end
    return pick;
  endfunction

  // One-hot bank of a register: the decoded register rotated by the warp.
  // Written as a rotate so that no adder sits at the start of the tag stage.
  function automatic logic [7:0] bank_of(logic [2:0] warp_low, logic [2:0] register_low);
    logic [7:0] onehot;
    onehot = 8'(1) << register_low;
    if (warp_low[0]) begin
      onehot = {onehot[6:0], onehot[7]};
    end
    if (warp_low[1]) begin
      onehot = {onehot[5:0], onehot[7:6]};
    end
    if (warp_low[2]) begin
      onehot = {onehot[3:0], onehot[7:4]};
    end
    return onehot;
  endfunction

  // Second least recently used member, built beside oldest() rather than after it
  function automatic logic [ENTRIES-1:0] second_oldest(logic [ENTRIES-1:0] set,
                                                       logic [ENTRIES-1:0][ENTRIES-1:0] order);
    logic [ENTRIES-1:0] pick;
    for (int i = 0; i < ENTRIES; i++) begin
      logic any_older;
      logic two_older;
      any_older = 1'b0;
      two_older = 1'b0;
      for (int j = 0; j < ENTRIES; j++) begin
        if (j != i) begin
          for (int k = j + 1; k < ENTRIES; k++) begin
            if (k != i) begin
              two_older = two_older | (set[j] & order[j][i] & set[k] & order[k][i]);
            end
          end
          any_older = any_older | (set[j] & order[j][i]);
        end
      end
      pick[i] = set[i] & any_older & !two_older;
    end
    return pick;
  endfunction

  function automatic logic [10:0] select_tag(logic [ENTRIES-1:0] onehot,
                                             logic [ENTRIES-1:0][10:0] tags);
    logic [10:0] value;
    value = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      value = value | (tags[e] & {11{onehot[e]}});
    end
    return value;
  endfunction

  // ISSUE REGISTER AND SKID
  typedef struct packed {
    logic [4:0]      warp;
    logic [2:0][5:0] src;
    logic [2:0]      src_en;
    logic [5:0]      dst;
    logic [2:0]      reuse;
  } instr_t;

  instr_t pin_instr;
  instr_t is_q;
  instr_t skid_q;
  logic   is_valid_q;
  logic   skid_valid_q;
  logic   lookup_q;       // first cycle in the issue register
  logic [1:0] round_q;
  logic [1:0] rounds_q;

  assign pin_instr.warp = iss_warp;
  assign pin_instr.src[0] = iss_src0;
  assign pin_instr.src[1] = iss_src1;
  assign pin_instr.src[2] = iss_src2;
  assign pin_instr.src_en = iss_src_en;
  assign pin_instr.dst = iss_dst;
  assign pin_instr.reuse = iss_reuse;

  logic accept;
  logic lookup;           // first cycle in the issue register: tag stage
  logic [1:0] round_now;
  logic [1:0] rounds_now;
  logic leave;

  assign accept = iss_valid & iss_ready;
  assign lookup = lookup_q;
  assign round_now = lookup ? 2'd0 : round_q;
  assign rounds_now = lookup ? rounds : rounds_q;
  assign leave = is_valid_q & (round_now == rounds_now);

  logic is_load;
  logic skid_valid_next;

  assign is_load = !is_valid_q | leave;
  assign skid_valid_next = is_load ? 1'b0 : (skid_valid_q | accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      is_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      lookup_q <= 1'b0;
      round_q <= '0;
      rounds_q <= '0;
    end else begin
      skid_valid_q <= skid_valid_next;
      if (is_load) begin
        is_valid_q <= skid_valid_q | accept;
        lookup_q <= skid_valid_q | accept;
        round_q <= '0;
      end else begin
        lookup_q <= 1'b0;
        round_q <= round_now + 2'd1;
        rounds_q <= rounds_now;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (is_load) begin
      is_q <= skid_valid_q ? skid_q : pin_instr;
    end
    if (!skid_valid_q) begin
      skid_q <= pin_instr;
    end
  end

  // RESULT PIN REGISTERS (R1)
  logic        lres_valid_q;
  logic [10:0] lres_tag_q;
  logic        ldr_valid_q;
  logic [10:0] ldr_tag_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lres_valid_q <= 1'b0;
      ldr_valid_q <= 1'b0;
    end else begin
      lres_valid_q <= lres_valid & lres_ready;
      ldr_valid_q <= ldr_valid & ldr_ready;
    end
  end

  always_ff @(posedge clk) begin
    lres_tag_q <= {lres_warp, lres_reg};
    ldr_tag_q <= {ldr_warp, ldr_reg};
  end

  assign lres_take = lres_valid_q;
  assign ldr_take = ldr_valid_q;

  // LOOKUP OF THE SOURCES
  logic [2:0][10:0]            src_tag;
  logic [2:0][ENTRIES-1:0]     src_hit;
  logic [2:0]                  cache_hit;
  logic [2:0][WBB_ENTRIES-1:0] src_match;
  logic [2:0][WBB_ENTRIES-1:0] src_fwd;
  logic [2:0]                  buf_hit;
  logic [2:0]                  need_read;
  logic [2:0]                  lead;
  logic                        dup10;
  logic                        dup20;
  logic                        dup21;

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      src_tag[s] = {is_q.warp, is_q.src[s]};
      for (int e = 0; e < ENTRIES; e++) begin
        src_hit[s][e] = is_q.src_en[s] & valid_q[e] & (tag_q[e] == src_tag[s]);
      end
      cache_hit[s] = |src_hit[s];
      for (int b = 0; b < WBB_ENTRIES; b++) begin
        src_match[s][b] = is_q.src_en[s] & buf_live[b] & (buf_tag[b] == src_tag[s]);
        src_fwd[s][b] = !cache_hit[s] & src_match[s][b];
      end
      buf_hit[s] = |src_fwd[s];
      need_read[s] = is_q.src_en[s] & !cache_hit[s] & !buf_hit[s];
      slot_bank[s] = bank_of(is_q.warp[2:0], is_q.src[s][2:0]);
      slot_row[s] = {is_q.warp, is_q.src[s][5:3]};
    end
  end

  // Duplicate sources
  assign dup10 = is_q.src_en[0] & is_q.src_en[1] & (is_q.src[1] == is_q.src[0]);
  assign dup20 = is_q.src_en[0] & is_q.src_en[2] & (is_q.src[2] == is_q.src[0]);
  assign dup21 = is_q.src_en[1] & is_q.src_en[2] & (is_q.src[2] == is_q.src[1]);
  assign lead[0] = is_q.src_en[0];
  assign lead[1] = is_q.src_en[1] & !dup10;
  assign lead[2] = is_q.src_en[2] & !dup20 & !dup21;

  assign slot_read = need_read & lead;

  // Round of each source, duplicates follow the first slot naming the register
  logic [2:0][1:0] src_round;

  assign src_round[0] = slot_round[0];
  assign src_round[1] = dup10 ? slot_round[0] : slot_round[1];
  assign src_round[2] = dup20 ? slot_round[0] : (dup21 ? src_round[1] : slot_round[2]);

  // Fill candidate: a distinct miss with a reuse hint on any slot naming it
  logic [2:0] reuse_any;
  logic [2:0] fill_cand;
  logic [2:0] fill_slot;
  logic       fill_want;

  assign reuse_any[0] = is_q.reuse[0] | (dup10 & is_q.reuse[1]) | (dup20 & is_q.reuse[2]);
  assign reuse_any[1] = is_q.reuse[1] | (dup21 & is_q.reuse[2]);
  assign reuse_any[2] = is_q.reuse[2];
  assign fill_cand = slot_read & reuse_any & {3{lookup}};
  assign fill_slot[0] = fill_cand[0];
  assign fill_slot[1] = fill_cand[1] & !fill_cand[0];
  assign fill_slot[2] = fill_cand[2] & !fill_cand[1] & !fill_cand[0];
  assign fill_want = |fill_cand;

  // PLAN OF THE INSTRUCTION
  // The lookup result is kept while the instruction repeats its bank rounds,
  // because the entries it allocated would otherwise be found on a new lookup.
  typedef struct packed {
    logic [2:0][ENTRIES-1:0]     hit;
    logic [2:0]                  wait_fill;
    logic [2:0][WBB_ENTRIES-1:0] fwd;
    logic [2:0]                  need;
    logic [2:0][1:0]             round;
    logic                        fill;
    logic [ENTRIES-1:0]          fill_entry;
    logic [1:0]                  fill_round;
    logic [7:0]                  fill_bank;
  } plan_t;

  plan_t plan_q;
  plan_t plan;

  // Fill landing in this cycle
  logic               land;
  logic [ENTRIES-1:0] land_entry;

  logic [ENTRIES-1:0] fill_victim;
  logic [2:0]         src_wait;

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      src_wait[s] = |(src_hit[s] & pending_q & ~(land_entry & {ENTRIES{land}}));
    end
  end

  always_comb begin
    if (lookup) begin
      plan.hit = src_hit;
      plan.wait_fill = src_wait;
      plan.fwd = src_fwd;
      plan.need = need_read;
      plan.round = src_round;
      plan.fill = fill_want;
      plan.fill_entry = fill_victim;
      plan.fill_round = '0;
      plan.fill_bank = '0;
      for (int s = 0; s < 3; s++) begin
        if (fill_slot[s]) begin
          plan.fill_round = src_round[s];
          plan.fill_bank = slot_bank[s];
        end
      end
    end else begin
      plan = plan_q;
      for (int s = 0; s < 3; s++) begin
        plan.wait_fill[s] = plan_q.wait_fill[s] & !(land & |(plan_q.hit[s] & land_entry));
      end
    end
  end

  always_ff @(posedge clk) begin
    plan_q <= plan;
  end

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      round_read[s] = is_valid_q & plan.need[s] & lead[s] & (plan.round[s] == round_now);
    end
  end

  // Drains stay out of the banks read in this cycle. In the lookup cycle the
  // rounds and the buffer compare are left out for timing, so the bank of
  // every source that misses the cache is closed. That includes each source
  // that forwards from the buffer, so no entry this lookup holds can be
  // drained and released in the same cycle.
  always_comb begin
    tg_banks = '0;
    for (int s = 0; s < 3; s++) begin
      if (lookup) begin
        tg_banks = tg_banks | (slot_bank[s] & {8{is_q.src_en[s] & !cache_hit[s]}});
      end else begin
        tg_banks = tg_banks | (slot_bank[s] & {8{is_valid_q & plan_q.need[s] & (plan_q.round[s] == round_q)}});
      end
    end
  end

  // Entries held against replacement while the instruction is in the issue register
  logic [ENTRIES-1:0] tg_hold;

  always_comb begin
    tg_hold = '0;
    if (is_valid_q) begin
      for (int s = 0; s < 3; s++) begin
        tg_hold = tg_hold | (lookup ? src_hit[s] : plan_q.hit[s]);
      end
    end
  end

  // LOOKUP OF THE RESULTS
  logic [ENTRIES-1:0] lres_hit;
  logic [ENTRIES-1:0] ldr_hit;
  logic               lres_miss;
  logic               ldr_miss;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      lres_hit[e] = lres_valid_q & valid_q[e] & (tag_q[e] == lres_tag_q);
      ldr_hit[e] = ldr_valid_q & valid_q[e] & (tag_q[e] == ldr_tag_q);
    end
    for (int b = 0; b < WBB_ENTRIES; b++) begin
      buf_kill[b] = buf_live[b] & ((lres_miss & (buf_tag[b] == lres_tag_q)) |
                                   (ldr_miss & (buf_tag[b] == ldr_tag_q)));
    end
  end

  assign lres_miss = lres_valid_q & !(|lres_hit);
  assign ldr_miss = ldr_valid_q & !(|ldr_hit);

  // VICTIM CHOICE
  logic [ENTRIES-1:0] clean;
  logic [ENTRIES-1:0] cand;
  logic [ENTRIES-1:0] oldest_any;
  logic [ENTRIES-1:0] oldest_clean;
  logic [ENTRIES-1:0] second_clean;

  assign clean = ~valid_q | ~dirty_q;
  assign cand = ~(tg_hold | lres_hit | ldr_hit);
  assign oldest_any = oldest(cand, older);
  assign oldest_clean = oldest(cand & clean, older);
  assign second_clean = second_oldest(cand & clean, older);

  // The port that holds the victim port chooses first, else the lane result
  logic tok_lres_q;
  logic tok_ldr_q;
  logic first_is_ldr;
  logic first_owner;
  logic first_miss;
  logic first_clean;
  logic [ENTRIES-1:0] first_victim;
  logic [ENTRIES-1:0] second_victim;
  logic [ENTRIES-1:0] lres_victim;
  logic [ENTRIES-1:0] ldr_victim;
  logic               result_dirty;

  assign first_is_ldr = tok_ldr_q;
  assign first_owner = tok_lres_q | tok_ldr_q;
  assign first_miss = first_is_ldr ? ldr_miss : lres_miss;
  assign first_clean = !first_owner | !(|(oldest_any & ~clean));
  assign first_victim = first_owner ? oldest_any : oldest_clean;
  assign second_victim = (first_miss & first_clean) ? second_clean : oldest_clean;
  assign lres_victim = (first_is_ldr ? second_victim : first_victim) & {ENTRIES{lres_miss}};
  assign ldr_victim = (first_is_ldr ? first_victim : second_victim) & {ENTRIES{ldr_miss}};
  assign result_dirty = first_miss & !first_clean;

  // Fill victim
  logic [ENTRIES-1:0] fill_cand_entries;
  logic [ENTRIES-1:0] fill_oldest;
  logic [ENTRIES-1:0] fill_oldest_clean;
  logic               fill_dirty_ok;
  logic               fill_dirty;

  // The results choose first. A result takes O1, K1 or K2, so with a result in
  // R1 the fill keeps clear of all three.
  assign fill_cand_entries = cand & ~inflight_q &
                             ~((oldest_any | oldest_clean | second_clean) & {ENTRIES{lres_valid_q | ldr_valid_q}});
  assign fill_oldest = oldest(fill_cand_entries, older);
  assign fill_oldest_clean = oldest(fill_cand_entries & clean, older);
  assign fill_victim = fill_want ? (fill_dirty_ok ? fill_oldest : fill_oldest_clean) : '0;
  assign fill_dirty = |(fill_victim & ~clean);

  // FLUSH SEQUENCE
  typedef enum logic [1:0] {
    FLUSH_IDLE,
    FLUSH_QUIET,
    FLUSH_WRITE,
    FLUSH_FINISH
  } flush_state_t;

  flush_state_t flush_state_q;
  flush_state_t flush_state;
  logic         flush_busy;
  logic         flush_dirty_ok;
  logic [ENTRIES-1:0] flush_victim;
  logic         flush_clear;
  logic         pipe_empty;
  logic         buf_empty;

  logic ba_valid_q;
  logic br_valid_q;
  logic xb_valid_q;
  logic victim_valid_q;
  logic lres_r2_q;
  logic ldr_r2_q;
  logic tok_lres_next_q;
  logic tok_ldr_next_q;

  assign pipe_empty = !is_valid_q & !skid_valid_q & !ba_valid_q & !br_valid_q & !xb_valid_q &
                      !lres_valid_q & !ldr_valid_q & !lres_r2_q & !ldr_r2_q & !victim_valid_q &
                      !tok_lres_q & !tok_ldr_q & !tok_lres_next_q & !tok_ldr_next_q &
                      !lres_ready & !ldr_ready;
  assign buf_empty = &buf_free;

  // Lowest-numbered dirty entry
  always_comb begin
    flush_victim = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (valid_q[e] & dirty_q[e]) begin
        flush_victim = '0;
        flush_victim[e] = flush_dirty_ok;
      end
    end
  end

  always_comb begin
    flush_state = flush_state_q;
    flush_clear = 1'b0;
    case (flush_state_q)
      FLUSH_IDLE: begin
        if (flush_req & !flush_done) begin
          flush_state = FLUSH_QUIET;
        end
      end
      FLUSH_QUIET: begin
        if (pipe_empty) begin
          flush_state = FLUSH_WRITE;
        end
      end
      FLUSH_WRITE: begin
        if (!(|(valid_q & dirty_q))) begin
          flush_state = FLUSH_FINISH;
        end
      end
      default: begin
        if (buf_empty & !victim_valid_q) begin
          flush_state = FLUSH_IDLE;
          flush_clear = 1'b1;
        end
      end
    endcase
  end

  assign flush_busy = flush_state_q != FLUSH_IDLE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_state_q <= FLUSH_IDLE;
      flush_done <= 1'b0;
    end else begin
      flush_state_q <= flush_state;
      flush_done <= flush_clear;
    end
  end

  // VICTIM PORT AND BUFFER ALLOCATION
  localparam int FREE_BITS = $clog2(WBB_ENTRIES + 1);

  logic [FREE_BITS-1:0] free_count;
  logic                 owner_active;
  logic                 reserve_next;

  always_comb begin
    free_count = '0;
    for (int b = 0; b < WBB_ENTRIES; b++) begin
      free_count = free_count + FREE_BITS'(buf_free[b]);
    end
  end

  // The holder only takes a dirty victim if its result misses the cache
  assign owner_active = (tok_lres_q & lres_miss) | (tok_ldr_q & ldr_miss);
  assign reserve_next = tok_lres_next_q | tok_ldr_next_q;

  // A fill may take a dirty victim only when no result holds the port and the
  // entry promised to the next cycle's result stays free. Releases at this edge
  // are not counted, which keeps the buffer count off the victim choice path.
  assign fill_dirty_ok = !owner_active & !flush_busy & (free_count >= FREE_BITS'(1) + FREE_BITS'(reserve_next));
  assign flush_dirty_ok = (flush_state_q == FLUSH_WRITE) & (free_count != '0);

  logic [ENTRIES-1:0] evict_entry;

  // At most one of the victims is dirty, so the dirty one is picked by AND-OR
  assign evict_entry = (lres_victim | ldr_victim | fill_victim | flush_victim) & ~clean;

  assign buf_alloc = result_dirty | fill_dirty | (|flush_victim);
  assign buf_alloc_tag = select_tag(evict_entry, tag_q);

  logic [ENTRIES-1:0] victim_read_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_valid_q <= 1'b0;
    end else begin
      victim_valid_q <= buf_alloc;
    end
  end

  always_ff @(posedge clk) begin
    victim_read_q <= evict_entry;
  end

  assign victim_valid = victim_valid_q;
  assign victim_read = victim_read_q;

  // TAG, STATE AND AGE UPDATE
  logic [ENTRIES-1:0] lres_entry;
  logic [ENTRIES-1:0] ldr_entry;
  logic [10:0]        fill_tag;

  logic [ENTRIES-1:0] result_entry;
  logic [ENTRIES-1:0] landing;

  assign lres_entry = lres_hit | lres_victim;
  assign ldr_entry = ldr_hit | ldr_victim;
  assign result_entry = lres_entry | ldr_entry;
  assign landing = land_entry & {ENTRIES{land}};

  always_comb begin
    fill_tag = '0;
    for (int s = 0; s < 3; s++) begin
      fill_tag = fill_tag | (src_tag[s] & {11{fill_slot[s]}});
    end
  end

  // The three victims are distinct, so the new tag is a plain AND-OR
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (lres_victim[e] | ldr_victim[e] | fill_victim[e]) begin
        tag_q[e] <= (lres_tag_q & {11{lres_victim[e]}}) |
                    (ldr_tag_q & {11{ldr_victim[e]}}) |
                    (fill_tag & {11{fill_victim[e]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      dirty_q <= '0;
      pending_q <= '0;
      inflight_q <= '0;
    end else if (flush_clear) begin
      valid_q <= '0;
      dirty_q <= '0;
      pending_q <= '0;
      inflight_q <= '0;
    end else begin
      valid_q <= valid_q | result_entry | fill_victim;
      dirty_q <= result_entry | (dirty_q & ~fill_victim & ~flush_victim);
      pending_q <= fill_victim | (pending_q & ~result_entry & ~landing);
      inflight_q <= fill_victim | (inflight_q & ~landing);
    end
  end

  // Touch order within one cycle: source slots, lane result, load return, fill
  logic [5:0][ENTRIES-1:0] touch;

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      touch[s] = src_hit[s] & {ENTRIES{lookup}};
    end
    touch[3] = lres_entry;
    touch[4] = ldr_entry;
    touch[5] = fill_victim;
  end

  always_ff @(posedge clk) begin
    if (!rst_n | flush_clear) begin
      older_q <= '1;
      touch_q <= '0;
    end else begin
      older_q <= older_now;
      touch_q <= touch;
    end
  end

  // PIPELINE AFTER THE TAG STAGE
  typedef struct packed {
    logic                        last;
    logic [4:0]                  warp;
    logic [5:0]                  dst;
    logic [2:0][ENTRIES-1:0]     hit;
    logic [2:0]                  stage;       // source delivered from its staging register
    logic [2:0]                  wait_fill;
    logic [2:0]                  read;        // source read from its bank in this round
    logic [2:0][7:0]             bank;
    logic [2:0][WBB_ENTRIES-1:0] fwd;
    logic                        fill;        // fill source read in this round
    logic [ENTRIES-1:0]          fill_entry;
    logic [7:0]                  fill_bank;
  } round_t;

  typedef struct packed {
    logic                        last;
    logic [4:0]                  warp;
    logic [5:0]                  dst;
    logic [2:0]                  stage;
    logic [2:0]                  read;
    logic [2:0][7:0]             bank;
    logic [2:0][WBB_ENTRIES-1:0] fwd;
    logic                        fill;
    logic [ENTRIES-1:0]          fill_entry;
    logic [7:0]                  fill_bank;
  } xbar_t;

  round_t tg_round;
  round_t ba_q;
  round_t br_q;
  xbar_t  xb_q;

  always_comb begin
    tg_round.last = round_now == rounds_now;
    tg_round.warp = is_q.warp;
    tg_round.dst = is_q.dst;
    tg_round.hit = plan.hit;
    tg_round.wait_fill = plan.wait_fill;
    tg_round.fwd = plan.fwd;
    tg_round.bank = slot_bank;
    for (int s = 0; s < 3; s++) begin
      tg_round.read[s] = plan.need[s] & (plan.round[s] == round_now);
      tg_round.stage[s] = (|plan.hit[s]) | (plan.need[s] & (plan.round[s] != round_now));
    end
    tg_round.fill = plan.fill & (plan.fill_round == round_now);
    tg_round.fill_entry = plan.fill_entry;
    tg_round.fill_bank = plan.fill_bank;
  end

  // Fill bypass into the staging registers
  logic [2:0] ba_catch;
  logic [2:0] br_catch;

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      ba_catch[s] = ba_q.wait_fill[s] & land & |(ba_q.hit[s] & land_entry);
      br_catch[s] = br_q.wait_fill[s] & land & |(br_q.hit[s] & land_entry);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ba_valid_q <= 1'b0;
      br_valid_q <= 1'b0;
      xb_valid_q <= 1'b0;
    end else begin
      ba_valid_q <= is_valid_q;
      br_valid_q <= ba_valid_q;
      xb_valid_q <= br_valid_q;
    end
  end

  round_t ba_next;

  always_comb begin
    ba_next = ba_q;
    ba_next.wait_fill = ba_q.wait_fill & ~ba_catch;
  end

  // The round registers are reset as well, since their fields select data
  // paths and an unknown select would reach the operands in gate simulation.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ba_q <= '0;
      br_q <= '0;
      xb_q <= '0;
    end else begin
      ba_q <= tg_round;
      br_q <= ba_next;
      xb_q.last <= br_q.last;
      xb_q.warp <= br_q.warp;
      xb_q.dst <= br_q.dst;
      xb_q.stage <= br_q.stage;
      xb_q.read <= br_q.read;
      xb_q.bank <= br_q.bank;
      xb_q.fwd <= br_q.fwd;
      xb_q.fill <= br_q.fill;
      xb_q.fill_entry <= br_q.fill_entry;
      xb_q.fill_bank <= br_q.fill_bank;
    end
  end

  // Hits are read from the array in the last round's BA cycle
  always_comb begin
    for (int s = 0; s < 3; s++) begin
      hit_read[s] = ba_q.hit[s];
      stage1_load[s] = ba_valid_q & ba_q.last & (|ba_q.hit[s]) & (!ba_q.wait_fill[s] | ba_catch[s]);
      stage1_fill[s] = ba_catch[s];
      stage2_load[s] = br_valid_q & br_q.last & (|br_q.hit[s]) & (!br_q.wait_fill[s] | br_catch[s]);
      stage2_fill[s] = br_q.wait_fill[s];
      stage2_save[s] = xb_valid_q & !xb_q.last & xb_q.read[s];
      xb_bank_sel[s] = xb_q.bank[s] & {8{xb_q.read[s]}};
      xb_stage_sel[s] = xb_q.stage[s];
      xb_buf_sel[s] = xb_q.fwd[s];
    end
  end

  assign land = xb_valid_q & xb_q.fill & (|xb_q.fill_entry);
  assign land_entry = xb_q.fill_entry;
  assign xb_fill_bank = xb_q.fill_bank;
  assign xb_out = xb_valid_q & xb_q.last;
  assign xb_warp = xb_q.warp;
  assign xb_dst = xb_q.dst;
  assign fill_write = land_entry & pending_q & {ENTRIES{land}};

  // Buffer entries that earlier lookups still have to read after this edge.
  // This cycle's lookup needs no hold of its own: it never matches an entry
  // that leaves at this edge (see the write-back buffer and a_no_lost_forward).
  always_comb begin
    buf_hold_later = '0;
    for (int s = 0; s < 3; s++) begin
      buf_hold_later = buf_hold_later | (plan_q.fwd[s] & {WBB_ENTRIES{is_valid_q & !lookup}});
      buf_hold_later = buf_hold_later | (ba_q.fwd[s] & {WBB_ENTRIES{ba_valid_q & ba_q.last}});
    end
    buf_hold = buf_hold_later;
    for (int s = 0; s < 3; s++) begin
      buf_hold = buf_hold | (br_q.fwd[s] & {WBB_ENTRIES{br_valid_q & br_q.last}});
    end
  end

  // RESULT WRITE (R2)
  logic [ENTRIES-1:0] lres_entry_q;
  logic [ENTRIES-1:0] ldr_entry_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lres_r2_q <= 1'b0;
      ldr_r2_q <= 1'b0;
    end else begin
      lres_r2_q <= lres_valid_q;
      ldr_r2_q <= ldr_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    lres_entry_q <= lres_entry;
    ldr_entry_q <= ldr_entry;
  end

  assign lres_write = lres_entry_q & {ENTRIES{lres_r2_q}};
  assign ldr_write = ldr_entry_q & {ENTRIES{ldr_r2_q}};

  // READY OF THE RESULT PORTS
  logic [4:0] clean_count;
  logic signed [5:0] clean_floor;      // clean entries certain two cycles ahead
  logic       both_clean;
  logic       one_clean;
  logic       port_use;
  logic       grant_ok;
  logic       hold_results;
  logic       turn_q;
  logic       lres_seen_q;
  logic       ldr_seen_q;
  logic [1:0] lres_wait_q;
  logic [2:0] ldr_wait_q;
  logic       lres_starved;
  logic       ldr_starved;
  logic       pick_ldr;
  logic       contested;

  always_comb begin
    clean_count = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      clean_count = clean_count + 5'(clean[e]);
    end
  end

  assign clean_floor = $signed({1'b0, clean_count}) - 6'(lres_valid_q) - 6'(ldr_valid_q) -
                       6'(lres_ready) - 6'(ldr_ready);
  assign both_clean = clean_floor >= 6'sd5;
  assign one_clean = clean_floor >= 6'sd4;

  assign port_use = owner_active | (fill_dirty_ok & fill_want) | flush_dirty_ok;
  // Entries that are free or leave at this edge or the next are counted by
  // threshold, not by an adder, since the releases arrive late in the cycle.
  // One leaving at the next edge still serves the token of cycle c+2.
  logic [WBB_ENTRIES-1:0] avail;
  logic                   avail_one;
  logic                   avail_two;
  logic                   avail_three;

  assign avail = buf_free | buf_release | buf_release_next;
  assign avail_one = |avail;

  // Two or three available
  always_comb begin
    avail_two = 1'b0;
    avail_three = 1'b0;
    for (int i = 0; i < WBB_ENTRIES; i++) begin
      for (int j = i + 1; j < WBB_ENTRIES; j++) begin
        avail_two = avail_two | (avail[i] & avail[j]);
        for (int k = j + 1; k < WBB_ENTRIES; k++) begin
          avail_three = avail_three | (avail[i] & avail[j] & avail[k]);
        end
      end
    end
  end

  always_comb begin
    case ({port_use, reserve_next})
      2'b00: grant_ok = avail_one;
      2'b11: grant_ok = avail_three;
      default: grant_ok = avail_two;
    endcase
  end
  assign hold_results = flush_state != FLUSH_IDLE;

  // Turn order: a waiting lane result, then a waiting load return, then the
  // port that was active at the last edge, the lanes first, else alternate.
  // The lanes come first because they cannot hold back their operands. A
  // load return takes the turn after seven waits in a row. A port that is
  // ready now counts as served, since its wait count only clears at the
  // coming edge.
  logic lres_due;
  logic ldr_due;

  assign lres_starved = lres_wait_q == 2'd3;
  assign ldr_starved = ldr_wait_q == 3'd7;
  assign lres_due = !lres_ready & (lres_wait_q != 2'd0);
  assign ldr_due = !ldr_ready & (ldr_wait_q != 3'd0);
  assign contested = !lres_due & !ldr_due & (lres_seen_q == ldr_seen_q);

  always_comb begin
    if (ldr_due & ldr_starved) begin
      pick_ldr = 1'b1;
    end else if (lres_due) begin
      pick_ldr = 1'b0;
    end else if (ldr_due) begin
      pick_ldr = 1'b1;
    end else if (lres_seen_q | ldr_seen_q) begin
      pick_ldr = !lres_seen_q;
    end else begin
      pick_ldr = turn_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tok_lres_q <= 1'b0;
      tok_ldr_q <= 1'b0;
      tok_lres_next_q <= 1'b0;
      tok_ldr_next_q <= 1'b0;
      lres_ready <= 1'b0;
      ldr_ready <= 1'b0;
      turn_q <= 1'b0;
      lres_seen_q <= 1'b0;
      ldr_seen_q <= 1'b0;
      lres_wait_q <= '0;
      ldr_wait_q <= '0;
    end else begin
      tok_lres_q <= tok_lres_next_q;
      tok_ldr_q <= tok_ldr_next_q;
      tok_lres_next_q <= !hold_results & grant_ok & !pick_ldr;
      tok_ldr_next_q <= !hold_results & grant_ok & pick_ldr;
      lres_ready <= !hold_results & (both_clean | (!pick_ldr & (grant_ok | one_clean)));
      ldr_ready <= !hold_results & (both_clean | (pick_ldr & (grant_ok | one_clean)));
      if (contested & !both_clean) begin
        turn_q <= !turn_q;
      end
      lres_seen_q <= lres_valid;
      ldr_seen_q <= ldr_valid;
      if (!lres_valid | lres_ready) begin
        lres_wait_q <= '0;
      end else if (!lres_starved) begin
        lres_wait_q <= lres_wait_q + 2'd1;
      end
      if (!ldr_valid | ldr_ready) begin
        ldr_wait_q <= '0;
      end else if (!ldr_starved) begin
        ldr_wait_q <= ldr_wait_q + 3'd1;
      end
    end
    if (!rst_port_n) begin
      lres_ready <= 1'b0;
      ldr_ready <= 1'b0;
    end
  end

  // LANE RESULTS OUTSTANDING
  // The lanes cannot hold back operands, so issue stops while 15 or more lane
  // results are outstanding. One more may be accepted at the edge that reaches
  // 15, so at most 16 are ever outstanding and a lane queue of 16 never fills.
  // Results of instructions accepted before a core reset are not counted.
  localparam int LANE_LIMIT = 16;

  logic [4:0] lanes_out_q;
  logic       lanes_full;

  assign lanes_full = lanes_out_q >= 5'(LANE_LIMIT - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lanes_out_q <= '0;
    end else if ((accept & iss_lane) & !(lres_valid & lres_ready)) begin
      lanes_out_q <= lanes_out_q + 5'd1;
    end else if (!(accept & iss_lane) & (lres_valid & lres_ready) & (lanes_out_q != '0)) begin
      lanes_out_q <= lanes_out_q - 5'd1;
    end
  end

  // READY OF THE ISSUE PORT
  logic buf_full_q;
  logic issue_hold;

  // A starved port that is ready in this cycle has its handshake at this edge,
  // which ends the hold, so it does not stall issue.
  assign issue_hold = (flush_state != FLUSH_IDLE) | (buf_full & buf_full_q) | lanes_full |
                      (lres_starved & !lres_ready) | (ldr_starved & !ldr_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iss_ready <= 1'b0;
      buf_full_q <= 1'b0;
    end else begin
      iss_ready <= !skid_valid_next & !issue_hold;
      buf_full_q <= buf_full;
    end
    if (!rst_port_n) begin
      iss_ready <= 1'b0;
    end
  end

  // EVENTS
  logic [1:0] hits_now;
  logic [1:0] misses_now;

  always_comb begin
    hits_now = '0;
    misses_now = '0;
    for (int s = 0; s < 3; s++) begin
      hits_now = hits_now + {1'b0, lookup & lead[s] & cache_hit[s]};
      misses_now = misses_now + {1'b0, lookup & lead[s] & !cache_hit[s]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_issue <= 1'b0;
      ev_hits <= '0;
      ev_misses <= '0;
      ev_results <= '0;
      ev_evict <= 1'b0;
      ev_stall <= 1'b0;
      ev_conflict <= 1'b0;
    end else begin
      ev_issue <= accept;
      ev_hits <= hits_now;
      ev_misses <= misses_now;
      ev_results <= 2'(lres_valid & lres_ready) + 2'(ldr_valid & ldr_ready);
      ev_evict <= buf_alloc;
      ev_stall <= skid_valid_next | issue_hold;
      ev_conflict <= is_valid_q & (round_now != 2'd0);
    end
  end

  // Same register in two entries, for the checks at the top
  logic tag_twice;

  always_comb begin
    tag_twice = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = i + 1; j < ENTRIES; j++) begin
        tag_twice = tag_twice | (valid_q[i] & valid_q[j] & (tag_q[i] == tag_q[j]));
      end
    end
  end

endmodule
