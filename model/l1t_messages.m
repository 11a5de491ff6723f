-- Tanglang-L1T message model

const
  LINE_COUNT: 2;
  WAY_COUNT: 2;
  ENTRY_COUNT: 2;
  WAITER_COUNT: 3;
  SECTOR_COUNT: 2;
  LOAD_COUNT: 3;
  MISS_DEPTH: 2;
  VERSION_TOP: 7;
  RESIDENT_ALLOCATION: true;

type
  line_t: scalarset(LINE_COUNT);
  way_t: scalarset(WAY_COUNT);
  entry_t: scalarset(ENTRY_COUNT);
  load_t: scalarset(LOAD_COUNT);
  sector_t: 0..SECTOR_COUNT-1;
  need_t: 1..3;
  version_t: 0..VERSION_TOP;
  rank_t: 0..VERSION_TOP+1;
  position_t: 0..WAITER_COUNT-1;
  count_t: 0..WAITER_COUNT;
  miss_count_t: 0..MISS_DEPTH;
  mask_t: array [sector_t] of boolean;

  load_state_t: enum { IDLE, RETRYING, WAITING };

  load_rec: record
    state: load_state_t;
    line: line_t;
    need: mask_t;
    floor: version_t;
  end;

  way_rec: record
    tag: line_t;
    valid: mask_t;
    locked: boolean;
    data: array [sector_t] of version_t;
  end;

  entry_rec: record
    valid: boolean;
    line: line_t;
    way: way_t;
    requested: mask_t;
    received: mask_t;
    dropped: boolean;
    count: count_t;
    list: array [position_t] of load_t;
  end;

  miss_rec: record
    entry: entry_t;
    sectors: mask_t;
  end;

  fill_rec: record
    pending: boolean;
    version: version_t;
  end;

var
  loads: array [load_t] of load_rec;
  ways: array [way_t] of way_rec;
  entries: array [entry_t] of entry_rec;
  miss_queue: array [0..MISS_DEPTH-1] of miss_rec;
  miss_count: miss_count_t;
  l2_version: array [line_t] of version_t;
  l2_fills: array [entry_t] of array [sector_t] of fill_rec;
  quiet: boolean;

-- Sector masks

function any_set(m: mask_t): boolean;
begin
  return exists s: sector_t do m[s] end;
end;

function covers(big: mask_t; small: mask_t): boolean;
begin
  return forall s: sector_t do !small[s] | big[s] end;
end;

function need_mask(n: need_t): mask_t;
var m: mask_t;
begin
  m[0] := n = 1 | n = 3;
  m[1] := n = 2 | n = 3;
  return m;
end;

-- Table queries

function complete(e: entry_t): boolean;
begin
  return entries[e].requested = entries[e].received;
end;

function waiters_used(): count_t;
var total: count_t;
begin
  total := 0;
  for e: entry_t do
    if entries[e].valid then
      total := total + entries[e].count;
    end;
  end;
  return total;
end;

function has_entry(l: line_t): boolean;
begin
  return exists e: entry_t do entries[e].valid & entries[e].line = l end;
end;

function has_free_entry(): boolean;
begin
  return exists e: entry_t do !entries[e].valid end;
end;

function resident(w: way_t; l: line_t): boolean;
begin
  return !isundefined(ways[w].tag) & ways[w].tag = l & !ways[w].locked & any_set(ways[w].valid);
end;

function has_resident(l: line_t): boolean;
begin
  return exists w: way_t do resident(w, l) end;
end;

function live(w: way_t; l: line_t): boolean;
begin
  return !isundefined(ways[w].tag) & ways[w].tag = l & (ways[w].locked | any_set(ways[w].valid));
end;

function listings(i: load_t): 0..WAITER_COUNT;
var total: 0..WAITER_COUNT;
begin
  total := 0;
  for e: entry_t do
    if entries[e].valid then
      for k: position_t do
        if k < entries[e].count & entries[e].list[k] = i then
          total := total + 1;
        end;
      end;
    end;
  end;
  return total;
end;

-- Responses

procedure respond(i: load_t; w: way_t);
begin
  assert loads[i].state != IDLE "response to a load that has none outstanding";
  for s: sector_t do
    if loads[i].need[s] then
      assert !isundefined(ways[w].data[s]) "response reads a sector that was never filled";
      assert ways[w].data[s] >= loads[i].floor "response older than an invalidate accepted before its load";
    end;
  end;
  undefine loads[i];
  loads[i].state := IDLE;
end;

procedure push_miss(e: entry_t; sectors: mask_t);
begin
  assert miss_count < MISS_DEPTH "miss queue overflow";
  miss_queue[miss_count].entry := e;
  miss_queue[miss_count].sectors := sectors;
  miss_count := miss_count + 1;
end;

-- Lookup decision

procedure allocate(i: load_t; w: way_t; keep: boolean);
var missing: mask_t;
begin
  for e: entry_t do
    if !entries[e].valid then
      if !keep then
        ways[w].tag := loads[i].line;
        for s: sector_t do
          ways[w].valid[s] := false;
        end;
        undefine ways[w].data;
      end;
      for s: sector_t do
        missing[s] := loads[i].need[s] & !ways[w].valid[s];
      end;
      ways[w].locked := true;
      undefine entries[e];
      entries[e].valid := true;
      entries[e].line := loads[i].line;
      entries[e].way := w;
      entries[e].received := ways[w].valid;
      for s: sector_t do
        entries[e].requested[s] := ways[w].valid[s] | missing[s];
      end;
      entries[e].dropped := false;
      entries[e].count := 1;
      entries[e].list[0] := i;
      loads[i].state := WAITING;
      push_miss(e, missing);
      return;
    end;
  end;
  error "allocation without a free entry";
end;

procedure decide(i: load_t; victim: way_t);
var l: line_t; need: mask_t; extra: mask_t; found: boolean;
begin
  l := loads[i].line;
  need := loads[i].need;
  loads[i].state := RETRYING;

  -- search the MSHR
  for e: entry_t do
    if entries[e].valid & entries[e].line = l then
      for s: sector_t do
        extra[s] := need[s] & !entries[e].requested[s];
      end;
      if entries[e].dropped then
        return;
      elsif covers(entries[e].received, need) then
        respond(i, entries[e].way);
      elsif complete(e) then
        return;
      elsif waiters_used() = WAITER_COUNT then
        return;
      elsif any_set(extra) & miss_count = MISS_DEPTH then
        return;
      else
        entries[e].list[entries[e].count] := i;
        entries[e].count := entries[e].count + 1;
        loads[i].state := WAITING;
        if any_set(extra) then
          for s: sector_t do
            entries[e].requested[s] := entries[e].requested[s] | extra[s];
          end;
          push_miss(e, extra);
        end;
      end;
      return;
    end;
  end;

  -- hit or allocate on the resident way
  for w: way_t do
    if resident(w, l) & (RESIDENT_ALLOCATION | covers(ways[w].valid, need)) then
      if covers(ways[w].valid, need) then
        respond(i, w);
      elsif has_free_entry() & waiters_used() < WAITER_COUNT & miss_count < MISS_DEPTH then
        allocate(i, w, true);
      end;
      return;
    end;
  end;

  -- allocate a victim
  if !ways[victim].locked & has_free_entry() & waiters_used() < WAITER_COUNT & miss_count < MISS_DEPTH then
    allocate(i, victim, false);
  end;
end;

-- Version renumbering

-- Only the order of versions matters, so renumber them densely after every step to keep the state space finite.
procedure normalize();
var used: array [version_t] of boolean; rank: array [version_t] of rank_t; next: rank_t;
begin
  for l: line_t do
    for v: version_t do
      used[v] := false;
    end;
    used[l2_version[l]] := true;
    for i: load_t do
      if loads[i].state != IDLE & loads[i].line = l then
        used[loads[i].floor] := true;
      end;
    end;
    for w: way_t do
      if !isundefined(ways[w].tag) & ways[w].tag = l then
        for s: sector_t do
          if !isundefined(ways[w].data[s]) then
            used[ways[w].data[s]] := true;
          end;
        end;
      end;
    end;
    for e: entry_t do
      if entries[e].valid & entries[e].line = l then
        for s: sector_t do
          if l2_fills[e][s].pending then
            used[l2_fills[e][s].version] := true;
          end;
        end;
      end;
    end;

    next := 0;
    for v: version_t do
      if used[v] then
        rank[v] := next;
        next := next + 1;
      end;
    end;

    l2_version[l] := rank[l2_version[l]];
    for i: load_t do
      if loads[i].state != IDLE & loads[i].line = l then
        loads[i].floor := rank[loads[i].floor];
      end;
    end;
    for w: way_t do
      if !isundefined(ways[w].tag) & ways[w].tag = l then
        for s: sector_t do
          if !isundefined(ways[w].data[s]) then
            ways[w].data[s] := rank[ways[w].data[s]];
          end;
        end;
      end;
    end;
    for e: entry_t do
      if entries[e].valid & entries[e].line = l then
        for s: sector_t do
          if l2_fills[e][s].pending then
            l2_fills[e][s].version := rank[l2_fills[e][s].version];
          end;
        end;
      end;
    end;
  end;
end;

-- Reset

startstate "reset"
begin
  for i: load_t do
    undefine loads[i];
    loads[i].state := IDLE;
  end;
  for w: way_t do
    undefine ways[w];
    for s: sector_t do
      ways[w].valid[s] := false;
    end;
    ways[w].locked := false;
  end;
  for e: entry_t do
    undefine entries[e];
    entries[e].valid := false;
    for s: sector_t do
      undefine l2_fills[e][s];
      l2_fills[e][s].pending := false;
    end;
  end;
  undefine miss_queue;
  miss_count := 0;
  for l: line_t do
    l2_version[l] := 0;
  end;
  quiet := false;
end;

-- Requests

ruleset i: load_t; l: line_t; n: need_t; victim: way_t do
  rule "load"
    !quiet & loads[i].state = IDLE
  ==>
  begin
    loads[i].line := l;
    loads[i].need := need_mask(n);
    loads[i].floor := l2_version[l];
    decide(i, victim);
    normalize();
  end;
end;

ruleset i: load_t; victim: way_t do
  rule "retry"
    loads[i].state = RETRYING
  ==>
  begin
    decide(i, victim);
    normalize();
  end;
end;

-- Invalidates

procedure invalidate(l: line_t);
begin
  assert l2_version[l] < VERSION_TOP "version range too small";
  l2_version[l] := l2_version[l] + 1;
  for w: way_t do
    if !isundefined(ways[w].tag) & ways[w].tag = l then
      for s: sector_t do
        ways[w].valid[s] := false;
      end;
      if !ways[w].locked then
        undefine ways[w].data;
      end;
    end;
  end;
  for e: entry_t do
    if entries[e].valid & entries[e].line = l then
      entries[e].dropped := true;
    end;
  end;
end;

ruleset l: line_t do
  rule "invalidate line"
    !quiet
  ==>
  begin
    invalidate(l);
    normalize();
  end;
end;

rule "invalidate all"
  !quiet
==>
begin
  for l: line_t do
    invalidate(l);
  end;
  normalize();
end;

-- Miss port and L2

rule "miss accepted"
  miss_count > 0
==>
var e: entry_t;
begin
  e := miss_queue[0].entry;
  for s: sector_t do
    if miss_queue[0].sectors[s] then
      assert !l2_fills[e][s].pending "L2 asked twice for one sector";
      l2_fills[e][s].pending := true;
      l2_fills[e][s].version := l2_version[entries[e].line];
    end;
  end;
  for k: 1..MISS_DEPTH-1 do
    if k < miss_count then
      miss_queue[k-1] := miss_queue[k];
    end;
  end;
  miss_count := miss_count - 1;
  undefine miss_queue[miss_count];
end;

ruleset e: entry_t; s: sector_t do
  rule "fill"
    l2_fills[e][s].pending
  ==>
  var w: way_t;
  begin
    assert entries[e].valid "fill for a free entry";
    assert entries[e].requested[s] "fill for a sector that was not requested";
    assert !entries[e].received[s] "second fill for one sector";
    w := entries[e].way;
    entries[e].received[s] := true;
    ways[w].data[s] := l2_fills[e][s].version;
    if !entries[e].dropped then
      ways[w].valid[s] := true;
    end;
    undefine l2_fills[e][s];
    l2_fills[e][s].pending := false;
    normalize();
  end;
end;

-- Drain

ruleset e: entry_t do
  rule "drain"
    entries[e].valid & complete(e)
  ==>
  var w: way_t;
  begin
    assert entries[e].count > 0 "complete entry without waiters";
    w := entries[e].way;
    respond(entries[e].list[0], w);
    for k: 1..WAITER_COUNT-1 do
      if k < entries[e].count then
        entries[e].list[k-1] := entries[e].list[k];
      end;
    end;
    entries[e].count := entries[e].count - 1;
    undefine entries[e].list[entries[e].count];
    if entries[e].count = 0 then
      ways[w].locked := false;
      for s: sector_t do
        if !ways[w].valid[s] then
          undefine ways[w].data[s];
        end;
      end;
      undefine entries[e];
      entries[e].valid := false;
    end;
    normalize();
  end;
end;

-- Traffic stop

-- While traffic is stopped every rule except a failed retry makes progress, so a state from which some load is
-- never answered shows up as a deadlock.

rule "stop traffic"
  !quiet
==>
begin
  quiet := true;
end;

rule "resume traffic"
  quiet & forall i: load_t do loads[i].state = IDLE end
==>
begin
  quiet := false;
end;

-- Properties

invariant "a line is in at most one way"
  forall l: line_t do
    forall w: way_t do
      forall x: way_t do
        w = x | !(live(w, l) & live(x, l))
      end
    end
  end;

invariant "no two entries hold one line or one way"
  forall e: entry_t do
    forall f: entry_t do
      e = f | !entries[e].valid | !entries[f].valid |
      (entries[e].line != entries[f].line & entries[e].way != entries[f].way)
    end
  end;

invariant "a way is locked exactly while an entry holds it"
  forall w: way_t do
    ways[w].locked = exists e: entry_t do entries[e].valid & entries[e].way = w end
  end;

invariant "an entry's way carries its line"
  forall e: entry_t do
    !entries[e].valid | ways[entries[e].way].tag = entries[e].line
  end;

invariant "a waiting load is listed exactly once"
  forall i: load_t do
    listings(i) = (loads[i].state = WAITING ? 1 : 0)
  end;

invariant "an L2 request belongs to a requested, unreceived sector"
  forall e: entry_t do
    forall s: sector_t do
      !l2_fills[e][s].pending |
      (entries[e].valid & entries[e].requested[s] & !entries[e].received[s])
    end
  end;

