-- ============================================================================
-- tacora_message.m
-- Message model of one trunk and VC, two lanes
-- ============================================================================

const
  RQ_DEPTH    : 2;
  PATH_DEPTH  : 2;
  FAR_DEPTH   : 1;
  PEND_MAX    : 2;
  OFFSET_MAX  : 2;
  GRANT       : 1;
  HIT_CHECKED : true;
  DRAIN_BOUND : 16;
  CREDIT_MAX  : GRANT + PEND_MAX;
  CREDIT_MIN  : GRANT - (RQ_DEPTH + PATH_DEPTH + 2) - FAR_DEPTH - PEND_MAX;

type
  lane_t    : 0..1;
  member_t  : 0..1;
  exchange_t: 0..2;
  ahead_t   : 0..OFFSET_MAX;
  credit_t  : CREDIT_MIN..CREDIT_MAX;
  pending_t : 0..PEND_MAX;
  rq_index_t  : 0..RQ_DEPTH - 1;
  path_index_t: 0..PATH_DEPTH - 1;

  -- Times are kept as (time - now). An undefined time lies in the past,
  -- which is what an expired deskew time with both age flags clear means.
  frame_t : record
    member   : member_t;
    exchange : exchange_t;
    limit    : ahead_t;
  end;

  lane_state_t : record
    rq          : array [rq_index_t] of frame_t;
    rq_count    : 0..RQ_DEPTH;
    path        : array [path_index_t] of frame_t;
    path_count  : 0..PATH_DEPTH;
    unseen      : array [path_index_t] of member_t;
    unseen_count: 0..PATH_DEPTH;
    last_arrival: ahead_t;
  end;

var
  phase          : lane_t;
  lane           : array [lane_t] of lane_state_t;
  binding        : array [exchange_t] of member_t;
  credit         : array [member_t] of credit_t;
  deskew         : array [member_t] of ahead_t;
  pending_debit  : array [member_t] of pending_t;
  pending_return : array [member_t] of pending_t;
  far            : array [member_t] of 0..FAR_DEPTH;
  drain          : boolean;
  drain_count    : 0..DRAIN_BOUND;

-- ============================================================================
-- Helpers
-- ============================================================================

function offset(m : member_t) : ahead_t;
begin
  if m = 0 then
    return 0;
  end;
  return OFFSET_MAX;
end;

function static_member(x : exchange_t) : member_t;
begin
  if x = 1 then
    return 1;
  end;
  return 0;
end;

function lane_of(x : exchange_t) : lane_t;
begin
  if x = 2 then
    return 1;
  end;
  return 0;
end;

-- Lane 1 is cut to one entry of each, enough to move the shared row.
function rq_capacity(l : lane_t) : 1..RQ_DEPTH;
begin
  if l = 0 then
    return RQ_DEPTH;
  end;
  return 1;
end;

function path_capacity(l : lane_t) : 1..PATH_DEPTH;
begin
  if l = 0 then
    return PATH_DEPTH;
  end;
  return 1;
end;

procedure raise_to(var t : ahead_t; v : ahead_t);
begin
  if isundefined(t) then
    t := v;
  elsif v > t then
    t := v;
  end;
end;

procedure merge(var t : ahead_t; var u : ahead_t);
begin
  if !isundefined(u) then
    raise_to(t, u);
  end;
end;

procedure age(var t : ahead_t);
begin
  if !isundefined(t) then
    if t = 0 then
      undefine t;
    else
      t := t - 1;
    end;
  end;
end;

function saturate(v : -32..32) : credit_t;
begin
  if v > CREDIT_MAX then
    return CREDIT_MAX;
  end;
  if v < CREDIT_MIN then
    return CREDIT_MIN;
  end;
  return v;
end;

function frames_on(m : member_t) : 0..32;
var
  n : 0..32;
begin
  n := far[m];
  for l : lane_t do
    for i : rq_index_t do
      if i < lane[l].rq_count then
        if lane[l].rq[i].member = m then
          n := n + 1;
        end;
      end;
    end;
    for i : path_index_t do
      if i < lane[l].path_count then
        if lane[l].path[i].member = m then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

function row_credit(m : member_t) : -32..32;
begin
  return credit[m] - pending_debit[m] + pending_return[m];
end;

procedure row_limit(var t : ahead_t);
begin
  undefine t;
  for m : member_t do
    merge(t, deskew[m]);
  end;
end;

-- No earlier frame of the row on a slower member may still be in flight,
-- and the arrival (now + own offset) must lie after the limit.
function eligible(l : lane_t; m : member_t; var limit : ahead_t) : boolean;
begin
  for i : path_index_t do
    if i < lane[l].path_count then
      if offset(lane[l].path[i].member) > offset(m) then
        return false;
      end;
    end;
    if i < lane[l].unseen_count then
      if offset(lane[l].unseen[i]) > offset(m) then
        return false;
      end;
    end;
  end;
  if isundefined(limit) then
    return true;
  end;
  return offset(m) > limit;
end;

-- ============================================================================
-- Lane cycle
-- ============================================================================

procedure see_departure(l : lane_t);
var
  m : member_t;
begin
  assert lane[l].unseen_count > 0 "transfer count without a word in flight";
  m := lane[l].unseen[0];
  for i : path_index_t do
    if i < lane[l].unseen_count - 1 then
      lane[l].unseen[i] := lane[l].unseen[i + 1];
    end;
  end;
  undefine lane[l].unseen[lane[l].unseen_count - 1];
  lane[l].unseen_count := lane[l].unseen_count - 1;

  -- stamp is late, so the time written covers the true arrival
  raise_to(deskew[m], offset(m));

  -- every queued entry is younger than any word in the decision path
  for i : rq_index_t do
    if i < lane[l].rq_count then
      raise_to(lane[l].rq[i].limit, offset(m));
    end;
  end;
end;

procedure transfer(l : lane_t);
var
  f : frame_t;
begin
  f := lane[l].path[0];
  for i : path_index_t do
    if i < lane[l].path_count - 1 then
      lane[l].path[i] := lane[l].path[i + 1];
    end;
  end;
  undefine lane[l].path[lane[l].path_count - 1];
  lane[l].path_count := lane[l].path_count - 1;

  assert isundefined(lane[l].last_arrival) | offset(f.member) > lane[l].last_arrival
    "row order: frame arrives before an earlier frame of its lane";
  lane[l].last_arrival := offset(f.member);

  far[f.member] := far[f.member] + 1;
  lane[l].unseen[lane[l].unseen_count] := f.member;
  lane[l].unseen_count := lane[l].unseen_count + 1;
end;

procedure push_path(l : lane_t; f : frame_t);
begin
  lane[l].path[lane[l].path_count] := f;
  undefine lane[l].path[lane[l].path_count].limit;
  lane[l].path_count := lane[l].path_count + 1;
end;

procedure release(l : lane_t);
var
  f : frame_t;
begin
  f := lane[l].rq[0];
  for i : rq_index_t do
    if i < lane[l].rq_count - 1 then
      lane[l].rq[i] := lane[l].rq[i + 1];
    end;
  end;
  undefine lane[l].rq[lane[l].rq_count - 1];
  lane[l].rq_count := lane[l].rq_count - 1;
  push_path(l, f);
end;

function path_room(l : lane_t) : boolean;
begin
  return lane[l].path_count + lane[l].unseen_count < path_capacity(l);
end;

procedure environment(evict : 0..2; return0 : boolean; return1 : boolean);
begin
  -- entry aged out or replaced
  if evict < 2 then
    undefine binding[evict];
  end;

  -- credit returns from the far end
  if return0 then
    assert frames_on(0) > 0 "credit return with no frame outstanding";
    far[0] := far[0] - 1;
    pending_return[0] := pending_return[0] + 1;
  end;
  if return1 then
    assert frames_on(1) > 0 "credit return with no frame outstanding";
    far[1] := far[1] - 1;
    pending_return[1] := pending_return[1] + 1;
  end;

  -- one row update per cycle: net change and saturation
  for m : member_t do
    credit[m] := saturate(credit[m] - pending_debit[m] + pending_return[m]);
    pending_debit[m] := 0;
    pending_return[m] := 0;
  end;

  -- next cycle
  for m : member_t do
    age(deskew[m]);
  end;
  for l : lane_t do
    age(lane[l].last_arrival);
    for i : rq_index_t do
      if i < lane[l].rq_count then
        age(lane[l].rq[i].limit);
      end;
    end;
  end;
end;

-- ============================================================================
-- Rules
-- ============================================================================

procedure lane_cycle(l : lane_t; ready : boolean; see : boolean; input : 0..3;
                     fallback : boolean);
var
  x       : exchange_t;
  f       : frame_t;
  hit     : boolean;
  queued  : boolean;
  rq_was  : 0..RQ_DEPTH;
  released: boolean;
begin
  if see then
    see_departure(l);
  end;

  if ready then
    transfer(l);
  end;

  -- release: oldest entry when eligible, one word per cycle
  rq_was := lane[l].rq_count;
  released := false;
  if lane[l].rq_count > 0 & path_room(l) then
    if eligible(l, lane[l].rq[0].member, lane[l].rq[0].limit) then
      release(l);
      released := true;
    end;
  end;

  -- decision
  if input != 0 then
    x := input - 1;
    hit := !isundefined(binding[x]);
    if hit then
      f.member := binding[x];
    elsif fallback then
      f.member := static_member(x);
    else
      if row_credit(1) > row_credit(0) then
        f.member := 1;
      else
        f.member := 0;
      end;
      assert isundefined(binding[x]) "ownership: exchange bound twice";
      binding[x] := f.member;
    end;
    f.exchange := x;
    row_limit(f.limit);
    pending_debit[f.member] := pending_debit[f.member] + 1;

    queued := true;
    if hit & rq_was = 0 & !released & path_room(l) then
      if !HIT_CHECKED | eligible(l, f.member, f.limit) then
        push_path(l, f);
        queued := false;
      end;
    end;
    if queued then
      assert lane[l].rq_count < rq_capacity(l) "release queue overflow";
      lane[l].rq[lane[l].rq_count] := f;
      lane[l].rq_count := lane[l].rq_count + 1;
    end;
  end;
end;

-- A descriptor is offered only when the lane can take it.
function can_take(l : lane_t) : boolean;
begin
  return lane[l].rq_count < rq_capacity(l)
       & forall m : member_t do pending_debit[m] < PEND_MAX end;
end;

function all_idle() : boolean;
begin
  return forall l : lane_t do
    lane[l].rq_count = 0 & lane[l].path_count = 0 & lane[l].unseen_count = 0
  end;
end;

function can_send(l : lane_t) : boolean;
begin
  return lane[l].path_count > 0 & far[lane[l].path[0].member] < FAR_DEPTH;
end;

ruleset ready : boolean; see : boolean; input : 0..2; fallback : boolean; stop : boolean do
rule "lane 0 cycle"
  phase = 0
  & (stop -> !drain)
  & ((drain | stop) -> input = 0 & ready = can_send(0) & see = (lane[0].unseen_count > 0))
  & (see -> lane[0].unseen_count > 0)
  & (ready -> can_send(0))
  & (fallback -> input != 0)
  & (input != 0 -> can_take(0))
==>
begin
  if stop then
    drain := true;
    drain_count := 0;
  end;
  lane_cycle(0, ready, see, input, fallback);
  phase := 1;
end;
end;

ruleset ready : boolean; see : boolean; input : boolean;
        evict : 0..2; return0 : boolean; return1 : boolean do
rule "lane 1 cycle and tick"
  phase = 1
  & (see -> lane[1].unseen_count > 0)
  & (ready -> can_send(1))
  & (input -> can_take(1))
  & (return0 -> far[0] > 0 & pending_return[0] < PEND_MAX)
  & (return1 -> far[1] > 0 & pending_return[1] < PEND_MAX)
  & (evict < 2 -> !isundefined(binding[evict]))
  & (drain -> !input & ready = can_send(1) & see = (lane[1].unseen_count > 0) & evict = 2
            & return0 = (far[0] > 0) & return1 = (far[1] > 0))
==>
begin
  if input then
    lane_cycle(1, ready, see, 3, false);
  else
    lane_cycle(1, ready, see, 0, false);
  end;
  environment(evict, return0, return1);
  phase := 0;

  -- back-pressure has ended: every frame must leave within the bound
  if drain then
    if all_idle() then
      undefine drain_count;
    else
      assert drain_count < DRAIN_BOUND "deadlock: frames still held after back-pressure ended";
      drain_count := drain_count + 1;
    end;
  end;
end;
end;

-- ============================================================================
-- Start and properties
-- ============================================================================

startstate "reset"
begin
  phase := 0;
  drain := false;
  undefine drain_count;
  for l : lane_t do
    undefine lane[l];
    lane[l].rq_count := 0;
    lane[l].path_count := 0;
    lane[l].unseen_count := 0;
  end;
  undefine binding;
  for m : member_t do
    credit[m] := GRANT;
    pending_debit[m] := 0;
    pending_return[m] := 0;
    far[m] := 0;
  end;
  undefine deskew;
end;

invariant "credit conserved"
  forall m : member_t do
    credit[m] - pending_debit[m] + pending_return[m] + frames_on(m) = GRANT
  end;
