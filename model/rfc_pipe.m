-- SIZES AND SWITCHES

const
  REGS: 4;                  -- one warp, registers 0 and 2 in bank 0, 1 and 3 in bank 1
  BANKS: 2;
  ENTRIES: 3;
  BUFFERS: 2;
  SLOTS: 2;
  FLIGHT: 3;                -- instructions between BA and XB
  NONE: REGS;
  ENABLE_FLUSH: true;
  MAX_RESULTS: 2;           -- results outstanding at once
  BUDGET: 3;                -- instructions accepted in one run
  PATIENCE: 4;              -- idle cycles with a request waiting that count as a deadlock

  -- Injected faults, all false for the specified pipeline
  BUG_NO_FILL_CANCEL: false;
  BUG_NO_BYPASS: false;
  BUG_FIRST_READY: false;   -- result ready without the R1 and spare-entry terms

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

  instr_t: record
    valid: boolean;
    src: array [slot_t] of reg_t;
    reuse: boolean;
    writes: boolean;        -- the destination waits in the writer queue
  end;

  kind_t: enum { DUP, HIT, FORWARD, BANK, STAGED };

  source_t: record
    kind: kind_t;
    reg: reg_t;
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
    drained: boolean;
    holds: 0..FLIGHT*SLOTS;
    age: 0..BUFFERS-1;      -- 0 is oldest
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
    port: boolean;          -- holds the victim port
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
  wbb_full: 0..2;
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
  res_port: array [port_t] of boolean;
  res_wait: array [port_t] of 0..3;
  turn: port_t;
  flush: flush_t;
  inputs_set: boolean;
  in_lr: opt_reg_t;
  in_dr: opt_reg_t;
  in_fl: boolean;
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

function in_buffer(r: reg_t): boolean;
begin
  return exists b: buffer_t do wbb[b].busy & wbb[b].tag = r endexists;
end;

function buffer_of(r: reg_t): buffer_t;
var hit: buffer_t;
begin
  undefine hit;
  for b: buffer_t do
    if wbb[b].busy then
      if wbb[b].tag = r then
        hit := b;
      endif;
    endif;
  endfor;
  return hit;
end;

function free_buffers(): 0..BUFFERS;
var n: 0..BUFFERS;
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
  undefine x.port;
  undefine x.entry;
end;

procedure clear_wbb(b: buffer_t);
begin
  wbb[b].busy := false;
  undefine wbb[b].tag;
  undefine wbb[b].data_valid;
  undefine wbb[b].data;
  undefine wbb[b].drained;
  wbb[b].holds := 0;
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

-- The buffer's age field keeps the entries in allocation order.
procedure buffer_allocate(r: reg_t; var b: buffer_t);
var n: 0..BUFFERS;
    found: boolean;
begin
  if in_buffer(r) then
    b := buffer_of(r);
    assert wbb[b].data_valid "in-place overwrite before the previous victim data arrived";
  else
    n := 0;
    found := false;
    for x: buffer_t do
      if wbb[x].busy then
        n := n + 1;
      elsif !found then
        b := x;
        found := true;
      endif;
    endfor;
    assert found "dirty victim without a buffer entry";
    wbb[b].busy := true;
    wbb[b].tag := r;
    wbb[b].holds := 0;
    wbb[b].age := n;
  endif;
  wbb[b].data_valid := false;
  undefine wbb[b].data;
  wbb[b].drained := false;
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
ruleset lr: opt_reg_t; dr: opt_reg_t; fl: boolean do
  rule "result inputs"
    !inputs_set
    & (lr = NONE | (outstanding[lr] = RETURNABLE & bank_of(lr) = 0))
    & (dr = NONE | (outstanding[dr] = RETURNABLE & bank_of(dr) = 1))
    & (offer[0] = NONE | lr = offer[0])
    & (offer[1] = NONE | dr = offer[1])
    & (!fl | (ENABLE_FLUSH & flush = RUN))
  ==>
  begin
    inputs_set := true;
    in_lr := lr;
    in_dr := dr;
    in_fl := fl;
  end;
end;

-- Every source carries the reuse hint, and an instruction that writes a
-- register writes its first source register.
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
    hit_p: array [port_t] of boolean;
    entry_p: array [port_t] of entry_t;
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
    read_op: array [bank_t] of bank_op_t;
    drain: buffer_t;
    have_drain: boolean;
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
    skid_next_valid: boolean;
    tg_term: 0..SLOTS;
    slack: -SLOTS-2..ENTRIES;
    spare: 0..BUFFERS;
    iss_next: boolean;
    pipe_empty: boolean;
    accept_r: array [port_t] of boolean;
    rin: array [port_t] of opt_reg_t;
    xb_writes: boolean;
    flush_entry: entry_t;
    have_flush_entry: boolean;
    fl: boolean;
    pushed: boolean;
    chosen: port_t;
    flush_before: flush_t;
    reuse: boolean;
    dst: opt_reg_t;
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
            undefine src.reg;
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
    for p: port_t do
      hit_p[p] := false;
      undefine entry_p[p];
      if r1[p].valid then
        if in_cache(r1[p].reg) then
          hit_p[p] := true;
          entry_p[p] := line_of(r1[p].reg);
          excluded[entry_p[p]] := true;
        endif;
      endif;
    endfor;

    -- R1 VICTIMS
    -- Lane result first, then load return. A dirty line is a candidate only
    -- for a result that was given the victim port with its ready.
    for p: port_t do
      if r1[p].valid & !hit_p[p] then
        have_best := false;
        undefine best;
        for e: entry_t do
          candidate := !excluded[e] & (!line[e].valid | !line[e].dirty | (r1[p].port & !port_used));
          if candidate then
            if !have_best then
              best := e;
              have_best := true;
            elsif line[e].valid & !line[best].valid then
              -- an invalid line wins
            elsif !line[e].valid & line[best].valid then
              best := e;
            elsif line[e].rank < line[best].rank then
              best := e;
            endif;
          endif;
        endfor;
        assert have_best "accepted result has no entry in R1";
        entry_p[p] := best;
        excluded[best] := true;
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
    fill_slot := SLOTS;
    if do_tg & tg.reuse then
      for s: slot_t do
        if fill_slot = SLOTS & new_rec.source[s].kind = BANK then
          fill_slot := s;
        endif;
      endfor;
    endif;
    if fill_slot != SLOTS then
      have_best := false;
      undefine best;
      for e: entry_t do
        candidate := !excluded[e] & !line[e].pending
                     & (!line[e].valid | !line[e].dirty
                        | (!port_used & (free_buffers() > 0 | in_buffer(line[e].tag))));
        if candidate then
          if !have_best then
            best := e;
            have_best := true;
          elsif line[e].valid & !line[best].valid then
          elsif !line[e].valid & line[best].valid then
            best := e;
          elsif line[e].rank < line[best].rank then
            best := e;
          endif;
        endif;
      endfor;
      if have_best then
        new_rec.fill_slot := fill_slot;
        new_rec.fill_entry := best;
        excluded[best] := true;
        if line[best].valid & line[best].dirty then
          port_used := true;
          victim_dirty := true;
          victim_entry := best;
          victim_tag := line[best].tag;
        endif;
      endif;
    endif;

    -- FLUSH WRITE-BACK
    have_flush_entry := false;
    undefine flush_entry;
    if flush = FLUSH_EVICT & !port_used & !victim_rd.valid then
      for e: entry_t do
        if !have_flush_entry & line[e].valid & line[e].dirty then
          if free_buffers() > 0 | in_buffer(line[e].tag) then
            flush_entry := e;
            have_flush_entry := true;
          endif;
        endif;
      endfor;
      if have_flush_entry then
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
            assert wbb[src.buffer].busy & wbb[src.buffer].data_valid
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

    -- BANK PORTS FOR THE NEXT CYCLE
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

    -- DRAIN SELECT
    have_drain := false;
    undefine drain;
    for b: buffer_t do
      if wbb[b].busy then
        if wbb[b].data_valid & !wbb[b].drained & !read_op[bank_of(wbb[b].tag)].valid then
          if !have_drain then
            drain := b;
            have_drain := true;
          elsif wbb[b].age < wbb[drain].age then
            drain := b;
          endif;
        endif;
      endif;
    endfor;

    -- RESULT R2 (data of R1 of the last cycle)
    for p: port_t do
      if r1[p].valid then
        r2_next[p] := r1[p];
        r2_next[p].entry := entry_p[p];
      else
        clear_result(r2_next[p]);
      endif;
    endfor;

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
      bank_op[b] := read_op[b];
    endfor;
    if have_drain then
      bank_op[bank_of(wbb[drain].tag)].valid := true;
      bank_op[bank_of(wbb[drain].tag)].write := true;
      bank_op[bank_of(wbb[drain].tag)].reg := wbb[drain].tag;
      bank_op[bank_of(wbb[drain].tag)].data := wbb[drain].data;
    endif;

    -- Cache data: R2 writes, fill landing, victim read
    for p: port_t do
      if r2[p].valid then
        line[r2[p].entry].data := 1;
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
    if victim_rd.valid then
      assert wbb[victim_rd.buffer].busy & !wbb[victim_rd.buffer].data_valid "victim data without a waiting entry";
      wbb[victim_rd.buffer].data := victim_data;
      wbb[victim_rd.buffer].data_valid := true;
    endif;

    -- Forward holds released by XB
    if have_xb then
      for s: slot_t do
        if flight[xb].source[s].kind = FORWARD then
          wbb[flight[xb].source[s].buffer].holds := wbb[flight[xb].source[s].buffer].holds - 1;
        endif;
      endfor;
    endif;

    -- Drain
    if have_drain then
      wbb[drain].drained := true;
    endif;

    -- Victim tag moves to the buffer
    if victim_dirty then
      buffer_allocate(victim_tag, victim_buffer);
      vr_next.valid := true;
      vr_next.entry := victim_entry;
      vr_next.buffer := victim_buffer;
    endif;
    victim_rd := vr_next;

    -- Forward holds taken by TG
    if do_tg then
      for s: slot_t do
        if new_rec.source[s].kind = FORWARD then
          wbb[new_rec.source[s].buffer].holds := wbb[new_rec.source[s].buffer].holds + 1;
        endif;
      endfor;
    endif;

    -- Free drained entries that no forward holds
    for b: buffer_t do
      if wbb[b].busy then
        if wbb[b].drained & wbb[b].holds = 0 then
          buffer_free(b);
        endif;
      endif;
    endfor;

    -- Tags: R1 results, then the fill
    if do_tg then
      for s: slot_t do
        if new_rec.source[s].kind = HIT then
          touch(new_rec.source[s].entry);
        endif;
      endfor;
    endif;
    for p: port_t do
      if r1[p].valid then
        alias l: line[entry_p[p]] do
          if l.pending then
            if !BUG_NO_FILL_CANCEL then
              flight[l.fill].cancelled := true;
            endif;
            l.pending := false;
            undefine l.fill;
          endif;
          l.valid := true;
          l.tag := r1[p].reg;
          l.dirty := true;
        endalias;
        touch(entry_p[p]);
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
    for p: port_t do
      accept_r[p] := rin[p] != NONE & res_ready[p];
      if accept_r[p] then
        mark_stale(rin[p]);
        outstanding[rin[p]] := FREE;
        r1[p].valid := true;
        r1[p].reg := rin[p];
        r1[p].port := res_port[p];
        undefine r1[p].entry;
        res_wait[p] := 0;
        offer[p] := NONE;
      else
        clear_result(r1[p]);
        offer[p] := rin[p];
        if rin[p] != NONE then
          if res_wait[p] < 3 then
            res_wait[p] := res_wait[p] + 1;
          endif;
        else
          res_wait[p] := 0;
        endif;
      endif;
    endfor;

    -- Buffer full history
    if free_buffers() = 0 then
      if wbb_full < 2 then
        wbb_full := wbb_full + 1;
      endif;
    else
      wbb_full := 0;
    endif;

    -- Flush sequence
    flush_before := flush;
    pipe_empty := !issue.valid & !skid.valid & flight_empty() & !r1[0].valid & !r1[1].valid
                  & !r2[0].valid & !r2[1].valid & !victim_rd.valid;
    switch flush
    case RUN:
      if fl then
        flush := FLUSH_WAIT;
      endif;
    case FLUSH_WAIT:
      if pipe_empty then
        flush := FLUSH_EVICT;
      endif;
    case FLUSH_EVICT:
      if pipe_empty & !exists e: entry_t do line[e].valid & line[e].dirty endexists then
        flush := FLUSH_DRAIN;
      endif;
    case FLUSH_DRAIN:
      if free_buffers() = BUFFERS then
        for e: entry_t do
          clear_line(e);
        endfor;
        flush := RUN;
      endif;
    endswitch;

    -- Ready flops for the next edge
    skid_next_valid := skid.valid;
    iss_next := !skid_next_valid & wbb_full < 2 & res_wait[0] < 3 & res_wait[1] < 3 & flush = RUN;
    if !issue.valid & !skid.valid & !iss_next then
      tg_term := 0;
    else
      tg_term := SLOTS;
    endif;
    -- Results accepted at the last edge make up to two clean lines dirty in the
    -- next cycle, and that cycle may also take the last free buffer entry.
    slack := clean_lines() - tg_term;
    spare := free_buffers();
    if !BUG_FIRST_READY then
      for p: port_t do
        if r1[p].valid then
          slack := slack - 1;
        endif;
      endfor;
      if (r1[0].valid | r1[1].valid | tg_term > 0) & spare > 0 then
        spare := spare - 1;
      endif;
    endif;
    res_port[0] := false;
    res_port[1] := false;
    if flush != RUN then
      res_ready[0] := false;
      res_ready[1] := false;
    elsif slack >= 2 then
      res_ready[0] := true;
      res_ready[1] := true;
    else
      res_ready[0] := false;
      res_ready[1] := false;
      -- A port that was held off at the last edge goes first; the turn decides
      -- only between two held-off ports and then passes on.
      if res_wait[0] > 0 & res_wait[1] = 0 then
        chosen := 0;
      elsif res_wait[1] > 0 & res_wait[0] = 0 then
        chosen := 1;
      else
        chosen := turn;
        if res_wait[0] > 0 & res_wait[1] > 0 then
          turn := 1 - turn;
        endif;
      endif;
      if slack >= 1 then
        res_ready[chosen] := true;
      elsif spare >= 1 & ENTRIES - tg_term >= 1 then
        res_ready[chosen] := true;
        res_port[chosen] := true;
      endif;
    endif;
    iss_ready := iss_next;

    -- Deadlock watch: a request waits and nothing in the block moved
    if (issue.valid | rin[0] != NONE | rin[1] != NONE | flush != RUN | free_buffers() < BUFFERS)
       & !(do_tg | have_xb | accept | accept_r[0] | accept_r[1] | have_drain | victim_dirty
           | victim_rd.valid | r2[0].valid | r2[1].valid | !flight_empty() | flush != flush_before) then
      if held < PATIENCE then
        held := held + 1;
      endif;
    else
      held := 0;
    endif;
  end;
end;

-- START

-- Every run starts with all lines valid, holding three of the four registers,
-- each line clean or dirty, so that the first instructions already evict.
ruleset absent: reg_t; dirty0: boolean; dirty1: boolean; dirty2: boolean do
startstate
var rank: rank_t;
    r: reg_t;
    dirty: array [rank_t] of boolean;
begin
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
    if r = absent then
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
      r := r + 1;
    endif;
  endfor;
  for b: buffer_t do
    clear_wbb(b);
  endfor;
  wbb_full := 0;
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
  for p: port_t do
    clear_result(r1[p]);
    clear_result(r2[p]);
    res_ready[p] := false;
    res_port[p] := false;
    res_wait[p] := 0;
  endfor;
  turn := 0;
  flush := RUN;
  inputs_set := false;
  undefine in_lr;
  undefine in_dr;
  undefine in_fl;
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

invariant "at most one buffer entry per register"
  forall b1: buffer_t do forall b2: buffer_t do
    (b1 != b2 & wbb[b1].busy & wbb[b2].busy) -> wbb[b1].tag != wbb[b2].tag
  endforall endforall;

function newest_first(r: reg_t): boolean;
var e: entry_t;
    b: buffer_t;
begin
  if exists p: port_t do r1[p].valid & r1[p].reg = r endexists then
    return true;
  endif;
  if in_cache(r) then
    e := line_of(r);
    if line[e].pending then
      return !line[e].dirty;
    endif;
    for p: port_t do
      if r2[p].valid then
        if r2[p].entry = e then
          return r2[p].reg = r;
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
    -> (!exists p: port_t do r1[p].valid & r1[p].reg = wbb[victim_rd.buffer].tag endexists
        -> line[victim_rd.entry].data = 1
           | in_cache(wbb[victim_rd.buffer].tag));

-- PROGRESS

invariant "no request waits forever"
  held < PATIENCE;
