-- SIZES AND SWITCHES

const
  REGS: 3;
  ENTRIES: 2;
  BUFFERS: 2;
  READERS: 2;               -- operand reads in flight
  FILLS: 2;                 -- fill trackers
  RESULTS: 1;

  -- Injected faults, all false for the real protocol
  BUG_NO_FILL_CANCEL: false;
  BUG_DRAIN_BEFORE_DATA: false;
  BUG_FREE_HELD_ENTRY: false;

type
  reg_t: 0..REGS-1;
  entry_t: 0..ENTRIES-1;
  buffer_t: 0..BUFFERS-1;
  reader_t: scalarset(READERS);
  fill_t: scalarset(FILLS);
  result_t: 0..RESULTS-1;
  data_t: 0..1;

  line_state_t: enum { INVALID, CLEAN, DIRTY, PENDING, WRITING };

  line_t: record
    state: line_state_t;
    tag: reg_t;
    data: data_t;
    fill: fill_t;           -- PENDING only
  end;

  buffer_entry_t: record
    busy: boolean;
    tag: reg_t;
    data_valid: boolean;
    data: data_t;
    stale: boolean;         -- a newer result to the register exists
    drained: boolean;
    holds: 0..READERS;
  end;

  reader_state_t: enum { IDLE, WAIT_BANK, WAIT_FORWARD, WAIT_FILL };

  reader_rec_t: record
    state: reader_state_t;
    tag: reg_t;
    expect: data_t;
    buffer: buffer_t;
    fill: fill_t;
  end;

  tracker_t: record
    busy: boolean;
    tag: reg_t;
    entry: entry_t;
    cancelled: boolean;
  end;

  result_rec_t: record
    busy: boolean;          -- between R1 and R2
    tag: reg_t;
    data: data_t;
    entry: entry_t;
  end;

  message_t: record
    valid: boolean;
    data: data_t;
  end;

  flush_state_t: enum { RUN, EVICT, WAIT_EMPTY };

-- STATE

var
  golden: array [reg_t] of data_t;
  bank_data: array [reg_t] of data_t;
  bank_stale: array [reg_t] of boolean;
  line: array [entry_t] of line_t;
  wbb: array [buffer_t] of buffer_entry_t;
  reader: array [reader_t] of reader_rec_t;
  tracker: array [fill_t] of tracker_t;
  result: array [result_t] of result_rec_t;
  read_data: array [reader_t] of message_t;
  fill_data: array [fill_t] of message_t;
  victim_data: array [buffer_t] of message_t;
  flush: flush_state_t;

-- HELPERS

function line_of(r: reg_t): 0..ENTRIES;
begin
  for e: entry_t do
    if line[e].state != INVALID & line[e].tag = r then
      return e;
    endif;
  endfor;
  return ENTRIES;
end;

function buffer_of(r: reg_t): 0..BUFFERS;
begin
  for b: buffer_t do
    if wbb[b].busy & wbb[b].tag = r then
      return b;
    endif;
  endfor;
  return BUFFERS;
end;

function free_buffer(): 0..BUFFERS;
begin
  for b: buffer_t do
    if !wbb[b].busy then
      return b;
    endif;
  endfor;
  return BUFFERS;
end;

function result_pending(r: reg_t): boolean;
begin
  return exists i: result_t do result[i].busy & result[i].tag = r endexists;
end;

function reader_pending(r: reg_t): boolean;
begin
  return exists i: reader_t do reader[i].state != IDLE & reader[i].tag = r endexists;
end;

function pipeline_busy(): boolean;
begin
  return (exists i: reader_t do reader[i].state != IDLE endexists)
       | (exists i: result_t do result[i].busy endexists)
       | (exists f: fill_t do tracker[f].busy endexists);
end;

procedure send(var m: message_t; d: data_t);
begin
  assert !m.valid "message slot already full";
  m.valid := true;
  m.data := d;
end;

procedure consume(var m: message_t);
begin
  m.valid := false;
  undefine m.data;
end;

-- A dirty line can leave only when the buffer can take it. An in-place overwrite
-- waits for the previous victim data, which the pipeline guarantees by timing.
function can_evict(e: entry_t): boolean;
var b: 0..BUFFERS;
begin
  if line[e].state != DIRTY then
    return line[e].state != WRITING;
  endif;
  b := buffer_of(line[e].tag);
  if b != BUFFERS then
    return wbb[b].data_valid;
  endif;
  return free_buffer() != BUFFERS;
end;

procedure clear_line(e: entry_t);
begin
  line[e].state := INVALID;
  undefine line[e].tag;
  undefine line[e].data;
  undefine line[e].fill;
end;

procedure clear_reader(i: reader_t);
begin
  reader[i].state := IDLE;
  undefine reader[i].tag;
  undefine reader[i].expect;
  undefine reader[i].buffer;
  undefine reader[i].fill;
end;

procedure clear_buffer(b: buffer_t);
begin
  wbb[b].busy := false;
  undefine wbb[b].tag;
  undefine wbb[b].data_valid;
  undefine wbb[b].data;
  undefine wbb[b].stale;
  undefine wbb[b].drained;
  wbb[b].holds := 0;
end;

procedure release_buffer(b: buffer_t);
begin
  if wbb[b].drained & wbb[b].holds = 0 then
    clear_buffer(b);
  endif;
end;

procedure complete_read(i: reader_t; d: data_t);
begin
  assert d = reader[i].expect "operand read returned a stale value";
  clear_reader(i);
end;

-- Victim read and tag move: the tag leaves the cache in the same step.
procedure evict(e: entry_t);
var b: 0..BUFFERS;
begin
  if line[e].state = DIRTY then
    b := buffer_of(line[e].tag);
    if b = BUFFERS then
      b := free_buffer();
      wbb[b].busy := true;
      wbb[b].tag := line[e].tag;
      wbb[b].holds := 0;
    endif;
    wbb[b].data_valid := false;
    undefine wbb[b].data;
    wbb[b].stale := false;
    wbb[b].drained := false;
    send(victim_data[b], line[e].data);
  elsif line[e].state = PENDING & !BUG_NO_FILL_CANCEL then
    tracker[line[e].fill].cancelled := true;
  endif;
  clear_line(e);
end;

-- A newer value of r supersedes every older copy.
procedure mark_stale(r: reg_t);
var b: 0..BUFFERS;
begin
  bank_stale[r] := true;
  b := buffer_of(r);
  if b != BUFFERS then
    wbb[b].stale := true;
  endif;
end;

-- OPERAND LOOKUP

ruleset i: reader_t; r: reg_t do
  rule "lookup hit or bank read"
    flush = RUN & reader[i].state = IDLE & !result_pending(r)
  ==>
  var e: 0..ENTRIES;
      b: 0..BUFFERS;
  begin
    e := line_of(r);
    b := buffer_of(r);
    reader[i].tag := r;
    reader[i].expect := golden[r];
    if e != ENTRIES then
      if line[e].state = PENDING then
        reader[i].state := WAIT_FILL;
        reader[i].fill := line[e].fill;
      else
        complete_read(i, line[e].data);
      endif;
    elsif b != BUFFERS then
      wbb[b].holds := wbb[b].holds + 1;
      reader[i].state := WAIT_FORWARD;
      reader[i].buffer := b;
    else
      send(read_data[i], bank_data[r]);
      reader[i].state := WAIT_BANK;
    endif;
  end;
end;

ruleset i: reader_t; r: reg_t; e: entry_t; f: fill_t do
  rule "lookup miss with fill"
    flush = RUN & reader[i].state = IDLE & !result_pending(r)
    & line_of(r) = ENTRIES & buffer_of(r) = BUFFERS
    & !tracker[f].busy
    & line[e].state != PENDING & can_evict(e)
  ==>
  begin
    evict(e);
    line[e].state := PENDING;
    line[e].tag := r;
    line[e].fill := f;
    tracker[f].busy := true;
    tracker[f].tag := r;
    tracker[f].entry := e;
    tracker[f].cancelled := false;
    send(fill_data[f], bank_data[r]);
    reader[i].state := WAIT_FILL;
    reader[i].tag := r;
    reader[i].expect := golden[r];
    reader[i].fill := f;
  end;
end;

ruleset i: reader_t do
  rule "forward from buffer"
    reader[i].state = WAIT_FORWARD
    & (!wbb[reader[i].buffer].busy | wbb[reader[i].buffer].data_valid)
  ==>
  var b: buffer_t;
  begin
    b := reader[i].buffer;
    assert wbb[b].busy & wbb[b].tag = reader[i].tag "forward from a reused buffer entry";
    complete_read(i, wbb[b].data);
    wbb[b].holds := wbb[b].holds - 1;
    release_buffer(b);
  end;
end;

-- RESULTS

ruleset s: result_t; r: reg_t do
  rule "result R1 hit"
    flush = RUN & !result[s].busy & !result_pending(r) & !reader_pending(r)
    & line_of(r) != ENTRIES
  ==>
  var e: entry_t;
  begin
    e := line_of(r);
    if line[e].state = PENDING & !BUG_NO_FILL_CANCEL then
      tracker[line[e].fill].cancelled := true;
    endif;
    line[e].state := WRITING;
    undefine line[e].data;
    undefine line[e].fill;
    golden[r] := 1 - golden[r];
    mark_stale(r);
    result[s].busy := true;
    result[s].tag := r;
    result[s].data := golden[r];
    result[s].entry := e;
  end;
end;

ruleset s: result_t; r: reg_t; e: entry_t do
  rule "result R1 allocate"
    flush = RUN & !result[s].busy & !result_pending(r) & !reader_pending(r)
    & line_of(r) = ENTRIES & can_evict(e)
  ==>
  begin
    evict(e);
    line[e].state := WRITING;
    line[e].tag := r;
    golden[r] := 1 - golden[r];
    mark_stale(r);
    result[s].busy := true;
    result[s].tag := r;
    result[s].data := golden[r];
    result[s].entry := e;
  end;
end;

ruleset s: result_t do
  rule "result R2 write"
    result[s].busy
  ==>
  var e: entry_t;
  begin
    e := result[s].entry;
    assert line[e].state = WRITING & line[e].tag = result[s].tag "result entry lost before R2";
    line[e].state := DIRTY;
    line[e].data := result[s].data;
    result[s].busy := false;
    undefine result[s].tag;
    undefine result[s].data;
    undefine result[s].entry;
  end;
end;

-- BUFFER DRAIN

-- A bank serves its requests in the order they were made, so a request takes
-- effect in the step that makes it and only its reply is delayed.
ruleset b: buffer_t do
  rule "drain"
    wbb[b].busy & !wbb[b].drained
    & (wbb[b].data_valid | BUG_DRAIN_BEFORE_DATA)
  ==>
  var r: reg_t;
  begin
    r := wbb[b].tag;
    assert !(wbb[b].stale & !bank_stale[r]) "older drain overwrote a newer bank value";
    if wbb[b].data_valid then
      bank_data[r] := wbb[b].data;
    endif;
    bank_stale[r] := wbb[b].stale;
    wbb[b].drained := true;
    if BUG_FREE_HELD_ENTRY then
      clear_buffer(b);
    else
      release_buffer(b);
    endif;
  end;
end;

-- RESPONSES

ruleset i: reader_t do
  rule "bank read data arrives"
    read_data[i].valid
  ==>
  begin
    if reader[i].state != WAIT_BANK then
      error "bank read data for a reader that does not wait";
    endif;
    complete_read(i, read_data[i].data);
    consume(read_data[i]);
  end;
end;

ruleset b: buffer_t do
  rule "victim data arrives"
    victim_data[b].valid
  ==>
  begin
    if !wbb[b].busy | wbb[b].data_valid then
      error "victim data for a buffer entry that does not wait";
    endif;
    wbb[b].data_valid := true;
    wbb[b].data := victim_data[b].data;
    consume(victim_data[b]);
  end;
end;

ruleset f: fill_t do
  rule "fill data arrives"
    fill_data[f].valid
  ==>
  var e: entry_t;
      d: data_t;
  begin
    if !tracker[f].busy then
      error "fill data without a fill in flight";
    endif;
    d := fill_data[f].data;
    consume(fill_data[f]);
    e := tracker[f].entry;
    if !tracker[f].cancelled then
      if line[e].state != PENDING | line[e].fill != f then
        error "fill data for an entry that no longer waits";
      endif;
      line[e].state := CLEAN;
      line[e].data := d;
      undefine line[e].fill;
    endif;
    for i: reader_t do
      if reader[i].state = WAIT_FILL then
        if reader[i].fill = f then
          complete_read(i, d);
        endif;
      endif;
    endfor;
    tracker[f].busy := false;
    undefine tracker[f].tag;
    undefine tracker[f].entry;
    undefine tracker[f].cancelled;
  end;
end;

-- FLUSH

rule "flush start"
  flush = RUN & !pipeline_busy()
==>
begin
  flush := EVICT;
end;

ruleset e: entry_t do
  rule "flush write-back"
    flush = EVICT & line[e].state = DIRTY & can_evict(e)
  ==>
  begin
    evict(e);
  end;
end;

rule "flush waits for the buffer"
  flush = EVICT & !(exists e: entry_t do line[e].state = DIRTY endexists)
==>
begin
  flush := WAIT_EMPTY;
end;

rule "flush done"
  flush = WAIT_EMPTY
  & !(exists b: buffer_t do wbb[b].busy endexists)
  & !(exists b: buffer_t do victim_data[b].valid endexists)
==>
begin
  for e: entry_t do
    clear_line(e);
  endfor;
  flush := RUN;
  for r: reg_t do
    assert bank_data[r] = golden[r] "flush left a bank behind the newest value";
  endfor;
end;

-- START

startstate
begin
  for r: reg_t do
    golden[r] := 0;
    bank_data[r] := 0;
    bank_stale[r] := false;
  endfor;
  for e: entry_t do
    clear_line(e);
  endfor;
  for b: buffer_t do
    clear_buffer(b);
  endfor;
  for i: reader_t do
    clear_reader(i);
  endfor;
  for f: fill_t do
    tracker[f].busy := false;
    undefine tracker[f].tag;
    undefine tracker[f].entry;
    undefine tracker[f].cancelled;
  endfor;
  for s: result_t do
    result[s].busy := false;
    undefine result[s].tag;
    undefine result[s].data;
    undefine result[s].entry;
  endfor;
  for i: reader_t do
    consume(read_data[i]);
  endfor;
  for f: fill_t do
    consume(fill_data[f]);
  endfor;
  for b: buffer_t do
    consume(victim_data[b]);
  endfor;
  flush := RUN;
end;

-- OWNERSHIP

invariant "at most one line per register"
  forall e1: entry_t do forall e2: entry_t do
    (e1 != e2 & line[e1].state != INVALID & line[e2].state != INVALID) -> line[e1].tag != line[e2].tag
  endforall endforall;

invariant "at most one buffer entry per register"
  forall b1: buffer_t do forall b2: buffer_t do
    (b1 != b2 & wbb[b1].busy & wbb[b2].busy) -> wbb[b1].tag != wbb[b2].tag
  endforall endforall;

function newest_first(r: reg_t): boolean;
var e: 0..ENTRIES;
    b: 0..BUFFERS;
begin
  e := line_of(r);
  b := buffer_of(r);
  if e != ENTRIES then
    return (line[e].state = CLEAN | line[e].state = DIRTY) -> line[e].data = golden[r];
  elsif b != BUFFERS then
    return !wbb[b].stale & (wbb[b].data_valid -> wbb[b].data = golden[r]);
  endif;

  return !bank_stale[r] & bank_data[r] = golden[r];
end;

invariant "the first copy found holds the newest value"
  forall r: reg_t do newest_first(r) endforall;

invariant "a clean or filling line has no newer copy elsewhere"
  forall e: entry_t do
    (line[e].state = CLEAN | line[e].state = PENDING)
      -> (buffer_of(line[e].tag) = BUFFERS & !bank_stale[line[e].tag])
  endforall;

invariant "a live fill matches its line"
  forall f: fill_t do
    (tracker[f].busy & !tracker[f].cancelled)
      -> (line[tracker[f].entry].state = PENDING & line[tracker[f].entry].fill = f
          & line[tracker[f].entry].tag = tracker[f].tag)
  endforall;

-- PROGRESS

liveness "the protocol can always return to idle"
  flush = RUN & !pipeline_busy()
  & !(exists b: buffer_t do wbb[b].busy endexists)
;
