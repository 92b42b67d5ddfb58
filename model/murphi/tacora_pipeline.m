-- ============================================================================
-- tacora_pipeline.m
-- Cycle model of lanes, exchange table and credit unit
-- ============================================================================

const
  FRAMES0     : 2;
  FRAMES1     : 1;
  RQ_DEPTH    : 3;
  PATH_DEPTH  : 2;
  OFFSET_MAX  : 2;
  TIME_MOD    : 8;
  EPOCH       : 2;
  GRANT       : 1;
  CREDIT_MIN  : -4;
  CREDIT_MAX  : 3;
  CHANGE_MIN  : -5;
  CHANGE_MAX  : 5;
  HIT_CHECKED : true;
  DRAIN_BOUND : 16;
  FAULT       : 0;

type
  lane_t     : 0..1;
  member_t   : 0..1;
  exchange_t : 0..2;
  time_t     : 0..TIME_MOD - 1;
  flags_t    : 0..3;
  ahead_t    : 0..OFFSET_MAX;
  credit_t   : CREDIT_MIN..CREDIT_MAX;
  change_t   : CHANGE_MIN..CHANGE_MAX;
  kind_t     : enum { HIT, BIND, STATIC, SPREAD };

  -- A time is live while either age flag is set. Dead times are undefined.
  stamp_t : record
    time  : time_t;
    flags : flags_t;
  end;

  row_t : record
    credit : array [member_t] of -8..8;
    deskew : array [member_t] of stamp_t;
  end;

  entry_t : record
    valid    : boolean;
    exchange : exchange_t;
    member   : member_t;
  end;

  look_t : record
    valid    : boolean;
    exchange : exchange_t;
    row      : row_t;
    entry    : entry_t;
  end;

  pick_t : record
    valid    : boolean;
    exchange : exchange_t;
    kind     : kind_t;
    member   : member_t;
    row      : row_t;
  end;

  queued_t : record
    member : member_t;
    hit    : boolean;
    limit  : stamp_t;
  end;

  lane_state_t : record
    remaining   : 0..3;
    look        : look_t;
    corr        : look_t;
    pick        : pick_t;
    enqueue     : queued_t;
    enqueue_ok  : boolean;
    rq          : array [0..RQ_DEPTH - 1] of queued_t;
    rq_count    : 0..RQ_DEPTH;
    path        : array [0..PATH_DEPTH - 1] of member_t;
    path_count  : 0..PATH_DEPTH;
    sync        : array [0..1] of member_t;
    entry       : entry_t;
    entry_wrote : array [0..1] of boolean;
    last_debit  : member_t;
    last_stamp  : member_t;
    last_arrival: ahead_t;
  end;

var
  now           : time_t;
  spread_mode   : boolean;
  table         : row_t;
  pending       : row_t;
  update        : boolean;
  wrote         : array [0..1] of boolean;
  last_return   : array [member_t] of 0..1;
  lane          : array [lane_t] of lane_state_t;
  outstanding   : array [member_t] of 0..5;
  far           : array [member_t] of 0..5;
  drain         : boolean;
  drain_count   : 0..DRAIN_BOUND;

-- ============================================================================
-- Time and rows
-- ============================================================================

function offset(m : member_t) : ahead_t;
begin
  if m = 0 then
    return 0;
  end;
  return OFFSET_MAX;
end;

function wrap(v : -32..32) : time_t;
begin
  return (v + 2 * TIME_MOD) % TIME_MOD;
end;

-- Newer time a lies after older time b. The window excludes the last
-- OFFSET_MAX + 1 counts, so a live time never aliases into the future.
function after(a : time_t; b : time_t) : boolean;
var
  d : time_t;
begin
  d := wrap(a - b);
  return d >= 1 & d <= TIME_MOD - 1 - OFFSET_MAX;
end;

function live(var s : stamp_t) : boolean;
begin
  return !isundefined(s.flags);
end;

procedure set_stamp(var s : stamp_t; t : time_t);
begin
  if !live(s) then
    s.time := t;
  elsif after(t, s.time) then
    s.time := t;
  end;
  s.flags := 3;
end;

-- newer stamp n merged into older stamp s
procedure merge_stamp(var s : stamp_t; var n : stamp_t);
begin
  if live(n) then
    if !live(s) then
      s := n;
    elsif after(n.time, s.time) then
      s := n;
    elsif n.flags > s.flags then
      s.flags := n.flags;
    end;
  end;
end;

procedure age_stamp(var s : stamp_t);
begin
  if live(s) then
    if s.flags = 1 then
      undefine s;
    else
      s.flags := 1;
    end;
  end;
end;

procedure age_row(var r : row_t);
begin
  for m : member_t do
    age_stamp(r.deskew[m]);
  end;
end;

function saturate(v : -16..16) : credit_t;
begin
  if v > CREDIT_MAX then
    return CREDIT_MAX;
  end;
  if v < CREDIT_MIN then
    return CREDIT_MIN;
  end;
  return v;
end;

-- row r plus a pending-style change c
procedure add_change(var r : row_t; var c : row_t);
begin
  for m : member_t do
    r.credit[m] := r.credit[m] + c.credit[m];
    merge_stamp(r.deskew[m], c.deskew[m]);
  end;
end;

procedure clear_change(var c : row_t);
begin
  for m : member_t do
    c.credit[m] := 0;
    undefine c.deskew[m];
  end;
end;

function same_row(var a : row_t; var b : row_t) : boolean;
begin
  for m : member_t do
    if a.credit[m] != b.credit[m] then
      return false;
    end;
    if live(a.deskew[m]) != live(b.deskew[m]) then
      return false;
    end;
    if live(a.deskew[m]) then
      if a.deskew[m].time != b.deskew[m].time then
        return false;
      end;
    end;
  end;
  return true;
end;

-- Only times not yet passed (now to now + OFFSET_MAX) can hold a frame.
-- Taking the latest of those is unambiguous, whereas two live times of
-- different ages can be further apart than half the counter range.
function ahead(t : time_t) : boolean;
begin
  return wrap(t - now) <= OFFSET_MAX;
end;

procedure row_limit(var r : row_t; var q : queued_t);
begin
  undefine q.limit;
  for m : member_t do
    if live(r.deskew[m]) then
      if ahead(r.deskew[m].time) then
        if !live(q.limit) then
          q.limit := r.deskew[m];
        elsif after(r.deskew[m].time, q.limit.time) then
          q.limit := r.deskew[m];
        end;
      end;
    end;
  end;
end;

-- A raise replaces a dead limit, so an entry held through a long stall
-- never compares a new time against one that has wrapped.
procedure raise_limit(var q : queued_t; t : time_t);
begin
  if FAULT = 5 then
    if !live(q.limit) then
      q.limit.time := t;
    elsif after(t, q.limit.time) then
      q.limit.time := t;
    end;
    q.limit.flags := 3;
  else
    set_stamp(q.limit, t);
  end;
end;

-- ============================================================================
-- Release rule
-- ============================================================================

function slower_in_flight(var s : lane_state_t; m : member_t) : boolean;
begin
  for i : 0..PATH_DEPTH - 1 do
    if i < s.path_count then
      if offset(s.path[i]) > offset(m) then
        return true;
      end;
    end;
  end;
  for i : 0..1 do
    if !isundefined(s.sync[i]) then
      if offset(s.sync[i]) > offset(m) then
        return true;
      end;
    end;
  end;
  return false;
end;

function eligible(var s : lane_state_t; var q : queued_t) : boolean;
begin
  if slower_in_flight(s, q.member) then
    return false;
  end;
  if !live(q.limit) then
    return true;
  end;
  return after(wrap(now + offset(q.member)), q.limit.time);
end;

function in_flight(var s : lane_state_t) : 0..4;
var
  n : 0..4;
begin
  n := s.path_count;
  for i : 0..1 do
    if !isundefined(s.sync[i]) then
      n := n + 1;
    end;
  end;
  return n;
end;

function idle(var s : lane_state_t) : boolean;
begin
  return !s.look.valid & !s.corr.valid & !s.pick.valid & !s.enqueue_ok
       & s.rq_count = 0 & s.path_count = 0
       & isundefined(s.sync[0]) & isundefined(s.sync[1]);
end;

function lane_of(x : exchange_t) : lane_t;
begin
  if x = 2 then
    return 1;
  end;
  return 0;
end;

function static_member(x : exchange_t) : member_t;
begin
  if x = 1 then
    return 1;
  end;
  return 0;
end;

-- ============================================================================
-- One core cycle
-- ============================================================================

ruleset input0 : 0..2; input1 : 0..1; ready0 : boolean; ready1 : boolean;
        return0 : boolean; return1 : boolean; select : boolean; stop : boolean do
rule "cycle"
  (input0 > 0 -> lane[0].remaining > 0)
  & (stop -> !drain)
  & ((drain | stop) -> input0 = 0 & input1 = 0 & ready0 & ready1 & select)
  & (input1 > 0 -> lane[1].remaining > 0)
  & (return0 -> far[0] > 0)
  & (return1 -> far[1] > 0)
==>
var
  next     : array [lane_t] of lane_state_t;
  written  : row_t;
  writing  : boolean;
  arrivals : row_t;
  truth    : row_t;
  row      : row_t;
  entry    : entry_t;
  q        : queued_t;
  m        : member_t;
  seen     : member_t;
  input    : 0..3;
  ready    : boolean;
  released : boolean;
  dirty    : boolean;
begin
  clear_change(arrivals);
  undefine written;

  -- credit unit: row update selected last cycle
  truth := table;
  add_change(truth, pending);
  writing := update;
  if writing then
    written := table;
    add_change(written, pending);
    for mm : member_t do
      written.credit[mm] := saturate(written.credit[mm]);
    end;
  end;

  for l : lane_t do
    next[l] := lane[l];
    alias s : lane[l]; n : next[l] do
    if l = 0 then
      input := input0;
      ready := ready0;
    else
      if input1 > 0 then
        input := 3;
      else
        input := 0;
      end;
      ready := ready1;
    end;

    -- decision port and departure count
    undefine n.sync;
    if !isundefined(s.sync[0]) then
      n.sync[1] := s.sync[0];
    end;
    undefine seen;
    if !isundefined(s.sync[1]) then
      seen := s.sync[1];
    end;
    if ready & s.path_count > 0 then
      m := s.path[0];
      assert isundefined(s.last_arrival) | offset(m) > s.last_arrival
        "order: frame arrives before an earlier frame of its lane and row";
      n.last_arrival := offset(m);
      for i : 0..PATH_DEPTH - 2 do
        if i + 1 < s.path_count then
          n.path[i] := s.path[i + 1];
        end;
      end;
      undefine n.path[s.path_count - 1];
      n.path_count := s.path_count - 1;
      n.sync[0] := m;
      far[m] := far[m] + 1;
    end;

    -- departure stamp, late by the synchronizer
    undefine n.last_stamp;
    if !isundefined(seen) then
      n.last_stamp := seen;
      set_stamp(arrivals.deskew[seen], wrap(now + offset(seen)));
      for i : 0..RQ_DEPTH - 1 do
        if i < s.rq_count then
          raise_limit(n.rq[i], wrap(now + offset(seen)));
        end;
      end;
      if s.enqueue_ok & FAULT != 3 then
        raise_limit(n.enqueue, wrap(now + offset(seen)));
      end;
    end;

    -- REL: oldest entry of the row, one word per cycle
    released := false;
    if s.rq_count > 0 & in_flight(s) < PATH_DEPTH then
      if eligible(s, n.rq[0]) then
        n.path[n.path_count] := n.rq[0].member;
        n.path_count := n.path_count + 1;
        for i : 0..RQ_DEPTH - 2 do
          if i + 1 < s.rq_count then
            n.rq[i] := n.rq[i + 1];
          end;
        end;
        undefine n.rq[s.rq_count - 1];
        n.rq_count := s.rq_count - 1;
        released := true;
      end;
    end;

    -- RQ: enqueue, or bypass for a hit with nothing of its row queued
    if s.enqueue_ok then
      if s.enqueue.hit & s.rq_count = 0 & !released & in_flight(s) < PATH_DEPTH
         & (!HIT_CHECKED | eligible(s, n.enqueue)) then
        n.path[n.path_count] := s.enqueue.member;
        n.path_count := n.path_count + 1;
      else
        assert n.rq_count < RQ_DEPTH "release queue overflow";
        n.rq[n.rq_count] := n.enqueue;
        n.rq_count := n.rq_count + 1;
      end;
    end;
    undefine n.enqueue;
    n.enqueue_ok := false;

    -- PICK: last correction, member choice, entry write, debit
    undefine n.last_debit;
    if s.pick.valid then
      row := s.pick.row;
      if writing & FAULT != 1 then
        row := written;
      elsif FAULT != 1 then
        for ll : lane_t do
          if !isundefined(lane[ll].last_debit) then
            row.credit[lane[ll].last_debit] := row.credit[lane[ll].last_debit] - 1;
          end;
          if !isundefined(lane[ll].last_stamp) then
            set_stamp(row.deskew[lane[ll].last_stamp],
                      wrap(now - 1 + offset(lane[ll].last_stamp)));
          end;
        end;
        for mm : member_t do
          row.credit[mm] := row.credit[mm] + last_return[mm];
        end;
      end;
      assert same_row(row, truth) "data: corrected row at PICK differs from the row";

      switch s.pick.kind
      case HIT, STATIC:
        m := s.pick.member;
      else
        if row.credit[1] > row.credit[0] then
          m := 1;
        else
          m := 0;
        end;
      end;
      if s.pick.kind = BIND then
        assert !(s.entry.valid & s.entry.exchange = s.pick.exchange)
          "ownership: exchange bound twice";
        n.entry.valid := true;
        n.entry.exchange := s.pick.exchange;
        n.entry.member := m;
      end;

      arrivals.credit[m] := arrivals.credit[m] - 1;
      outstanding[m] := outstanding[m] + 1;
      n.last_debit := m;

      n.enqueue.member := m;
      n.enqueue.hit := s.pick.kind = HIT;
      row_limit(row, n.enqueue);
      if !isundefined(seen) & FAULT != 3 then
        raise_limit(n.enqueue, wrap(now + offset(seen)));
      end;
      n.enqueue_ok := true;
    end;

    -- CORR: pending store and any row write since the macro read
    undefine n.pick;
    n.pick.valid := false;
    if s.corr.valid then
      if (wrote[0] | wrote[1]) & !(FAULT = 2 & !wrote[0]) then
        row := table;
      else
        row := s.corr.row;
      end;
      add_change(row, pending);
      n.pick.row := row;
      n.pick.valid := true;
      n.pick.exchange := s.corr.exchange;

      entry := s.corr.entry;
      if s.entry_wrote[0] | s.entry_wrote[1] then
        entry := s.entry;
      end;
      if FAULT != 4 & s.pick.valid & s.pick.kind = BIND then
        entry := n.entry;
      end;
      if spread_mode then
        n.pick.kind := SPREAD;
      elsif entry.valid & entry.exchange = s.corr.exchange then
        n.pick.kind := HIT;
        n.pick.member := entry.member;
      elsif entry.valid then
        n.pick.kind := STATIC;
        n.pick.member := static_member(s.corr.exchange);
      else
        n.pick.kind := BIND;
      end;
    end;

    -- LOOK: macro data captured at the read, old data on a same-cycle write
    n.corr := s.look;

    -- CFG: read addresses into the exchange and credit copies
    undefine n.look;
    n.look.valid := false;
    if input > 0 then
      n.look.valid := true;
      n.look.exchange := input - 1;
      n.look.row := table;
      n.look.entry := s.entry;
      n.remaining := s.remaining - 1;
    end;
    end;
  end;

  -- write history for the correction windows
  wrote[1] := wrote[0];
  wrote[0] := writing;
  for l : lane_t do
    next[l].entry_wrote[1] := lane[l].entry_wrote[0];
    next[l].entry_wrote[0] := lane[l].pick.valid & lane[l].pick.kind = BIND;
  end;

  -- credit returns
  undefine last_return;
  last_return[0] := 0;
  last_return[1] := 0;
  if return0 then
    arrivals.credit[0] := arrivals.credit[0] + 1;
    far[0] := far[0] - 1;
    outstanding[0] := outstanding[0] - 1;
    last_return[0] := 1;
  end;
  if return1 then
    arrivals.credit[1] := arrivals.credit[1] + 1;
    far[1] := far[1] - 1;
    outstanding[1] := outstanding[1] - 1;
    last_return[1] := 1;
  end;

  -- table write and pending store
  if writing then
    table := written;
    pending := arrivals;
  else
    add_change(pending, arrivals);
  end;
  for mm : member_t do
    assert pending.credit[mm] >= CHANGE_MIN & pending.credit[mm] <= CHANGE_MAX
      "pending change overflows its entry";
  end;

  dirty := false;
  for mm : member_t do
    if pending.credit[mm] != 0 | live(pending.deskew[mm]) then
      dirty := true;
    end;
  end;
  update := dirty & select;

  lane := next;

  -- epoch: shift the age flags of every stored and carried time
  if (now + 1) % EPOCH = 0 then
    age_row(table);
    age_row(pending);
    for l : lane_t do
      age_row(lane[l].look.row);
      age_row(lane[l].corr.row);
      age_row(lane[l].pick.row);
      if FAULT != 5 then
        age_stamp(lane[l].enqueue.limit);
        for i : 0..RQ_DEPTH - 1 do
          age_stamp(lane[l].rq[i].limit);
        end;
      end;
    end;
  end;

  for l : lane_t do
    if !isundefined(lane[l].last_arrival) then
      if lane[l].last_arrival = 0 then
        undefine lane[l].last_arrival;
      else
        lane[l].last_arrival := lane[l].last_arrival - 1;
      end;
    end;
  end;
  -- back-pressure has ended: every frame must leave within the bound
  if stop then
    drain := true;
    drain_count := 0;
  end;
  if drain then
    if idle(lane[0]) & idle(lane[1]) then
      undefine drain_count;
    else
      assert drain_count < DRAIN_BOUND "deadlock: frames still held after back-pressure ended";
      drain_count := drain_count + 1;
    end;
  end;

  now := wrap(now + 1);
end;
end;

-- ============================================================================
-- Start and properties
-- ============================================================================

ruleset mode : boolean do
startstate "reset"
begin
  now := 0;
  spread_mode := mode;
  undefine table;
  undefine pending;
  for m : member_t do
    table.credit[m] := GRANT;
    pending.credit[m] := 0;
    outstanding[m] := 0;
    far[m] := 0;
  end;
  update := false;
  drain := false;
  undefine drain_count;
  wrote[0] := false;
  wrote[1] := false;
  undefine last_return;
  last_return[0] := 0;
  last_return[1] := 0;
  for l : lane_t do
    undefine lane[l];
    lane[l].look.valid := false;
    lane[l].corr.valid := false;
    lane[l].pick.valid := false;
    lane[l].enqueue_ok := false;
    lane[l].rq_count := 0;
    lane[l].path_count := 0;
    lane[l].entry.valid := false;
    lane[l].entry_wrote[0] := false;
    lane[l].entry_wrote[1] := false;
  end;
  lane[0].remaining := FRAMES0;
  lane[1].remaining := FRAMES1;
end;
end;

invariant "credit conserved"
  forall m : member_t do
    table.credit[m] + pending.credit[m] + outstanding[m] = GRANT
  end;
