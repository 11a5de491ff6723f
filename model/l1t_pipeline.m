-- Tanglang-L1T pipeline model

const
  FILL_GAP: 4;
  CHECK_LATENCY: true;
  RULE_A: true;
  RULE_B: true;
  RULE_C: true;
  RULE_D: true;
  RULE_E: true;

  LOAD_LIMIT: 3;
  INVALIDATES: true;
  INVALIDATES_ALL: true;
  WATCH_LINES: true;
  WATCH_ALL: true;
  SECTOR_LOADS: true;
  RULE_CHECKS: true;
  HIT_LIMIT: 7;
  FIRST_LIMIT: 6;
  DRAIN_PATIENCE: 8;
  DRAIN_LIMIT: 16;
  PROGRESS_LIMIT: 24;

  LINE_COUNT: 2;
  WAY_COUNT: 2;
  SECTOR_COUNT: 2;
  ENTRY_COUNT: 2;
  SLOT_COUNT: 3;
  RETRY_DEPTH: 3;
  MISS_DEPTH: 2;

type
  line_t: scalarset(LINE_COUNT);
  way_t: scalarset(WAY_COUNT);
  entry_t: scalarset(ENTRY_COUNT);
  sector_t: scalarset(SECTOR_COUNT);
  position_t: 0..ENTRY_COUNT-1;
  slot_t: scalarset(SLOT_COUNT);
  place_t: 0..SLOT_COUNT-1;
  bank_t: 0..1;
  need_t: 1..3;
  age_t: 0..HIT_LIMIT;
  first_age_t: 0..FIRST_LIMIT;
  drain_wait_t: 0..DRAIN_LIMIT;
  progress_t: 0..PROGRESS_LIMIT;
  gap_t: 0..FILL_GAP-1;
  load_count_t: 0..LOAD_LIMIT;
  slot_count_t: 0..SLOT_COUNT;
  retry_count_t: 0..RETRY_DEPTH;
  miss_count_t: 0..MISS_DEPTH;
  entry_count_t: 0..ENTRY_COUNT;
  mask_t: array [sector_t] of boolean;

  kind_t: enum { NONE, LOAD, INVALIDATE, INVALIDATE_ALL };
  offer_t: enum { QUIET, LOAD_ONE, LOAD_BOTH, INVALIDATE_LINE, WATCH_LINE, INVALIDATE_EVERY, WATCH_EVERY };
  claim_t: enum { OPEN, FREE, RETRY };
  read_kind_t: enum { IDLE, HIT, DRAIN };

  request_t: record
    kind: kind_t;
    line: line_t;
    need: mask_t;
    after: boolean;
    age: age_t;
    claim: claim_t;
  end;

  held_t: record
    row: array [way_t] of line_t;
    match: array [entry_t] of boolean;
    bypass: array [entry_t] of boolean;
    valid: array [way_t] of mask_t;
    lock: array [way_t] of boolean;
    lru: way_t;
  end;

  datum_t: record
    line: line_t;
    old: boolean;
  end;

  read_t: record
    kind: read_kind_t;
    request: request_t;
    way: way_t;
    entry: entry_t;
    slot: slot_t;
  end;

  fields_t: record
    valid: boolean;
    way: way_t;
    requested: mask_t;
    received: mask_t;
    dropped: boolean;
  end;

  fill_t: record
    valid: boolean;
    entry: entry_t;
    sector: sector_t;
    data: datum_t;
    fields: fields_t;
  end;

  buffer_t: record
    valid: boolean;
    way: way_t;
    sector: sector_t;
    data: datum_t;
  end;

  entry_rec: record
    valid: boolean;
    line: line_t;
    way: way_t;
    requested: mask_t;
    received: mask_t;
    dropped: boolean;
    complete: boolean;
    tag_written: boolean;
    count: slot_count_t;
    list: array [place_t] of slot_t;
    first_age: first_age_t;
  end;

  slot_rec: record
    bank: bank_t;
    used: boolean;
    written: boolean;
    request: request_t;
  end;

  tag_write_t: record
    entry: entry_t;
    way: way_t;
    line: line_t;
    row: array [way_t] of line_t;
  end;

  retry_rec: record
    request: request_t;
    ready: boolean;
  end;

  miss_rec: record
    entry: entry_t;
    sectors: mask_t;
  end;

  l2_rec: record
    pending: boolean;
    data: datum_t;
  end;

  write_t: record
    valid: boolean;
    slot: slot_t;
    held: boolean;
  end;

  pipe_t: record
    -- front end
    ready: boolean;
    free_due: boolean;
    retry_due: boolean;
    skid: request_t;
    q: request_t;
    t: request_t;
    held: held_t;
    read: read_t;
    waiter_write: write_t;

    -- tables
    tag_macro: array [way_t] of line_t;
    tag_writes: array [position_t] of tag_write_t;
    tag_write_count: entry_count_t;
    valid: array [way_t] of mask_t;
    lock: array [way_t] of boolean;
    lru: way_t;
    data: array [way_t] of array [sector_t] of datum_t;
    buffer: buffer_t;
    entries: array [entry_t] of entry_rec;
    slots: array [slot_t] of slot_rec;
    retry: array [0..RETRY_DEPTH-1] of retry_rec;
    retry_count: retry_count_t;
    miss: array [0..MISS_DEPTH-1] of miss_rec;
    miss_count: miss_count_t;
    drain_order: array [position_t] of entry_t;
    drain_count: entry_count_t;
    drain_wait: drain_wait_t;

    -- fill path
    f0: fill_t;
    f1: fill_t;
    gap: gap_t;

    -- L2 and checking
    l2: array [entry_t] of array [sector_t] of l2_rec;
    outstanding: load_count_t;
    marked: boolean;
    marked_line: line_t;
    quiet: boolean;
    idle_cycles: progress_t;
  end;

var
  p: pipe_t;

-- Masks

function any_set(m: mask_t): boolean;
begin
  return exists s: sector_t do m[s] end;
end;

function covers(big: mask_t; small: mask_t): boolean;
begin
  return forall s: sector_t do !small[s] | big[s] end;
end;

function no_sectors(): mask_t;
var m: mask_t;
begin
  for s: sector_t do
    m[s] := false;
  end;
  return m;
end;

function other_way(w: way_t): way_t;
begin
  for x: way_t do
    if x != w then
      return x;
    end;
  end;
  error "one way only";
end;

function empty_request(): request_t;
var r: request_t;
begin
  undefine r;
  r.kind := NONE;
  return r;
end;

function bubble(c: claim_t): request_t;
var r: request_t;
begin
  undefine r;
  r.kind := NONE;
  r.claim := c;
  return r;
end;

function is_load(r: request_t): boolean;
begin
  return r.kind = LOAD;
end;

-- Reset

-- Tags and the line fields of free entries are not reset, so they start undefined and any read of them fails
startstate "reset"
var placed: 0..SLOT_COUNT;
begin
  undefine p;
  p.ready := true;
  p.free_due := false;
  p.retry_due := false;
  p.skid := empty_request();
  p.q := bubble(OPEN);
  p.t := empty_request();
  p.read.kind := IDLE;
  p.waiter_write.valid := false;
  p.tag_write_count := 0;
  for w: way_t do
    p.lock[w] := false;
    p.valid[w] := no_sectors();
  end;
  p.buffer.valid := false;
  for e: entry_t do
    p.entries[e].valid := false;
    for s: sector_t do
      p.l2[e][s].pending := false;
    end;
  end;
  -- Put two waiter slots in bank 0 and one in bank 1
  placed := 0;
  for k: slot_t do
    p.slots[k].used := false;
    p.slots[k].bank := placed < 2 ? 0 : 1;
    placed := placed + 1;
  end;
  p.retry_count := 0;
  p.miss_count := 0;
  p.drain_count := 0;
  p.drain_wait := 0;
  p.f0.valid := false;
  p.f1.valid := false;
  p.gap := FILL_GAP - 1;
  p.outstanding := 0;
  p.marked := false;
  p.quiet := false;
  p.idle_cycles := 0;
end;

-- Idle fields

function owner_of(w: way_t): entry_t;
begin
  for e: entry_t do
    if p.entries[e].valid & p.entries[e].way = w then
      return e;
    end;
  end;
  error "locked way without an entry";
end;

-- A way's tag matters while the way can match or will unlock with valid sectors
function tag_live(w: way_t): boolean;
var e: entry_t;
begin
  if p.lock[w] then
    e := owner_of(w);
    return p.entries[e].tag_written & !p.entries[e].dropped;
  end;
  return any_set(p.valid[w]);
end;

-- A sector's data matters while a hit, a waiter or a pending read can still reach it
function data_live(w: way_t; s: sector_t): boolean;
begin
  if p.read.kind = HIT & p.read.way = w & p.read.request.need[s] then
    return true;
  end;
  if p.read.kind = DRAIN & p.read.way = w then
    return true;
  end;
  if p.lock[w] then
    return p.entries[owner_of(w)].received[s];
  end;
  return p.valid[w][s];
end;

-- Undefine every copy of a dead tag and every dead sector, so that states differing only there are one state
procedure clear_idle();
var spare: boolean;
begin
  spare := false;
  for w: way_t do
    if !p.lock[w] & !any_set(p.valid[w]) then
      spare := true;
    end;
    if !tag_live(w) then
      undefine p.tag_macro[w];
      for k: position_t do
        if k < p.tag_write_count & p.tag_writes[k].way != w then
          undefine p.tag_writes[k].row[w];
        end;
      end;
      if p.t.kind != NONE then
        undefine p.held.row[w];
      end;
    end;
    for s: sector_t do
      if p.buffer.valid & p.buffer.sector = s & !isundefined(p.buffer.way) & p.buffer.way = w then
        -- the macro under a full buffer is overwritten before any read takes it
        if !data_live(w, s) then
          undefine p.buffer.way;
          undefine p.buffer.data;
        end;
        undefine p.data[w][s];
      elsif !data_live(w, s) then
        undefine p.data[w][s];
      end;
    end;
  end;
  if p.t.kind != NONE then
    for e: entry_t do
      if !p.entries[e].valid then
        undefine p.held.match[e];
        undefine p.held.bypass[e];
      end;
    end;
  end;

  -- The victim is an empty way while one exists, and every allocation sets the LRU bit again
  if spare then
    undefine p.lru;
    if p.t.kind != NONE then
      if exists w: way_t do !p.held.lock[w] & !any_set(p.held.valid[w]) end then
        undefine p.held.lru;
      end;
    end;
  end;
end;

-- Clock edge

procedure clock(offer: request_t; watch: boolean; watch_line: line_t; fill: boolean; fill_entry: entry_t; fill_sector: sector_t);
var
  o: pipe_t;
  progress: boolean;
  event: boolean;
  f2: boolean;
  f2_entry: entry_t;
  f2_sector: sector_t;
  f2_way: way_t;
  f2_sets_valid: boolean;
  f2_complete: boolean;
  f2_received: mask_t;
  reads: mask_t;
  read_way: way_t;
  replay: boolean;
  deadline: boolean;
  write_waits: boolean;
  write_goes: boolean;
  stall: boolean;
  buffer_writes: boolean;
  fill_writes: boolean;
  access: 0..3;
  answer: request_t;
  consider: boolean;
  decide: boolean;
  matched: boolean;
  match_entry: entry_t;
  eff_valid: array [way_t] of mask_t;
  resident: boolean;
  resident_way: way_t;
  victim: way_t;
  victim_found: boolean;
  extra: mask_t;
  outcome: 0..6;
  target_way: way_t;
  target_entry: entry_t;
  entry_free: boolean;
  slot_pick: slot_t;
  slot_found: boolean;
  alloc_done: boolean;
  alloc_entry: entry_t;
  is_hit: boolean;
  new_write: write_t;
  next_write: write_t;
  read_bank: bank_t;
  conflict: boolean;
  new_miss: boolean;
  new_miss_rec: miss_rec;
  drain_found: boolean;
  drain_entry: entry_t;
  drain_slot: slot_t;
  drain_issued: boolean;
  capture: boolean;
  retry_enters: boolean;
  tag_write: boolean;
  tag_entry: entry_t;
  tag_way: way_t;
  tag_line: line_t;
  row_for_c: array [way_t] of line_t;
  accepted: boolean;
  claim: claim_t;
  next_t: request_t;
  queue: array [0..RETRY_DEPTH-1] of retry_rec;
  queue_count: retry_count_t;
  front_loads: 0..3;
  predict: boolean;
  certain: boolean;
  predicted: mask_t;
  any_old: boolean;
  free_now: boolean;
  position: entry_count_t;
begin
  o := p;
  progress := false;
  event := false;

  -- Read the fill in stage 2
  f2 := o.f1.valid;
  if f2 then
    f2_entry := o.f1.entry;
    f2_sector := o.f1.sector;
    f2_way := o.f1.fields.way;
    assert o.f1.fields.valid "fill for a free entry";
    assert o.f1.fields.requested[f2_sector] "fill for a sector that was not requested";
    assert !o.f1.fields.received[f2_sector] "second fill for one sector";
    f2_received := o.f1.fields.received;
    f2_received[f2_sector] := true;
    f2_complete := f2_received = o.f1.fields.requested;
    if RULE_B then
      f2_sets_valid := !o.entries[f2_entry].dropped;
    else
      f2_sets_valid := !o.f1.fields.dropped;
    end;
  end;

  -- Arbitrate the data macros
  reads := no_sectors();
  if o.read.kind = HIT then
    reads := o.read.request.need;
    read_way := o.read.way;
  elsif o.read.kind = DRAIN then
    for s: sector_t do
      reads[s] := true;
    end;
    read_way := o.read.way;
  end;
  replay := false;
  buffer_writes := false;
  if o.buffer.valid then
    if f2 then
      buffer_writes := true;
      replay := reads[o.buffer.sector];
    else
      buffer_writes := !reads[o.buffer.sector];
    end;
  end;
  if replay then
    reads := no_sectors();
  end;
  fill_writes := f2 & !reads[f2_sector] & !(buffer_writes & o.buffer.sector = f2_sector);
  for s: sector_t do
    access := 0;
    if reads[s] then
      access := access + 1;
    end;
    if buffer_writes & o.buffer.sector = s then
      access := access + 1;
    end;
    if fill_writes & f2_sector = s then
      access := access + 1;
    end;
    assert access <= 1 "data macro takes two accesses in one cycle";
  end;

  -- Write the waiter unless it is held back, and check the waiter macros
  write_waits := o.waiter_write.valid & o.waiter_write.held;
  write_goes := o.waiter_write.valid & !o.waiter_write.held;
  if write_goes & o.read.kind = DRAIN & !replay then
    assert o.slots[o.waiter_write.slot].bank != o.slots[o.read.slot].bank "waiter macro takes two accesses in one cycle";
  end;
  if write_goes then
    p.slots[o.waiter_write.slot].written := true;
  end;

  -- Perform the read and check the response
  if o.read.kind != IDLE & !replay then
    if o.read.kind = HIT then
      answer := o.read.request;
    else
      assert o.slots[o.read.slot].used & o.slots[o.read.slot].written "drain reads a waiter before it is written";
      answer := o.slots[o.read.slot].request;
    end;
    for s: sector_t do
      if answer.need[s] then
        if o.buffer.valid & o.buffer.sector = s & !isundefined(o.buffer.way) & o.buffer.way = read_way then
          assert o.buffer.data.line = answer.line "response carries another line's data";
          assert !(answer.after & o.buffer.data.old) "response older than an invalidate accepted before its load";
        else
          assert !isundefined(o.data[read_way][s].line) "response reads a sector that was never filled";
          assert o.data[read_way][s].line = answer.line "response carries another line's data";
          assert !(answer.after & o.data[read_way][s].old) "response older than an invalidate accepted before its load";
        end;
      end;
    end;
    if CHECK_LATENCY & o.read.kind = HIT & !isundefined(answer.age) then
      assert answer.age + 1 <= HIT_LIMIT "hit takes longer than its port-to-port limit";
    end;
    assert o.outstanding > 0 "response to a load that has none outstanding";
    p.outstanding := o.outstanding - 1;
    progress := true;

    if o.read.kind = DRAIN then
      assert o.entries[o.read.entry].valid & o.entries[o.read.entry].count > 0 "drain reads an entry without waiters";
      assert o.entries[o.read.entry].list[0] = o.read.slot "drain reads a waiter out of list order";
      if CHECK_LATENCY & !isundefined(o.entries[o.read.entry].first_age) then
        assert o.entries[o.read.entry].first_age + 1 <= FIRST_LIMIT "first waiter later than its fill-to-data limit";
      end;
      undefine p.entries[o.read.entry].first_age;
      undefine p.slots[o.read.slot];
      p.slots[o.read.slot].bank := o.slots[o.read.slot].bank;
      p.slots[o.read.slot].used := false;
      for k: place_t do
        if k + 1 < o.entries[o.read.entry].count then
          p.entries[o.read.entry].list[k] := o.entries[o.read.entry].list[k+1];
        end;
      end;
      p.entries[o.read.entry].count := o.entries[o.read.entry].count - 1;
      undefine p.entries[o.read.entry].list[o.entries[o.read.entry].count - 1];
      event := true;
    end;
  end;

  -- Find a first waiter at its deadline
  deadline := false;
  if !replay then
    drain_found := false;
    for k: position_t do
      if !drain_found & k < o.drain_count then
        if p.entries[o.drain_order[k]].count > 0 & !isundefined(p.entries[o.drain_order[k]].first_age) then
          drain_found := true;
          drain_entry := o.drain_order[k];
        end;
      end;
    end;
    if drain_found then
      drain_slot := p.entries[drain_entry].list[0];
      deadline := p.entries[drain_entry].first_age >= FIRST_LIMIT - 2;
    end;
  end;

  -- Search the MSHR for the request in C
  consider := o.t.kind != NONE & !replay & !write_waits;
  matched := false;
  if consider & o.t.kind != INVALIDATE_ALL then
    for e: entry_t do
      if !matched & o.entries[e].valid then
        if o.held.match[e] | (o.held.bypass[e] & o.entries[e].line = o.t.line) then
          matched := true;
          match_entry := e;
        end;
      end;
    end;
  end;

  -- Let an invalidate in C beat the fill of the same line
  if f2 & consider then
    if o.t.kind = INVALIDATE_ALL | (o.t.kind = INVALIDATE & matched & match_entry = f2_entry) then
      f2_sets_valid := false;
    end;
  end;

  -- Classify the load in C
  is_hit := false;
  outcome := 0;
  if consider & o.t.kind = LOAD then
    for w: way_t do
      eff_valid[w] := o.held.valid[w];
      if f2 & f2_sets_valid & f2_way = w then
        eff_valid[w][f2_sector] := true;
      end;
    end;
    resident := false;
    for w: way_t do
      if !resident & !o.held.lock[w] & any_set(eff_valid[w]) then
        if o.held.row[w] = o.t.line then
          resident := true;
          resident_way := w;
        end;
      end;
    end;

    -- outcome 1 hit, 2 late hit, 3 merge, 4 allocate resident way, 5 allocate victim, 6 retry
    entry_free := exists e: entry_t do !o.entries[e].valid end;
    if matched then
      for s: sector_t do
        extra[s] := o.t.need[s] & !o.entries[match_entry].requested[s];
      end;
      if f2 & f2_entry = match_entry then
        outcome := 6;
      elsif o.entries[match_entry].dropped then
        outcome := 6;
      elsif covers(o.entries[match_entry].received, o.t.need) then
        outcome := 2;
        target_way := o.entries[match_entry].way;
      elsif o.entries[match_entry].complete then
        outcome := 6;
      elsif any_set(extra) & o.miss_count = MISS_DEPTH then
        outcome := 6;
      else
        outcome := 3;
      end;
    elsif resident & covers(eff_valid[resident_way], o.t.need) then
      outcome := 1;
      target_way := resident_way;
    elsif resident then
      if entry_free & o.miss_count < MISS_DEPTH then
        outcome := 4;
        target_way := resident_way;
      else
        outcome := 6;
      end;
    else
      -- The first empty way stands for the lowest-numbered one, because empty unlocked ways hold nothing else
      victim_found := false;
      for w: way_t do
        if !victim_found & !o.held.lock[w] & !any_set(o.held.valid[w]) then
          victim := w;
          victim_found := true;
        end;
      end;
      if victim_found then
      elsif !o.held.lock[o.held.lru] then
        victim := o.held.lru;
        victim_found := true;
      elsif !o.held.lock[other_way(o.held.lru)] then
        victim := other_way(o.held.lru);
        victim_found := true;
      end;
      if victim_found & entry_free & o.miss_count < MISS_DEPTH then
        outcome := 5;
        target_way := victim;
      else
        outcome := 6;
      end;
    end;
    is_hit := outcome = 1 | outcome = 2;
  end;

  -- Stall Q, T and C for a replay, a held waiter write, or a first waiter at its deadline that displaces a hit
  stall := replay | write_waits;
  if deadline & is_hit then
    stall := true;
    is_hit := false;
    outcome := 0;
  end;
  decide := consider & !stall;

  -- Pick the tag port user
  capture := false;
  retry_enters := false;
  if !stall then
    if o.q.kind != NONE then
      capture := true;
    elsif o.retry_count > 0 & o.q.claim = RETRY then
      capture := true;
      retry_enters := true;
    elsif o.retry_count > 0 & o.q.claim = OPEN & o.tag_write_count = 0 & o.retry[0].ready then
      capture := true;
      retry_enters := true;
    end;
  end;
  tag_write := !capture & o.tag_write_count > 0;

  -- Write the tag row
  row_for_c := o.held.row;
  if tag_write then
    tag_entry := o.tag_writes[0].entry;
    tag_way := o.tag_writes[0].way;
    tag_line := o.tag_writes[0].line;
    p.tag_macro := o.tag_writes[0].row;
    for k: position_t do
      if k + 1 < o.tag_write_count then
        p.tag_writes[k] := o.tag_writes[k+1];
        p.tag_writes[k].row[tag_way] := tag_line;
      end;
    end;
    p.tag_write_count := o.tag_write_count - 1;
    undefine p.tag_writes[o.tag_write_count - 1];
    p.entries[tag_entry].tag_written := true;
    if RULE_A & o.t.kind != NONE then
      row_for_c[tag_way] := tag_line;
    end;
    progress := true;
  end;

  -- Update the entry in fill stage 2
  if f2 then
    p.entries[f2_entry].received := f2_received;
    if f2_sets_valid then
      p.valid[f2_way][f2_sector] := true;
    end;
    if f2_complete then
      p.entries[f2_entry].complete := true;
      p.entries[f2_entry].first_age := 2;
      p.drain_order[o.drain_count] := f2_entry;
      p.drain_count := o.drain_count + 1;
    end;
    progress := true;
    event := true;
  end;

  -- Write the data macros and the fill buffer
  if buffer_writes then
    if !isundefined(o.buffer.way) then
      p.data[o.buffer.way][o.buffer.sector] := o.buffer.data;
    end;
    undefine p.buffer;
    p.buffer.valid := false;
  end;
  if f2 then
    if fill_writes then
      p.data[f2_way][f2_sector] := o.f1.data;
    else
      assert !p.buffer.valid "fill buffer overflow";
      p.buffer.valid := true;
      p.buffer.way := f2_way;
      p.buffer.sector := f2_sector;
      p.buffer.data := o.f1.data;
    end;
  end;

  -- Apply an invalidate
  if decide & o.t.kind = INVALIDATE then
    for w: way_t do
      if !o.held.lock[w] & any_set(o.held.valid[w]) then
        if row_for_c[w] = o.t.line then
          p.valid[w] := no_sectors();
        end;
      end;
    end;
    if matched then
      p.entries[match_entry].dropped := true;
      p.valid[o.entries[match_entry].way] := no_sectors();
    end;
    progress := true;
  elsif decide & o.t.kind = INVALIDATE_ALL then
    for w: way_t do
      p.valid[w] := no_sectors();
    end;
    for e: entry_t do
      if o.entries[e].valid then
        p.entries[e].dropped := true;
      end;
    end;
    progress := true;
  end;
  alloc_done := false;
  new_write.valid := false;
  new_miss := false;

  -- Pick the next drained response, first waiters ahead
  drain_found := false;
  for k: position_t do
    if !drain_found & k < p.drain_count then
      if p.entries[p.drain_order[k]].count > 0 & !isundefined(p.entries[p.drain_order[k]].first_age) then
        drain_found := true;
        drain_entry := p.drain_order[k];
      end;
    end;
  end;
  for k: position_t do
    if !drain_found & k < p.drain_count then
      if p.entries[p.drain_order[k]].count > 0 then
        drain_found := true;
        drain_entry := p.drain_order[k];
      end;
    end;
  end;
  if drain_found then
    drain_slot := p.entries[drain_entry].list[0];
  end;

  -- Take a waiter slot outside the drain's bank, from bank 0 first, and in the drain's bank only when no other has one
  if outcome = 3 | outcome = 4 | outcome = 5 then
    slot_found := false;
    for b: bank_t do
      for k: slot_t do
        if !slot_found & !o.slots[k].used & o.slots[k].bank = b & !(drain_found & b = o.slots[drain_slot].bank) then
          slot_found := true;
          slot_pick := k;
        end;
      end;
    end;
    for k: slot_t do
      if !slot_found & !o.slots[k].used then
        slot_found := true;
        slot_pick := k;
      end;
    end;
    if !slot_found then
      outcome := 6;
    end;
  end;

  -- Apply the decision
  if outcome = 1 | outcome = 2 then
    p.read.kind := HIT;
    p.read.request := o.t;
    p.read.way := target_way;
    undefine p.read.entry;
    undefine p.read.slot;
    p.lru := other_way(target_way);
    progress := true;
  elsif outcome >= 3 & outcome <= 5 then
    p.slots[slot_pick].used := true;
    p.slots[slot_pick].written := false;
    p.slots[slot_pick].request := o.t;
    undefine p.slots[slot_pick].request.age;
    undefine p.slots[slot_pick].request.claim;
    new_write.valid := true;
    new_write.slot := slot_pick;
    if outcome = 3 then
      target_entry := match_entry;
      for s: sector_t do
        p.entries[target_entry].requested[s] := o.entries[target_entry].requested[s] | extra[s];
      end;
    else
      for e: entry_t do
        if !alloc_done & !o.entries[e].valid then
          alloc_done := true;
          alloc_entry := e;
        end;
      end;
      target_entry := alloc_entry;
      undefine p.entries[target_entry];
      p.entries[target_entry].valid := true;
      p.entries[target_entry].line := o.t.line;
      p.entries[target_entry].way := target_way;
      p.entries[target_entry].dropped := false;
      p.entries[target_entry].complete := false;
      p.entries[target_entry].count := 0;
      p.lock[target_way] := true;
      p.lru := other_way(target_way);
      if outcome = 4 then
        p.entries[target_entry].tag_written := true;
        p.entries[target_entry].received := eff_valid[target_way];
        for s: sector_t do
          extra[s] := o.t.need[s] & !eff_valid[target_way][s];
          p.entries[target_entry].requested[s] := eff_valid[target_way][s] | extra[s];
        end;
      else
        p.entries[target_entry].tag_written := false;
        p.entries[target_entry].received := no_sectors();
        p.entries[target_entry].requested := o.t.need;
        extra := o.t.need;
        p.valid[target_way] := no_sectors();
        p.tag_writes[p.tag_write_count].entry := target_entry;
        p.tag_writes[p.tag_write_count].way := target_way;
        p.tag_writes[p.tag_write_count].line := o.t.line;
        p.tag_writes[p.tag_write_count].row := row_for_c;
        p.tag_writes[p.tag_write_count].row[target_way] := o.t.line;
        p.tag_write_count := p.tag_write_count + 1;
      end;
    end;
    if any_set(extra) then
      new_miss := true;
      new_miss_rec.entry := target_entry;
      new_miss_rec.sectors := extra;
    end;
    p.entries[target_entry].list[p.entries[target_entry].count] := slot_pick;
    p.entries[target_entry].count := p.entries[target_entry].count + 1;
    progress := true;
  end;

  -- Queue the waiter write for the next edge, where a held write stays
  if write_waits then
    assert !new_write.valid "a new waiter write meets a held one";
    next_write := o.waiter_write;
  else
    next_write := new_write;
  end;

  -- Let a waiter write in the drain's bank take the edge, unless a replay or a first waiter at its deadline reads there
  conflict := false;
  if replay then
    drain_issued := false;
    if o.read.kind = DRAIN then
      read_bank := o.slots[o.read.slot].bank;
      conflict := next_write.valid & o.slots[next_write.slot].bank = read_bank;
    end;
  else
    if drain_found then
      read_bank := o.slots[drain_slot].bank;
      conflict := next_write.valid & o.slots[next_write.slot].bank = read_bank;
    end;
    drain_issued := drain_found & (deadline | (!is_hit & !conflict));
    conflict := conflict & drain_issued;
  end;
  p.waiter_write := next_write;
  if next_write.valid then
    p.waiter_write.held := conflict;
  else
    undefine p.waiter_write.slot;
    undefine p.waiter_write.held;
  end;

  -- Load the read register
  if replay then
    p.read := o.read;
  elsif !is_hit then
    undefine p.read;
    if drain_issued then
      p.read.kind := DRAIN;
      p.read.entry := drain_entry;
      p.read.slot := drain_slot;
      p.read.way := p.entries[drain_entry].way;
    else
      p.read.kind := IDLE;
    end;
  end;
  if drain_found & !drain_issued then
    assert o.drain_wait < DRAIN_LIMIT "drained response starves for a D slot";
    p.drain_wait := o.drain_wait + 1;
  else
    p.drain_wait := 0;
  end;
  if drain_issued then
    progress := true;
  end;

  -- Serve the miss port
  if o.miss_count > 0 then
    for s: sector_t do
      if o.miss[0].sectors[s] then
        assert !p.l2[o.miss[0].entry][s].pending "L2 asked twice for one sector";
        p.l2[o.miss[0].entry][s].pending := true;
        p.l2[o.miss[0].entry][s].data.line := o.entries[o.miss[0].entry].line;
        p.l2[o.miss[0].entry][s].data.old := false;
      end;
    end;
    p.miss_count := 0;
    undefine p.miss;
    progress := true;
    event := true;
  end;
  if new_miss then
    assert p.miss_count < MISS_DEPTH "miss queue overflow";
    p.miss[p.miss_count] := new_miss_rec;
    p.miss_count := p.miss_count + 1;
  end;

  -- Move the fill pipeline
  if o.f0.valid then
    p.f1 := o.f0;
    if RULE_B then
      p.f1.fields.valid := p.entries[o.f0.entry].valid;
      p.f1.fields.way := p.entries[o.f0.entry].way;
      p.f1.fields.requested := p.entries[o.f0.entry].requested;
      p.f1.fields.received := p.entries[o.f0.entry].received;
      p.f1.fields.dropped := p.entries[o.f0.entry].dropped;
    else
      p.f1.fields.valid := o.entries[o.f0.entry].valid;
      p.f1.fields.way := o.entries[o.f0.entry].way;
      p.f1.fields.requested := o.entries[o.f0.entry].requested;
      p.f1.fields.received := o.entries[o.f0.entry].received;
      p.f1.fields.dropped := o.entries[o.f0.entry].dropped;
    end;
  else
    undefine p.f1;
    p.f1.valid := false;
  end;
  undefine p.f0;
  p.f0.valid := false;
  if fill then
    p.f0.valid := true;
    p.f0.entry := fill_entry;
    p.f0.sector := fill_sector;
    p.f0.data := o.l2[p.f0.entry][p.f0.sector].data;
    undefine p.l2[p.f0.entry][p.f0.sector];
    p.l2[p.f0.entry][p.f0.sector].pending := false;
    p.gap := 0;
  elsif o.gap < FILL_GAP - 1 then
    p.gap := o.gap + 1;
  end;

  -- Free entries whose lists are empty and whose tags are written
  for e: entry_t do
    free_now := p.entries[e].valid & p.entries[e].complete & p.entries[e].count = 0 & p.entries[e].tag_written;
    if free_now then
      p.lock[p.entries[e].way] := false;
      position := 0;
      for k: position_t do
        if k < p.drain_count & p.drain_order[k] != e then
          p.drain_order[position] := p.drain_order[k];
          position := position + 1;
        end;
      end;
      p.drain_count := p.drain_count - 1;
      undefine p.drain_order[p.drain_count];
      if RULE_C then
        undefine p.entries[e];
      else
        tag_line := p.entries[e].line;
        undefine p.entries[e];
        p.entries[e].line := tag_line;
      end;
      p.entries[e].valid := false;
      event := true;
      progress := true;
    end;
  end;

  -- Update the retry queue
  undefine queue;
  queue_count := 0;
  if retry_enters then
    next_t := o.retry[0].request;
  end;
  for k: 0..RETRY_DEPTH-1 do
    if k < o.retry_count & !(retry_enters & k = 0) then
      queue[queue_count] := o.retry[k];
      queue_count := queue_count + 1;
    end;
  end;
  if outcome = 6 then
    assert queue_count < RETRY_DEPTH "retry queue overflow";
    queue[queue_count].request := o.t;
    undefine queue[queue_count].request.age;
    undefine queue[queue_count].request.claim;
    queue[queue_count].ready := false;
    queue_count := queue_count + 1;
  end;
  if event then
    for k: 0..RETRY_DEPTH-1 do
      if k < queue_count then
        queue[k].ready := true;
      end;
    end;
  end;
  p.retry := queue;
  p.retry_count := queue_count;

  -- Move the front end
  accepted := offer.kind != NONE;
  if accepted & is_load(offer) then
    p.outstanding := p.outstanding + 1;
  end;
  claim := OPEN;
  if !o.ready & o.free_due then
    claim := FREE;
  elsif !o.ready & o.retry_due then
    claim := RETRY;
  end;
  if stall then
    if accepted then
      assert o.skid.kind = NONE "skid register overflow";
      p.skid := offer;
    end;
  else
    if o.skid.kind != NONE then
      assert !accepted "request accepted while the skid register is full";
      p.q := o.skid;
      p.skid := empty_request();
    elsif accepted then
      p.q := offer;
    else
      p.q := bubble(claim);
      if claim = FREE then
        p.free_due := false;
      elsif claim = RETRY then
        p.retry_due := false;
      end;
    end;
  end;

  -- Capture T or hold it for C
  if stall then
    p.t := o.t;
    p.held.row := row_for_c;
    if RULE_D then
      p.held.valid := p.valid;
      p.held.lock := p.lock;
    else
      for e: entry_t do
        p.held.bypass[e] := false;
      end;
    end;
  elsif capture then
    if !retry_enters then
      next_t := o.q;
      undefine next_t.claim;
    end;
    p.t := next_t;
    p.held.row := o.tag_macro;
    for e: entry_t do
      if next_t.kind = INVALIDATE_ALL then
        p.held.match[e] := false;
      else
        p.held.match[e] := (!RULE_C | o.entries[e].valid) & !isundefined(o.entries[e].line) &
                           o.entries[e].line = next_t.line;
      end;
      p.held.bypass[e] := alloc_done & alloc_entry = e;
    end;
    p.held.valid := p.valid;
    p.held.lock := p.lock;
    if isundefined(p.lru) then
      undefine p.held.lru;
    else
      p.held.lru := p.lru;
    end;
  else
    p.t := empty_request();
    undefine p.held;
  end;

  -- Advance the ages, saturating at the first value that fails its check
  if CHECK_LATENCY then
    if p.skid.kind = LOAD & !isundefined(p.skid.age) & p.skid.age < HIT_LIMIT then
      p.skid.age := p.skid.age + 1;
    end;
    if p.q.kind = LOAD & !isundefined(p.q.age) & p.q.age < HIT_LIMIT then
      p.q.age := p.q.age + 1;
    end;
    if p.t.kind = LOAD & !isundefined(p.t.age) & p.t.age < HIT_LIMIT then
      p.t.age := p.t.age + 1;
    end;
    if p.read.kind = HIT & !isundefined(p.read.request.age) & p.read.request.age < HIT_LIMIT then
      p.read.request.age := p.read.request.age + 1;
    end;
  else
    undefine p.skid.age;
    undefine p.q.age;
    undefine p.t.age;
    if p.read.kind = HIT then
      undefine p.read.request.age;
    end;
  end;

  -- The design's own first-waiter counter stops at the deadline, so without latency checks the model stops there too
  for e: entry_t do
    if p.entries[e].valid & !isundefined(p.entries[e].first_age) then
      if p.entries[e].first_age < (CHECK_LATENCY ? FIRST_LIMIT : FIRST_LIMIT - 2) then
        p.entries[e].first_age := p.entries[e].first_age + 1;
      end;
    end;
  end;

  -- Mark the data of a watched invalidate
  if accepted & watch then
    p.marked := true;
    p.marked_line := watch_line;
    for w: way_t do
      for s: sector_t do
        if !isundefined(p.data[w][s].line) & p.data[w][s].line = watch_line then
          p.data[w][s].old := true;
        end;
      end;
    end;
    if p.buffer.valid & !isundefined(p.buffer.data.line) & p.buffer.data.line = watch_line then
      p.buffer.data.old := true;
    end;
    if p.f1.valid & p.f1.data.line = watch_line then
      p.f1.data.old := true;
    end;
    if p.f0.valid & p.f0.data.line = watch_line then
      p.f0.data.old := true;
    end;
    for e: entry_t do
      for s: sector_t do
        if p.l2[e][s].pending & p.l2[e][s].data.line = watch_line then
          p.l2[e][s].data.old := true;
        end;
      end;
    end;
  end;

  -- Drop the watch once no old data is left
  if p.marked then
    any_old := false;
    for w: way_t do
      for s: sector_t do
        if !isundefined(p.data[w][s].old) & p.data[w][s].old then
          any_old := true;
        end;
      end;
    end;
    if (p.buffer.valid & !isundefined(p.buffer.data.old) & p.buffer.data.old) | (p.f1.valid & p.f1.data.old) |
       (p.f0.valid & p.f0.data.old) then
      any_old := true;
    end;
    for e: entry_t do
      for s: sector_t do
        if p.l2[e][s].pending & p.l2[e][s].data.old then
          any_old := true;
        end;
      end;
    end;
    if !any_old then
      p.marked := false;
      undefine p.marked_line;
      if p.skid.kind = LOAD then
        p.skid.after := false;
      end;
      if p.q.kind = LOAD then
        p.q.after := false;
      end;
      if p.t.kind = LOAD then
        p.t.after := false;
      end;
      if p.read.kind = HIT then
        p.read.request.after := false;
      end;
      for k: slot_t do
        if p.slots[k].used then
          p.slots[k].request.after := false;
        end;
      end;
      for k: 0..RETRY_DEPTH-1 do
        if k < p.retry_count then
          p.retry[k].request.after := false;
        end;
      end;
    end;
  end;

  -- Withhold req_ready for the next cycle
  predict := false;
  if o.f0.valid & o.entries[o.f0.entry].valid then
    predicted := o.entries[o.f0.entry].received;
    predicted[o.f0.sector] := true;
    predict := predicted = o.entries[o.f0.entry].requested;
  end;
  certain := (o.q.kind = NONE & o.q.claim = FREE) | o.q.kind = INVALIDATE | o.q.kind = INVALIDATE_ALL;
  if predict & !certain then
    p.free_due := true;
  end;
  if RULE_E & p.drain_wait = DRAIN_PATIENCE then
    p.free_due := true;
  end;
  if f2 & f2_complete & !p.entries[f2_entry].tag_written then
    p.free_due := true;
  end;
  if p.retry_count > 0 & p.retry[0].ready & !retry_enters & !(p.q.kind = NONE & p.q.claim = RETRY) then
    p.retry_due := true;
  end;
  front_loads := 0;
  if p.skid.kind = LOAD then
    front_loads := front_loads + 1;
  end;
  if p.q.kind = LOAD then
    front_loads := front_loads + 1;
  end;
  if p.t.kind = LOAD then
    front_loads := front_loads + 1;
  end;
  p.ready := p.skid.kind = NONE & !p.free_due & !p.retry_due & front_loads + 1 + p.retry_count <= RETRY_DEPTH;

  -- Count cycles without progress while traffic is stopped
  if p.quiet then
    if p.outstanding = 0 then
      p.quiet := false;
      p.idle_cycles := 0;
    elsif progress then
      p.idle_cycles := 0;
    else
      assert o.idle_cycles + 1 < PROGRESS_LIMIT "loads stop making progress";
      p.idle_cycles := o.idle_cycles + 1;
    end;
  end;

  -- Saturate the fill gap when no fill can come within two edges
  if p.miss_count = 0 & !(exists e: entry_t do exists s: sector_t do p.l2[e][s].pending end end) then
    if p.gap + 2 >= FILL_GAP - 1 then
      p.gap := FILL_GAP - 1;
    end;
  end;

  clear_idle();
end;

-- Environment

-- Keep at most one invalidate in the front end to bound the request mix
function front_invalidate(): boolean;
begin
  return p.skid.kind = INVALIDATE | p.skid.kind = INVALIDATE_ALL |
         p.q.kind = INVALIDATE | p.q.kind = INVALIDATE_ALL |
         p.t.kind = INVALIDATE | p.t.kind = INVALIDATE_ALL;
end;

function offer_legal(code: offer_t): boolean;
begin
  if code = QUIET then
    return true;
  end;
  if !p.ready | p.quiet then
    return false;
  end;
  if code = INVALIDATE_LINE | code = WATCH_LINE then
    return INVALIDATES & !front_invalidate() & (code = INVALIDATE_LINE | (WATCH_LINES & !p.marked));
  end;
  if code = INVALIDATE_EVERY | code = WATCH_EVERY then
    return INVALIDATES_ALL & !front_invalidate() & (code = INVALIDATE_EVERY | (WATCH_ALL & !p.marked));
  end;
  if code = LOAD_ONE then
    return SECTOR_LOADS & p.outstanding < LOAD_LIMIT;
  end;
  return p.outstanding < LOAD_LIMIT;
end;

function fill_ready(): boolean;
begin
  return p.gap = FILL_GAP - 1 & exists e: entry_t do exists s: sector_t do p.l2[e][s].pending end end;
end;

-- Build the offered request and clock one edge
procedure edge(code: offer_t; l: line_t; one: sector_t; fill: boolean; fill_entry: entry_t; fill_sector: sector_t);
var r: request_t;
begin
  undefine r;
  switch code
  case QUIET:
    r.kind := NONE;
  case LOAD_ONE, LOAD_BOTH:
    r.kind := LOAD;
    r.line := l;
    for s: sector_t do
      r.need[s] := code = LOAD_BOTH | s = one;
    end;
    r.after := p.marked & p.marked_line = l;
    r.age := 0;
  case INVALIDATE_LINE, WATCH_LINE:
    r.kind := INVALIDATE;
    r.line := l;
  case INVALIDATE_EVERY, WATCH_EVERY:
    r.kind := INVALIDATE_ALL;
  end;
  clock(r, code = WATCH_LINE | code = WATCH_EVERY, l, fill, fill_entry, fill_sector);
end;

function fill_legal(e: entry_t; s: sector_t): boolean;
begin
  return p.gap = FILL_GAP - 1 & p.l2[e][s].pending;
end;

function hold_legal(): boolean;
begin
  return !(p.quiet & fill_ready());
end;

-- Requests without a line
ruleset code: offer_t do
  rule "clock"
    (code = QUIET | code = INVALIDATE_EVERY) & offer_legal(code) & hold_legal()
  ==>
  var line: line_t; sector: sector_t; entry: entry_t;
  begin
    undefine line;
    undefine sector;
    undefine entry;
    edge(code, line, sector, false, entry, sector);
  end;

  ruleset e: entry_t; s: sector_t do
    rule "clock with fill"
      (code = QUIET | code = INVALIDATE_EVERY) & offer_legal(code) & fill_legal(e, s)
    ==>
    var line: line_t;
    begin
      undefine line;
      edge(code, line, s, true, e, s);
    end;
  end;
end;

-- Requests for one line
ruleset code: offer_t; l: line_t do
  rule "clock"
    code != QUIET & code != INVALIDATE_EVERY & code != LOAD_ONE & offer_legal(code) & hold_legal()
  ==>
  var sector: sector_t; entry: entry_t;
  begin
    undefine sector;
    undefine entry;
    edge(code, l, sector, false, entry, sector);
  end;

  ruleset e: entry_t; s: sector_t do
    rule "clock with fill"
      code != QUIET & code != INVALIDATE_EVERY & code != LOAD_ONE & offer_legal(code) & fill_legal(e, s)
    ==>
    begin
      edge(code, l, s, true, e, s);
    end;
  end;
end;

-- Loads of one sector
ruleset l: line_t; one: sector_t do
  rule "clock"
    offer_legal(LOAD_ONE) & hold_legal()
  ==>
  var entry: entry_t;
  begin
    undefine entry;
    edge(LOAD_ONE, l, one, false, entry, one);
  end;

  ruleset e: entry_t; s: sector_t do
    rule "clock with fill"
      offer_legal(LOAD_ONE) & fill_legal(e, s)
    ==>
    begin
      edge(LOAD_ONE, l, one, true, e, s);
    end;
  end;
end;

-- Stop traffic only with an empty front end, because the lookup would reach that state anyway
rule "stop traffic"
  !p.quiet & p.outstanding > 0 & p.skid.kind = NONE & p.q.kind = NONE & p.t.kind = NONE & p.read.kind = IDLE
==>
begin
  p.quiet := true;
  p.idle_cycles := 0;
end;

-- Properties

function holder(w: way_t; l: line_t): boolean;
begin
  if p.lock[w] then
    return exists e: entry_t do p.entries[e].valid & p.entries[e].way = w & p.entries[e].line = l end;
  end;
  return any_set(p.valid[w]) & !isundefined(p.tag_macro[w]) & p.tag_macro[w] = l;
end;

function held_loads(): 0..16;
var total: 0..16;
begin
  total := 0;
  if p.skid.kind = LOAD then total := total + 1; end;
  if p.q.kind = LOAD then total := total + 1; end;
  if p.t.kind = LOAD then total := total + 1; end;
  if p.read.kind = HIT then total := total + 1; end;
  for k: slot_t do
    if p.slots[k].used then total := total + 1; end;
  end;
  total := total + p.retry_count;
  return total;
end;

invariant "a line is in at most one way"
  forall l: line_t do
    forall w: way_t do
      forall x: way_t do
        w = x | !(holder(w, l) & holder(x, l))
      end
    end
  end;

invariant "an unlocked valid sector holds the line in its tag"
  forall w: way_t do
    forall s: sector_t do
      p.lock[w] | !p.valid[w][s] |
      (p.buffer.valid & p.buffer.sector = s & !isundefined(p.buffer.way) & p.buffer.way = w ?
        !isundefined(p.tag_macro[w]) & p.buffer.data.line = p.tag_macro[w]
        : !isundefined(p.data[w][s].line) & !isundefined(p.tag_macro[w]) & p.data[w][s].line = p.tag_macro[w])
    end
  end;

invariant "no two entries hold one line or one way"
  forall e: entry_t do
    forall f: entry_t do
      e = f | !p.entries[e].valid | !p.entries[f].valid |
      (p.entries[e].line != p.entries[f].line & p.entries[e].way != p.entries[f].way)
    end
  end;

invariant "a way is locked exactly while an entry holds it"
  forall w: way_t do
    p.lock[w] = exists e: entry_t do p.entries[e].valid & p.entries[e].way = w end
  end;

invariant "every outstanding load is held exactly once"
  held_loads() = p.outstanding;

-- Rule checks, which hold in the design and fail early when one of its rules is missing

invariant "a pending tag write carries the current tag of every other way"
  !RULE_CHECKS |
  forall k: position_t do
    k >= p.tag_write_count |
    forall x: way_t do
      x = p.tag_writes[k].way | !tag_live(x) |
      (!isundefined(p.tag_writes[k].row[x]) & p.tag_writes[k].row[x] = p.tag_macro[x])
    end
  end;

invariant "fill stage 1 holds the current fields of its entry"
  !RULE_CHECKS | !p.f1.valid | !p.f1.fields.valid | !p.entries[p.f1.entry].valid |
  (p.f1.fields.requested = p.entries[p.f1.entry].requested & p.f1.fields.received = p.entries[p.f1.entry].received &
   p.f1.fields.dropped = p.entries[p.f1.entry].dropped);

invariant "a request in C matches only entries of its own line"
  !RULE_CHECKS | p.t.kind = NONE | p.t.kind = INVALIDATE_ALL |
  forall e: entry_t do
    !p.entries[e].valid | p.entries[e].line = p.t.line | !p.held.match[e]
  end;

invariant "a request in C sees every entry of its own line"
  !RULE_CHECKS | p.t.kind = NONE | p.t.kind = INVALIDATE_ALL |
  forall e: entry_t do
    !p.entries[e].valid | p.entries[e].line != p.t.line | p.held.match[e] | p.held.bypass[e]
  end;

invariant "the sector state held for C is the live state"
  !RULE_CHECKS | p.t.kind = NONE | (p.held.valid = p.valid & p.held.lock = p.lock);
