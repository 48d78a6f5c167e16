-- SIZES AND SWITCHES

const
  BUFFER_CASES: false;      -- the second size of the model, for the write-back buffer
  REGS: BUFFER_CASES ? 5 : 4;  -- one warp, even registers in bank 0, odd ones in bank 1
  BANKS: 2;                 -- each bank stands for a macro row with its own drain
  ENTRIES: 3;
  BUFFERS: 3;
  SLOTS: 2;
  FLIGHT: 3;                -- instructions between BA and XB
  NONE: REGS;
  ENABLE_FLUSH: true;
  MAX_RESULTS: 2;           -- results outstanding at once
  BUDGET: BUFFER_CASES ? 1 : 3;  -- instructions accepted in one run
  BLOCKS: BUFFER_CASES ? 2 : 0;  -- cycles in which other traffic closes a bank
  PATIENCE: 4;              -- idle cycles with a request waiting that count as a deadlock
  LANE_LIMIT: BUFFER_CASES ? 2 : 3;  -- lane results outstanding at most (16 in the block)
  LANE_WAITS: 3;            -- waits after which a lane result holds issue
  LOAD_WAITS: 3;            -- the same for a load return (7 in the block)

  -- Injected faults, all false for the pipeline as built
  BUG_NO_FILL_CANCEL: false;
  BUG_NO_BYPASS: false;
  BUG_OPEN_FORWARD_BANK: false;  -- the lookup cycle closes only the banks that it reads
  BUG_NO_RETIRE: false;     -- a result that misses leaves the buffer entry of its register live
  BUG_LANE_COUNT: false;    -- a lane acceptance and a lane handshake at one edge count up

type
  reg_t: 0..REGS-1;
  opt_reg_t: 0..REGS;
  bank_t: 0..BANKS-1;
  entry_t: scalarset(ENTRIES);
  buffer_t: scalarset(BUFFERS);
  flight_t: scalarset(FLIGHT);
  slot_t: 0..SLOTS-1;
  port_t: 0..1;             -- 0 lane results, 1 load returns
  data_t: 0..1;             -- 1 is the newest value of its register, 0 an older one
  round_t: 0..SLOTS-1;
  age_t: 0..SLOTS+3;
  rank_t: 0..ENTRIES-1;
  count_t: 0..BUFFERS;

  instr_t: record
    valid: boolean;
    src: array [slot_t] of reg_t;
    reuse: boolean;
    writes: boolean;        -- the destination waits in the writer queue
  end;

  kind_t: enum { DUP, HIT, FORWARD, BANK, STAGED };

  source_t: record
    kind: kind_t;
    reg: reg_t;             -- FORWARD and BANK
    entry: entry_t;         -- HIT
    waiting: boolean;       -- HIT on a fill-pending entry
    fill: flight_t;         -- the fill waited on
    buffer: buffer_t;       -- FORWARD
    round: round_t;         -- BANK
    staged: data_t;         -- staging register
  end;

  flight_rec_t: record
    valid: boolean;
    age: age_t;             -- cycles since TG
    last: round_t;          -- extra bank rounds (k)
    source: array [slot_t] of source_t;
    fill_slot: 0..SLOTS;    -- SLOTS when there is no fill
    fill_entry: entry_t;
    cancelled: boolean;
    writes: boolean;
  end;

  line_t: record
    valid: boolean;
    tag: reg_t;
    dirty: boolean;
    pending: boolean;
    fill: flight_t;
    data: data_t;
    rank: rank_t;           -- 0 is least recently used
  end;

  wbb_t: record
    busy: boolean;
    tag: reg_t;
    data_valid: boolean;
    data: data_t;
    drained: boolean;       -- drain granted, no longer found by a lookup
    dead: boolean;          -- retired by a result, no longer found, never drains
    age: 0..BUFFERS-1;      -- allocation order, 0 is oldest
  end;

  bank_op_t: record
    valid: boolean;
    write: boolean;
    reg: reg_t;
    data: data_t;
  end;

  result_rec_t: record
    valid: boolean;
    reg: reg_t;
    entry: entry_t;         -- R2
  end;

  victim_rd_t: record
    valid: boolean;
    entry: entry_t;
    buffer: buffer_t;
  end;

  pending_t: enum { FREE, WAIT_OPERANDS, RETURNABLE };
  flush_t: enum { RUN, FLUSH_WAIT, FLUSH_EVICT, FLUSH_DRAIN };

-- STATE

var
  outstanding: array [reg_t] of pending_t;
  bank_data: array [reg_t] of data_t;
  bank_op: array [bank_t] of bank_op_t;
  sram_out: array [bank_t] of data_t;
  bank_read: array [bank_t] of data_t;
  line: array [entry_t] of line_t;
  wbb: array [buffer_t] of wbb_t;
  buf_full_q: boolean;      -- buffer full at the last edge
  victim_rd: victim_rd_t;
  issue: instr_t;
  skid: instr_t;
  iss_ready: boolean;
  flight: array [flight_t] of flight_rec_t;
  opnd_valid: boolean;
  opnd_writes: boolean;
  writers: array [0..MAX_RESULTS-1] of opt_reg_t;
  r1: array [port_t] of result_rec_t;
  r2: array [port_t] of result_rec_t;
  res_ready: array [port_t] of boolean;
  tok: array [port_t] of boolean;       -- victim port token for this cycle
  tok_next: array [port_t] of boolean;  -- token for the next cycle
  res_wait: array [port_t] of 0..3;
  seen: array [port_t] of boolean;      -- valid at the last edge
  turn: port_t;
  lanes_out: 0..LANE_LIMIT+1;
  flush: flush_t;
  inputs_set: boolean;
  in_lr: opt_reg_t;
  in_dr: opt_reg_t;
  in_fl: boolean;
  in_cl: 0..BANKS;
  blocks: 0..BLOCKS;
  budget: 0..BUDGET;
  offer: array [port_t] of opt_reg_t;
  held: 0..PATIENCE;        -- cycles in which a request waited and nothing moved

-- HELPERS

function bank_of(r: reg_t): bank_t;
begin
  return r % BANKS;
end;

function line_of(r: reg_t): entry_t;
var hit: entry_t;
begin
  undefine hit;
  for e: entry_t do
    if line[e].valid then
      if line[e].tag = r then
        hit := e;
      endif;
    endif;
  endfor;
  return hit;
end;

function in_cache(r: reg_t): boolean;
begin
  return exists e: entry_t do line[e].valid & line[e].tag = r endexists;
end;

-- Lookups see only live entries: not drained and not retired.
function live(b: buffer_t): boolean;
begin
  return wbb[b].busy & !wbb[b].drained & !wbb[b].dead;
end;

function in_buffer(r: reg_t): boolean;
begin
  return exists b: buffer_t do live(b) & wbb[b].tag = r endexists;
end;

function buffer_of(r: reg_t): buffer_t;
var hit: buffer_t;
begin
  undefine hit;
  for b: buffer_t do
    if live(b) then
      if wbb[b].tag = r then
        hit := b;
      endif;
    endif;
  endfor;
  return hit;
end;

function free_buffers(): count_t;
var n: count_t;
begin
  n := 0;
  for b: buffer_t do
    if !wbb[b].busy then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function clean_lines(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if !line[e].valid | !line[e].dirty then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function flight_empty(): boolean;
begin
  return !exists f: flight_t do flight[f].valid endexists;
end;

function in_flight_results(): 0..REGS;
var n: 0..REGS;
begin
  n := 0;
  for r: reg_t do
    if outstanding[r] != FREE then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- Lane results outstanding, from acceptance to the lane handshake
function lane_results(): 0..REGS;
var n: 0..REGS;
begin
  n := 0;
  for r: reg_t do
    if outstanding[r] != FREE & bank_of(r) = 0 then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- Forwards from entry b that read after this edge, or with later set, after
-- the next one. A flight reads its forwards in XB, at age last + 3.
function forward_held(b: buffer_t; later: boolean): boolean;
begin
  return exists f: flight_t do
           flight[f].valid
           & (exists s: slot_t do
                flight[f].source[s].kind = FORWARD & flight[f].source[s].buffer = b
              endexists)
           & ((!later & flight[f].age < flight[f].last + 3)
              | (later & flight[f].age < flight[f].last + 2))
         endexists;
end;

-- A fill is in flight on e until it lands, cancelled or not.
function fill_inflight(e: entry_t): boolean;
begin
  return exists f: flight_t do
           flight[f].valid & flight[f].fill_slot != SLOTS & flight[f].fill_entry = e
         endexists;
end;

procedure clear_instr(var i: instr_t);
begin
  i.valid := false;
  undefine i.src;
  undefine i.reuse;
  undefine i.writes;
end;

procedure clear_flight(f: flight_t);
begin
  flight[f].valid := false;
  undefine flight[f].age;
  undefine flight[f].last;
  undefine flight[f].source;
  undefine flight[f].fill_slot;
  undefine flight[f].fill_entry;
  undefine flight[f].cancelled;
  undefine flight[f].writes;
end;

procedure clear_result(var x: result_rec_t);
begin
  x.valid := false;
  undefine x.reg;
  undefine x.entry;
end;

procedure clear_wbb(b: buffer_t);
begin
  wbb[b].busy := false;
  undefine wbb[b].tag;
  undefine wbb[b].data_valid;
  undefine wbb[b].data;
  undefine wbb[b].drained;
  undefine wbb[b].dead;
  undefine wbb[b].age;
end;

procedure clear_line(e: entry_t);
begin
  line[e].valid := false;
  undefine line[e].tag;
  undefine line[e].dirty;
  line[e].pending := false;
  undefine line[e].fill;
  undefine line[e].data;
end;

-- LRU: move e to the most recently used rank.
procedure touch(e: entry_t);
var old: rank_t;
begin
  old := line[e].rank;
  for x: entry_t do
    if line[x].rank > old then
      line[x].rank := line[x].rank - 1;
    endif;
  endfor;
  line[e].rank := ENTRIES-1;
end;

-- Invalid lines come first, then the least recently used.
function older_line(e: entry_t; than: entry_t): boolean;
begin
  if line[e].valid & !line[than].valid then
    return false;
  elsif !line[e].valid & line[than].valid then
    return true;
  else
    return line[e].rank < line[than].rank;
  endif;
end;

procedure buffer_free(b: buffer_t);
var old: 0..BUFFERS-1;
begin
  old := wbb[b].age;
  for x: buffer_t do
    if wbb[x].busy then
      if wbb[x].age > old then
        wbb[x].age := wbb[x].age - 1;
      endif;
    endif;
  endfor;
  clear_wbb(b);
end;

-- A result makes every stored copy of its register an older one. No operand
-- read or fill of the register is in flight then, by the scheduler contract.
procedure mark_stale(r: reg_t);
begin
  bank_data[r] := 0;
  for b: bank_t do
    if bank_op[b].valid then
      if bank_op[b].write & bank_op[b].reg = r then
        bank_op[b].data := 0;
      endif;
    endif;
  endfor;
  for e: entry_t do
    if line[e].valid & !line[e].pending then
      if line[e].tag = r & !isundefined(line[e].data) then
        line[e].data := 0;
      endif;
    endif;
  endfor;
  for b: buffer_t do
    if wbb[b].busy then
      if wbb[b].tag = r & wbb[b].data_valid then
        wbb[b].data := 0;
      endif;
    endif;
  endfor;
  if victim_rd.valid then
    if wbb[victim_rd.buffer].tag = r then
      line[victim_rd.entry].data := 0;
    endif;
  endif;
end;

-- CLOCK CYCLE

-- A result port keeps valid and its payload until the handshake. A master
-- that drops valid whenever ready rises can be starved, so the model holds it.
-- Results of bank 0 registers return on the lane port and those of bank 1
-- registers on the load port, which keeps both ports busy at this size.
-- A clock cycle takes two rules: the first picks the result and flush inputs,
-- the second the issue input, and then evaluates the cycle. Splitting the
-- choice keeps the number of rule instances per state small.
-- The first rule also picks a bank that reads of instructions beyond the
-- budget keep closed to drains in this cycle, at most BLOCKS times in a run.
ruleset lr: opt_reg_t; dr: opt_reg_t; fl: boolean; cl: 0..BANKS do
  rule "result inputs"
    !inputs_set
    & (lr = NONE | (outstanding[lr] = RETURNABLE & bank_of(lr) = 0))
    & (dr = NONE | (outstanding[dr] = RETURNABLE & bank_of(dr) = 1))
    & (offer[0] = NONE | lr = offer[0])
    & (offer[1] = NONE | dr = offer[1])
    & (!fl | (ENABLE_FLUSH & flush = RUN))
    & (cl = BANKS | blocks > 0)
  ==>
  begin
    inputs_set := true;
    in_lr := lr;
    in_dr := dr;
    in_fl := fl;
    in_cl := cl;
    if cl != BANKS then
      blocks := blocks - 1;
    endif;
  end;
end;

-- Every source carries the reuse hint, and an instruction that writes a
-- register writes its first source register. Its result returns on the lane
-- port when that register is in bank 0.
ruleset iv: boolean; s0: reg_t; s1: reg_t; writes: boolean do
  rule "cycle"
    inputs_set
    & (iv | (s0 = 0 & s1 = 0 & !writes))
    & s0 <= s1
    & (!iv | (!in_fl & budget > 0 & outstanding[s0] = FREE & outstanding[s1] = FREE
              & (!writes | in_flight_results() < MAX_RESULTS)))
  ==>
  var
    tg: instr_t;
    do_tg: boolean;
    ba_busy: boolean;
    new_rec: flight_rec_t;
    new_id: flight_t;
    have_id: boolean;
    excluded: array [entry_t] of boolean;
    taken: array [entry_t] of boolean;
    hit_p: array [port_t] of boolean;
    entry_p: array [port_t] of entry_t;
    killed: array [buffer_t] of boolean;
    o1: entry_t;
    k1: entry_t;
    k2: entry_t;
    have_o1: boolean;
    have_k1: boolean;
    have_k2: boolean;
    first: port_t;
    p: port_t;
    owner_active: boolean;
    reserve: boolean;
    result_in_r1: boolean;
    victim_dirty: boolean;
    victim_entry: entry_t;
    victim_buffer: buffer_t;
    victim_tag: reg_t;
    port_used: boolean;
    best: entry_t;
    have_best: boolean;
    candidate: boolean;
    count: array [bank_t] of 0..SLOTS;
    k: round_t;
    fill_slot: 0..SLOTS;
    fill_dirty_ok: boolean;
    flush_dirty_ok: boolean;
    read_op: array [bank_t] of bank_op_t;
    closed: array [bank_t] of boolean;
    draining: array [buffer_t] of boolean;
    drain_op: array [bank_t] of bank_op_t;
    drain_b: buffer_t;
    have_drain: boolean;
    any_drain: boolean;
    releasing: array [buffer_t] of boolean;
    leaving_next: array [buffer_t] of boolean;
    xb: flight_t;
    have_xb: boolean;
    out_data: array [slot_t] of data_t;
    fill_lands: boolean;
    fill_id: flight_t;
    fill_data: data_t;
    fill_dropped: boolean;
    victim_data: data_t;
    vr_next: victim_rd_t;
    r2_next: array [port_t] of result_rec_t;
    is_leaves: boolean;
    accept: boolean;
    accept_r: array [port_t] of boolean;
    rin: array [port_t] of opt_reg_t;
    xb_writes: boolean;
    flush_entry: entry_t;
    have_flush_entry: boolean;
    fl: boolean;
    third: 0..BANKS;
    pushed: boolean;
    reuse: boolean;
    dst: opt_reg_t;
    pre_clean: 0..ENTRIES;
    pre_free: count_t;
    clean_floor: -4..ENTRIES;
    both_clean: boolean;
    one_clean: boolean;
    port_use: boolean;
    avail: count_t;
    grant_ok: boolean;
    pipe_empty: boolean;
    flush_next: flush_t;
    flush_clear: boolean;
    flush_moved: boolean;
    hold_results: boolean;
    starved: array [port_t] of boolean;
    due: array [port_t] of boolean;
    contested: boolean;
    pick: port_t;
    ready_next: array [port_t] of boolean;
    token_next: array [port_t] of boolean;
    issue_hold: boolean;
    lane_accept: boolean;
  begin
    reuse := true;
    if writes then
      dst := s0;
    else
      dst := NONE;
    endif;
    rin[0] := in_lr;
    rin[1] := in_dr;
    fl := in_fl;
    inputs_set := false;
    undefine in_lr;
    undefine in_dr;
    undefine in_fl;
    third := in_cl;
    undefine in_cl;
    pre_clean := clean_lines();
    pre_free := free_buffers();

    -- TG admission
    ba_busy := exists f: flight_t do flight[f].valid & flight[f].age <= flight[f].last endexists;
    do_tg := issue.valid & !ba_busy;
    if do_tg then
      tg := issue;
    else
      clear_instr(tg);
    endif;

    for e: entry_t do
      excluded[e] := false;
    endfor;
    port_used := false;
    victim_dirty := false;
    undefine victim_entry;
    undefine victim_buffer;
    undefine victim_tag;
    vr_next.valid := false;
    undefine vr_next.entry;
    undefine vr_next.buffer;

    -- TG LOOKUP
    if do_tg then
      new_rec.valid := true;
      new_rec.age := 1;
      new_rec.writes := tg.writes;
      new_rec.cancelled := false;
      new_rec.fill_slot := SLOTS;
      undefine new_rec.fill_entry;
      for b: bank_t do
        count[b] := 0;
      endfor;
      for s: slot_t do
        alias src: new_rec.source[s] do
          src.reg := tg.src[s];
          undefine src.entry;
          undefine src.waiting;
          undefine src.fill;
          undefine src.buffer;
          undefine src.round;
          undefine src.staged;
          if s > 0 & tg.src[s] = tg.src[0] then
            src.kind := DUP;
            undefine src.reg;
          elsif in_cache(tg.src[s]) then
            src.kind := HIT;
            src.entry := line_of(tg.src[s]);
            src.waiting := line[src.entry].pending;
            if src.waiting then
              src.fill := line[src.entry].fill;
            endif;
            excluded[src.entry] := true;
            undefine src.reg;
          elsif in_buffer(tg.src[s]) then
            src.kind := FORWARD;
            src.buffer := buffer_of(tg.src[s]);
          else
            src.kind := BANK;
            src.round := count[bank_of(tg.src[s])];
            count[bank_of(tg.src[s])] := count[bank_of(tg.src[s])] + 1;
          endif;
        endalias;
      endfor;
      k := 0;
      for b: bank_t do
        if count[b] > 1 then
          k := count[b] - 1;
        endif;
      endfor;
      new_rec.last := k;
    endif;

    -- R1 LOOKUP
    for q: port_t do
      hit_p[q] := false;
      undefine entry_p[q];
      if r1[q].valid then
        if in_cache(r1[q].reg) then
          hit_p[q] := true;
          entry_p[q] := line_of(r1[q].reg);
          excluded[entry_p[q]] := true;
        endif;
      endif;
    endfor;
    result_in_r1 := r1[0].valid | r1[1].valid;
    owner_active := exists q: port_t do tok[q] & r1[q].valid & !hit_p[q] endexists;
    reserve := tok_next[0] | tok_next[1];

    -- A result that misses retires the live buffer entry of its register
    for b: buffer_t do
      killed[b] := false;
      if live(b) & !BUG_NO_RETIRE then
        for q: port_t do
          if r1[q].valid & !hit_p[q] then
            if wbb[b].tag = r1[q].reg then
              killed[b] := true;
            endif;
          endif;
        endfor;
      endif;
    endfor;

    -- O1, K1 AND K2 over the entries that neither TG nor a result hits
    have_o1 := false;
    have_k1 := false;
    have_k2 := false;
    undefine o1;
    undefine k1;
    undefine k2;
    for e: entry_t do
      if !excluded[e] then
        if !have_o1 then
          o1 := e;
          have_o1 := true;
        elsif older_line(e, o1) then
          o1 := e;
        endif;
        if !line[e].valid | !line[e].dirty then
          if !have_k1 then
            k1 := e;
            have_k1 := true;
          elsif older_line(e, k1) then
            k2 := k1;
            have_k2 := true;
            k1 := e;
          elsif !have_k2 then
            k2 := e;
            have_k2 := true;
          elsif older_line(e, k2) then
            k2 := e;
          endif;
        endif;
      endif;
    endfor;

    -- R1 VICTIMS
    -- The token holder chooses first, else the lane result. A dirty line is a
    -- candidate only for the holder.
    if tok[1] then
      first := 1;
    else
      first := 0;
    endif;
    for e: entry_t do
      taken[e] := excluded[e];
    endfor;
    for i: port_t do
      if i = 0 then
        p := first;
      else
        p := 1 - first;
      endif;
      if r1[p].valid & !hit_p[p] then
        have_best := false;
        undefine best;
        for e: entry_t do
          candidate := !taken[e] & (!line[e].valid | !line[e].dirty | (tok[p] & !port_used));
          if candidate then
            if !have_best then
              best := e;
              have_best := true;
            elsif older_line(e, best) then
              best := e;
            endif;
          endif;
        endfor;
        assert have_best "accepted result has no entry in R1";
        assert (have_o1 & best = o1) | (have_k1 & best = k1) | (have_k2 & best = k2)
          "result victim outside O1, K1 and K2";
        entry_p[p] := best;
        taken[best] := true;
        if line[best].valid & line[best].dirty then
          assert !port_used "second dirty victim in one cycle";
          port_used := true;
          victim_dirty := true;
          victim_entry := best;
          victim_tag := line[best].tag;
        endif;
      endif;
    endfor;

    -- FILL GRANT
    -- The fill keeps clear of O1, K1 and K2 while a result is in R1, and of
    -- entries whose earlier fill is still in flight.
    fill_slot := SLOTS;
    if do_tg & tg.reuse then
      for s: slot_t do
        if fill_slot = SLOTS & new_rec.source[s].kind = BANK then
          fill_slot := s;
        endif;
      endfor;
    endif;
    fill_dirty_ok := !owner_active & flush = RUN & pre_free >= 1 + (reserve ? 1 : 0);
    if fill_slot != SLOTS then
      have_best := false;
      undefine best;
      for e: entry_t do
        candidate := !excluded[e] & !fill_inflight(e)
                     & !(result_in_r1 & ((have_o1 & e = o1) | (have_k1 & e = k1) | (have_k2 & e = k2)))
                     & (!line[e].valid | !line[e].dirty | fill_dirty_ok);
        if candidate then
          if !have_best then
            best := e;
            have_best := true;
          elsif older_line(e, best) then
            best := e;
          endif;
        endif;
      endfor;
      if have_best then
        new_rec.fill_slot := fill_slot;
        new_rec.fill_entry := best;
        if line[best].valid & line[best].dirty then
          assert !port_used "second dirty victim in one cycle";
          port_used := true;
          victim_dirty := true;
          victim_entry := best;
          victim_tag := line[best].tag;
        endif;
      endif;
    endif;

    -- FLUSH WRITE-BACK
    flush_dirty_ok := flush = FLUSH_EVICT & pre_free > 0;
    have_flush_entry := false;
    undefine flush_entry;
    if flush_dirty_ok then
      for e: entry_t do
        if !have_flush_entry & line[e].valid & line[e].dirty then
          flush_entry := e;
          have_flush_entry := true;
        endif;
      endfor;
      if have_flush_entry then
        assert !port_used "second dirty victim in one cycle";
        port_used := true;
        victim_dirty := true;
        victim_entry := flush_entry;
        victim_tag := line[flush_entry].tag;
      endif;
    endif;

    -- XB AND OPERAND CHECK
    have_xb := false;
    undefine xb;
    fill_lands := false;
    fill_dropped := false;
    undefine fill_id;
    undefine fill_data;
    for f: flight_t do
      if flight[f].valid then
        if flight[f].age = flight[f].last + 3 then
          xb := f;
          have_xb := true;
        endif;
      endif;
    endfor;
    undefine out_data;
    if have_xb then
      for s: slot_t do
        alias src: flight[xb].source[s] do
          switch src.kind
          case HIT:
            assert !src.waiting "operand still waits for its fill in XB";
            out_data[s] := src.staged;
          case FORWARD:
            assert wbb[src.buffer].busy & wbb[src.buffer].tag = src.reg & wbb[src.buffer].data_valid
              "forward from an entry that lost its data";
            out_data[s] := wbb[src.buffer].data;
          case BANK:
            if src.round = flight[xb].last then
              out_data[s] := bank_read[bank_of(src.reg)];
            else
              out_data[s] := src.staged;
            endif;
          case STAGED:
            out_data[s] := src.staged;
          case DUP:
            out_data[s] := out_data[0];
          endswitch;
          assert out_data[s] = 1 "operand is not the newest value";
        endalias;
      endfor;
      if flight[xb].fill_slot != SLOTS then
        fill_lands := true;
        fill_id := xb;
        fill_data := out_data[flight[xb].fill_slot];
        fill_dropped := flight[xb].cancelled;
      endif;
    endif;

    -- VICTIM READ PORT
    undefine victim_data;
    if victim_rd.valid then
      victim_data := line[victim_rd.entry].data;
    endif;

    -- BANK READS FOR THE NEXT CYCLE
    for b: bank_t do
      read_op[b].valid := false;
      undefine read_op[b].write;
      undefine read_op[b].reg;
      undefine read_op[b].data;
    endfor;
    for f: flight_t do
      if flight[f].valid then
        if flight[f].age <= flight[f].last then
          for s: slot_t do
            if flight[f].source[s].kind = BANK & flight[f].source[s].round = flight[f].age then
              read_op[bank_of(flight[f].source[s].reg)].valid := true;
              read_op[bank_of(flight[f].source[s].reg)].write := false;
              read_op[bank_of(flight[f].source[s].reg)].reg := flight[f].source[s].reg;
            endif;
          endfor;
        endif;
      endif;
    endfor;
    if do_tg then
      for s: slot_t do
        if new_rec.source[s].kind = BANK & new_rec.source[s].round = 0 then
          read_op[bank_of(new_rec.source[s].reg)].valid := true;
          read_op[bank_of(new_rec.source[s].reg)].write := false;
          read_op[bank_of(new_rec.source[s].reg)].reg := new_rec.source[s].reg;
        endif;
      endfor;
    endif;

    -- Banks closed to drains: this cycle's reads, and in the lookup cycle also
    -- the banks of the sources found in the buffer
    for b: bank_t do
      closed[b] := read_op[b].valid;
    endfor;
    if third != BANKS then
      closed[third] := true;
    endif;
    if do_tg & !BUG_OPEN_FORWARD_BANK then
      for s: slot_t do
        if new_rec.source[s].kind = FORWARD then
          closed[bank_of(new_rec.source[s].reg)] := true;
        endif;
      endfor;
    endif;

    -- DRAIN SELECT
    -- Each bank drains its oldest candidate. Victim data can drain in the
    -- cycle it arrives, straight from the victim read port.
    any_drain := false;
    for b: buffer_t do
      draining[b] := false;
    endfor;
    for c: bank_t do
      drain_op[c].valid := false;
      undefine drain_op[c].write;
      undefine drain_op[c].reg;
      undefine drain_op[c].data;
      have_drain := false;
      undefine drain_b;
      if !closed[c] then
        for b: buffer_t do
          if wbb[b].busy then
            if !wbb[b].drained & !wbb[b].dead & bank_of(wbb[b].tag) = c
               & (wbb[b].data_valid | (victim_rd.valid & victim_rd.buffer = b)) then
              if !have_drain then
                drain_b := b;
                have_drain := true;
              elsif wbb[b].age < wbb[drain_b].age then
                drain_b := b;
              endif;
            endif;
          endif;
        endfor;
      endif;
      if have_drain then
        any_drain := true;
        draining[drain_b] := true;
        drain_op[c].valid := true;
        drain_op[c].write := true;
        drain_op[c].reg := wbb[drain_b].tag;
        if wbb[drain_b].data_valid then
          drain_op[c].data := wbb[drain_b].data;
        else
          drain_op[c].data := victim_data;
        endif;
      endif;
    endfor;

    -- RELEASES
    -- An entry leaves once its data is in and it is drained, draining or
    -- retired, and no earlier forward still has to read it.
    for b: buffer_t do
      releasing[b] := false;
      leaving_next[b] := false;
      if wbb[b].busy then
        if (wbb[b].data_valid | (victim_rd.valid & victim_rd.buffer = b))
           & (wbb[b].drained | draining[b] | wbb[b].dead) then
          if !forward_held(b, false) then
            releasing[b] := true;
          elsif !forward_held(b, true) then
            leaving_next[b] := true;
          endif;
        endif;
      endif;
    endfor;
    if do_tg then
      for s: slot_t do
        if new_rec.source[s].kind = FORWARD then
          assert !releasing[new_rec.source[s].buffer] "lookup forwards from an entry that leaves at this edge";
        endif;
      endfor;
    endif;

    -- RESULT R2 (data of R1 of the last cycle)
    for q: port_t do
      if r1[q].valid then
        r2_next[q] := r1[q];
        r2_next[q].entry := entry_p[q];
      else
        clear_result(r2_next[q]);
      endif;
    endfor;

    -- FLUSH SEQUENCE
    pipe_empty := !issue.valid & !skid.valid & flight_empty() & !r1[0].valid & !r1[1].valid
                  & !r2[0].valid & !r2[1].valid & !victim_rd.valid
                  & !tok[0] & !tok[1] & !tok_next[0] & !tok_next[1] & !res_ready[0] & !res_ready[1];
    flush_next := flush;
    flush_clear := false;
    switch flush
    case RUN:
      if fl then
        flush_next := FLUSH_WAIT;
      endif;
    case FLUSH_WAIT:
      if pipe_empty then
        flush_next := FLUSH_EVICT;
      endif;
    case FLUSH_EVICT:
      if !exists e: entry_t do line[e].valid & line[e].dirty endexists then
        flush_next := FLUSH_DRAIN;
      endif;
    case FLUSH_DRAIN:
      if pre_free = BUFFERS & !victim_rd.valid then
        flush_next := RUN;
        flush_clear := true;
      endif;
    endswitch;
    hold_results := flush_next != RUN;
    flush_moved := flush_next != flush;

    -- READY FLOPS
    -- Computed from this cycle's state for a handshake at the next edge but
    -- one. Clean entries less the results in R1 and the readies already set
    -- must cover the sources' pins and the new results, else one port gets
    -- the victim port token, which needs 1 + use + reserve buffer entries
    -- that are free or certain to leave by then.
    clean_floor := pre_clean;
    for q: port_t do
      if r1[q].valid then
        clean_floor := clean_floor - 1;
      endif;
      if res_ready[q] then
        clean_floor := clean_floor - 1;
      endif;
    endfor;
    both_clean := clean_floor >= SLOTS + 2;
    one_clean := clean_floor >= SLOTS + 1;
    port_use := owner_active | (fill_dirty_ok & fill_slot != SLOTS) | flush_dirty_ok;
    avail := 0;
    for b: buffer_t do
      if !wbb[b].busy | releasing[b] | leaving_next[b] then
        avail := avail + 1;
      endif;
    endfor;
    grant_ok := avail >= 1 + (port_use ? 1 : 0) + (reserve ? 1 : 0);

    -- Turn: a waiting lane result, a waiting load return, the port that was
    -- active at the last edge (lanes first), else alternate. A starved load
    -- return goes before everything.
    starved[0] := res_wait[0] = LANE_WAITS;
    starved[1] := res_wait[1] = LOAD_WAITS;
    due[0] := !res_ready[0] & res_wait[0] != 0;
    due[1] := !res_ready[1] & res_wait[1] != 0;
    contested := !due[0] & !due[1] & seen[0] = seen[1];
    if due[1] & starved[1] then
      pick := 1;
    elsif due[0] then
      pick := 0;
    elsif due[1] then
      pick := 1;
    elsif seen[0] then
      pick := 0;
    elsif seen[1] then
      pick := 1;
    else
      pick := turn;
    endif;
    for q: port_t do
      ready_next[q] := !hold_results & (both_clean | (pick = q & (grant_ok | one_clean)));
      token_next[q] := !hold_results & grant_ok & pick = q;
    endfor;

    -- Issue hold, from this cycle's state
    issue_hold := flush_next != RUN | (pre_free = 0 & buf_full_q) | lanes_out >= LANE_LIMIT - 1
                  | (starved[0] & !res_ready[0]) | (starved[1] & !res_ready[1]);

    ------------------------------------------------------------------
    -- CLOSING EDGE
    ------------------------------------------------------------------

    -- Staging registers: hit data in the first BA cycle, early bank rounds after BR
    for f: flight_t do
      if flight[f].valid then
        for s: slot_t do
          alias src: flight[f].source[s] do
            if src.kind = HIT & flight[f].age = 1 & !src.waiting then
              src.staged := line[src.entry].data;
              src.kind := STAGED;
              undefine src.entry;
              undefine src.waiting;
            endif;
            if src.kind = BANK then
              if src.round < flight[f].last & flight[f].age = src.round + 3 then
                src.staged := bank_read[bank_of(src.reg)];
                src.kind := STAGED;
                undefine src.reg;
                undefine src.round;
              endif;
            endif;
          endalias;
        endfor;
      endif;
    endfor;

    -- Fill bypass into waiting staging registers
    if fill_lands then
      for f: flight_t do
        if flight[f].valid & f != fill_id then
          for s: slot_t do
            alias src: flight[f].source[s] do
              if src.kind = HIT then
                if src.waiting then
                  if src.fill = fill_id then
                    if !BUG_NO_BYPASS then
                      src.staged := fill_data;
                    endif;
                    src.kind := STAGED;
                    undefine src.entry;
                    undefine src.waiting;
                    undefine src.fill;
                  endif;
                endif;
              endif;
            endalias;
          endfor;
        endif;
      endfor;
      if do_tg then
        for s: slot_t do
          if new_rec.source[s].kind = HIT then
            if new_rec.source[s].waiting then
              if new_rec.source[s].fill = fill_id then
                assert !fill_dropped "a lookup in the landing cycle hit a dropped fill";
                new_rec.source[s].waiting := false;
                undefine new_rec.source[s].fill;
              endif;
            endif;
          endif;
        endfor;
      endif;
    endif;

    -- Banks
    -- Idle read data is undefined in the model, which keeps the state space small
    -- and makes a read of stale bank data an error.
    for b: bank_t do
      if isundefined(sram_out[b]) then
        undefine bank_read[b];
      else
        bank_read[b] := sram_out[b];
      endif;
      undefine sram_out[b];
      if bank_op[b].valid then
        if bank_op[b].write then
          bank_data[bank_op[b].reg] := bank_op[b].data;
        else
          sram_out[b] := bank_data[bank_op[b].reg];
        endif;
      endif;
    endfor;
    for b: bank_t do
      assert !(read_op[b].valid & drain_op[b].valid) "bank read and drain in one bank";
      if drain_op[b].valid then
        bank_op[b] := drain_op[b];
      else
        bank_op[b] := read_op[b];
      endif;
    endfor;

    -- Cache data: R2 writes, fill landing
    for q: port_t do
      if r2[q].valid then
        line[r2[q].entry].data := 1;
      endif;
    endfor;
    if fill_lands then
      if !fill_dropped then
        assert line[flight[fill_id].fill_entry].pending & line[flight[fill_id].fill_entry].fill = fill_id
          "fill lands on an entry that does not wait for it";
        line[flight[fill_id].fill_entry].data := fill_data;
        line[flight[fill_id].fill_entry].pending := false;
        undefine line[flight[fill_id].fill_entry].fill;
      endif;
    endif;

    -- Write-back buffer: victim data, drains, retires, releases, then the new victim
    if victim_rd.valid then
      assert wbb[victim_rd.buffer].busy & !wbb[victim_rd.buffer].data_valid "victim data without a waiting entry";
      wbb[victim_rd.buffer].data := victim_data;
      wbb[victim_rd.buffer].data_valid := true;
    endif;
    for b: buffer_t do
      if draining[b] then
        wbb[b].drained := true;
      endif;
      if killed[b] then
        wbb[b].dead := true;
      endif;
    endfor;
    for b: buffer_t do
      if releasing[b] then
        buffer_free(b);
      endif;
    endfor;
    if victim_dirty then
      assert pre_free > 0 "dirty victim without a free buffer entry";
      assert !in_buffer(victim_tag) "dirty victim whose register has a live buffer entry";
      have_best := false;
      for b: buffer_t do
        if !wbb[b].busy & !have_best then
          victim_buffer := b;
          have_best := true;
        endif;
      endfor;
      wbb[victim_buffer].busy := true;
      wbb[victim_buffer].tag := victim_tag;
      wbb[victim_buffer].data_valid := false;
      undefine wbb[victim_buffer].data;
      wbb[victim_buffer].drained := false;
      wbb[victim_buffer].dead := false;
      wbb[victim_buffer].age := BUFFERS - 1 - free_buffers();
      vr_next.valid := true;
      vr_next.entry := victim_entry;
      vr_next.buffer := victim_buffer;
    endif;
    victim_rd := vr_next;

    -- Tags: TG hits, R1 results, then the fill
    if do_tg then
      for s: slot_t do
        if new_rec.source[s].kind = HIT then
          touch(new_rec.source[s].entry);
        endif;
      endfor;
    endif;
    for q: port_t do
      if r1[q].valid then
        alias l: line[entry_p[q]] do
          if l.pending then
            if !BUG_NO_FILL_CANCEL then
              flight[l.fill].cancelled := true;
            endif;
            l.pending := false;
            undefine l.fill;
          endif;
          l.valid := true;
          l.tag := r1[q].reg;
          l.dirty := true;
        endalias;
        touch(entry_p[q]);
      endif;
    endfor;
    if do_tg then
      if new_rec.fill_slot != SLOTS then
        alias l: line[new_rec.fill_entry] do
          l.valid := true;
          l.tag := new_rec.source[new_rec.fill_slot].reg;
          l.dirty := false;
          l.pending := true;
        endalias;
        touch(new_rec.fill_entry);
      endif;
    endif;
    if have_flush_entry then
      line[flush_entry].dirty := false;
    endif;

    -- Flight records move on
    if have_xb then
      xb_writes := flight[xb].writes;
      clear_flight(xb);
    else
      xb_writes := false;
    endif;
    for f: flight_t do
      if flight[f].valid then
        flight[f].age := flight[f].age + 1;
      endif;
    endfor;
    if do_tg then
      have_id := false;
      undefine new_id;
      for f: flight_t do
        if !flight[f].valid & !have_id then
          new_id := f;
          have_id := true;
        endif;
      endfor;
      assert have_id "more instructions in flight than the pipeline holds";
      flight[new_id] := new_rec;
      if new_rec.fill_slot != SLOTS then
        line[new_rec.fill_entry].fill := new_id;
      endif;
    endif;

    -- Operands leave; the result may return from the next edge on
    if opnd_valid & opnd_writes then
      outstanding[writers[0]] := RETURNABLE;
      for i: 0..MAX_RESULTS-2 do
        writers[i] := writers[i+1];
      endfor;
      writers[MAX_RESULTS-1] := NONE;
    endif;
    opnd_valid := have_xb;
    opnd_writes := xb_writes;
    r2 := r2_next;

    -- Issue port
    is_leaves := do_tg;
    accept := iv & iss_ready;
    if is_leaves | !issue.valid then
      if skid.valid then
        issue := skid;
        clear_instr(skid);
      else
        clear_instr(issue);
      endif;
    endif;
    lane_accept := false;
    if accept then
      budget := budget - 1;
      if !issue.valid then
        issue.valid := true;
        issue.src[0] := s0;
        issue.src[1] := s1;
        issue.reuse := reuse;
        issue.writes := dst != NONE;
      else
        assert !skid.valid "issue accepted with a full skid register";
        skid.valid := true;
        skid.src[0] := s0;
        skid.src[1] := s1;
        skid.reuse := reuse;
        skid.writes := dst != NONE;
      endif;
      if dst != NONE then
        lane_accept := bank_of(dst) = 0;
        outstanding[dst] := WAIT_OPERANDS;
        pushed := false;
        for i: 0..MAX_RESULTS-1 do
          if writers[i] = NONE & !pushed then
            writers[i] := dst;
            pushed := true;
          endif;
        endfor;
        assert pushed "writer queue overflow";
      endif;
    endif;

    -- Result ports
    for q: port_t do
      accept_r[q] := rin[q] != NONE & res_ready[q];
      if accept_r[q] then
        mark_stale(rin[q]);
        outstanding[rin[q]] := FREE;
        r1[q].valid := true;
        r1[q].reg := rin[q];
        undefine r1[q].entry;
        offer[q] := NONE;
      else
        clear_result(r1[q]);
        offer[q] := rin[q];
      endif;
      if rin[q] = NONE | res_ready[q] then
        res_wait[q] := 0;
      elsif !starved[q] then
        res_wait[q] := res_wait[q] + 1;
      endif;
      seen[q] := rin[q] != NONE;
    endfor;

    -- Lane results outstanding
    if lane_accept & !accept_r[0] then
      lanes_out := lanes_out + 1;
    elsif !lane_accept & accept_r[0] & lanes_out != 0 then
      lanes_out := lanes_out - 1;
    elsif lane_accept & accept_r[0] & BUG_LANE_COUNT then
      lanes_out := lanes_out + 1;
    endif;

    -- Ready flops, tokens and flush state
    for q: port_t do
      res_ready[q] := ready_next[q];
      tok[q] := tok_next[q];
      tok_next[q] := token_next[q];
    endfor;
    if contested & !both_clean then
      turn := 1 - turn;
    endif;
    buf_full_q := pre_free = 0;
    flush := flush_next;
    if flush_clear then
      for e: entry_t do
        clear_line(e);
      endfor;
    endif;
    iss_ready := !skid.valid & !issue_hold;

    -- Deadlock watch: a request waits and nothing in the block moved
    if (issue.valid | rin[0] != NONE | rin[1] != NONE | flush != RUN | free_buffers() < BUFFERS)
       & !(do_tg | have_xb | accept | accept_r[0] | accept_r[1] | any_drain | victim_dirty
           | victim_rd.valid | r2[0].valid | r2[1].valid | !flight_empty() | flush_moved) then
      if held < PATIENCE then
        held := held + 1;
      endif;
    else
      held := 0;
    endif;
  end;
end;

-- START

-- Every run starts with all lines valid, holding three of the registers, each
-- line clean or dirty, so that the first instructions already evict. In the
-- second size the two registers left out may start with a live buffer entry
-- that holds their newest value, and with a result outstanding whose
-- operands have left.
ruleset absent0: reg_t; absent1: reg_t; dirty0: boolean; dirty1: boolean; dirty2: boolean;
        buffered0: boolean; buffered1: boolean; returning0: boolean; returning1: boolean do
startstate
var rank: rank_t;
    r: 0..REGS+2;
    dirty: array [rank_t] of boolean;
    left: array [0..1] of reg_t;
    buffered: array [0..1] of boolean;
    returning: array [0..1] of boolean;
    n: count_t;
    placed: boolean;
begin
  left[0] := absent0;
  if REGS - ENTRIES >= 2 then
    left[1] := absent1;
  else
    left[1] := absent0;
  endif;
  buffered[0] := BUFFER_CASES & buffered0;
  buffered[1] := BUFFER_CASES & buffered1 & left[1] != left[0];
  returning[0] := BUFFER_CASES & returning0;
  returning[1] := BUFFER_CASES & returning1 & left[1] != left[0];
  for x: reg_t do
    bank_data[x] := 1;
    outstanding[x] := FREE;
  endfor;
  for b: bank_t do
    bank_op[b].valid := false;
    undefine bank_op[b].write;
    undefine bank_op[b].reg;
    undefine bank_op[b].data;
    undefine sram_out[b];
    undefine bank_read[b];
  endfor;
  for e: entry_t do
    clear_line(e);
  endfor;
  dirty[0] := dirty0;
  dirty[1] := dirty1;
  dirty[2] := dirty2;
  rank := 0;
  r := 0;
  for e: entry_t do
    if r = left[0] | r = left[1] then
      r := r + 1;
    endif;
    if r = left[0] | r = left[1] then
      r := r + 1;
    endif;
    line[e].valid := true;
    line[e].tag := r;
    line[e].dirty := dirty[rank];
    line[e].data := 1;
    if dirty[rank] then
      bank_data[r] := 0;
    endif;
    line[e].rank := rank;
    if rank < ENTRIES-1 then
      rank := rank + 1;
    endif;
    r := r + 1;
  endfor;
  for b: buffer_t do
    clear_wbb(b);
  endfor;
  n := 0;
  lanes_out := 0;
  for i: 0..1 do
    if buffered[i] then
      placed := false;
      for b: buffer_t do
        if !wbb[b].busy & !placed then
          placed := true;
          wbb[b].busy := true;
          wbb[b].tag := left[i];
          wbb[b].data_valid := true;
          wbb[b].data := 1;
          wbb[b].drained := false;
          wbb[b].dead := false;
          wbb[b].age := n;
          bank_data[left[i]] := 0;
        endif;
      endfor;
      n := n + 1;
    endif;
    if returning[i] then
      outstanding[left[i]] := RETURNABLE;
      if bank_of(left[i]) = 0 then
        lanes_out := lanes_out + 1;
      endif;
    endif;
  endfor;
  buf_full_q := false;
  victim_rd.valid := false;
  undefine victim_rd.entry;
  undefine victim_rd.buffer;
  clear_instr(issue);
  clear_instr(skid);
  iss_ready := false;
  for f: flight_t do
    clear_flight(f);
  endfor;
  opnd_valid := false;
  opnd_writes := false;
  for i: 0..MAX_RESULTS-1 do
    writers[i] := NONE;
  endfor;
  for q: port_t do
    clear_result(r1[q]);
    clear_result(r2[q]);
    res_ready[q] := false;
    tok[q] := false;
    tok_next[q] := false;
    res_wait[q] := 0;
    seen[q] := false;
  endfor;
  turn := 0;
  flush := RUN;
  inputs_set := false;
  undefine in_lr;
  undefine in_dr;
  undefine in_fl;
  undefine in_cl;
  blocks := BLOCKS;
  budget := BUDGET;
  held := 0;
  offer[0] := NONE;
  offer[1] := NONE;
end;
end;

-- OWNERSHIP AND DATA

invariant "at most one line per register"
  forall e1: entry_t do forall e2: entry_t do
    (e1 != e2 & line[e1].valid & line[e2].valid) -> line[e1].tag != line[e2].tag
  endforall endforall;

invariant "at most one live buffer entry per register"
  forall b1: buffer_t do forall b2: buffer_t do
    (b1 != b2 & live(b1) & live(b2)) -> wbb[b1].tag != wbb[b2].tag
  endforall endforall;

invariant "a register with a live buffer entry is cached only as a clean line in a flush"
  forall b: buffer_t do
    (live(b) & in_cache(wbb[b].tag))
      -> (flush != RUN & !line[line_of(wbb[b].tag)].dirty)
  endforall;

function newest_first(r: reg_t): boolean;
var e: entry_t;
    b: buffer_t;
begin
  if exists q: port_t do r1[q].valid & r1[q].reg = r endexists then
    return true;
  endif;
  if in_cache(r) then
    e := line_of(r);
    if line[e].pending then
      return !line[e].dirty;
    endif;
    for q: port_t do
      if r2[q].valid then
        if r2[q].entry = e then
          return r2[q].reg = r;
        endif;
      endif;
    endfor;
    return line[e].data = 1;
  endif;
  if in_buffer(r) then
    b := buffer_of(r);
    if wbb[b].data_valid then
      return wbb[b].data = 1;
    endif;
    return victim_rd.valid & victim_rd.buffer = b;
  endif;
  if bank_op[bank_of(r)].valid then
    if bank_op[bank_of(r)].write & bank_op[bank_of(r)].reg = r then
      return bank_op[bank_of(r)].data = 1;
    endif;
  endif;
  return bank_data[r] = 1;
end;

invariant "the first copy found holds the newest value"
  forall r: reg_t do newest_first(r) endforall;

invariant "the victim being read holds the newest value"
  victim_rd.valid
    -> (!exists q: port_t do r1[q].valid & r1[q].reg = wbb[victim_rd.buffer].tag endexists
        -> line[victim_rd.entry].data = 1
           | in_cache(wbb[victim_rd.buffer].tag));

-- LANE RESULTS

invariant "the lane count equals the lane results outstanding"
  lanes_out = lane_results();

-- PROGRESS

invariant "no request waits forever"
  held < PATIENCE;
