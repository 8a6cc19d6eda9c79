-- Scoreboard pipeline model

const
  ENTRIES : 3;
  STRIPES : 2;
  CREDIT_MAX : 1;
  NONE : ENTRIES;

  -- Each fix can be switched off to show the failure that it prevents.
  COMPARE_IN_FLIGHT : true;
  CLEAR_STALLED : true;
  CLEAR_SAME_CYCLE : true;
  FREE_AFTER_DONE : true;
  DONE_IN_ORDER : true;

  -- completion kinds in their round-robin order, and no grant
  ALLOC : 0;
  FETCH : 1;
  DONE : 2;
  IDLE : 3;

type
  entry_t : 0..ENTRIES-1;
  pointer_t : 0..ENTRIES;
  stripe_t : 0..STRIPES-1;
  stripe_choice_t : 0..STRIPES;
  kind_t : 0..3;
  vector_t : array [entry_t] of boolean;
  phase_t : enum { FREE, ALLOCATED, FETCHED, LAST_BEAT };

  row_t : record
    busy : boolean;
    live : boolean;
    tail : boolean;
    stripe : stripe_t;
    successor : pointer_t;
    has_pred : boolean;
    ready : boolean;
    fetch_sent : boolean;
  end;

var
  -- pipeline stages
  s1_valid : boolean;
  s1_stripe : stripe_t;
  s2_valid : boolean;
  s2_stripe : stripe_t;
  s2_match : vector_t;
  s2_ahead : boolean;
  s3_valid : boolean;
  s3_stripe : stripe_t;
  s3_match : vector_t;

  -- table, attribute SRAM and allocator
  table : array [entry_t] of row_t;
  attribute : array [entry_t] of boolean;
  candidate : pointer_t;

  -- FETCH, ending and DONE
  fetch_candidate : pointer_t;
  ending : pointer_t;
  done_queue : array [entry_t] of pointer_t;
  done_count : 0..ENTRIES;
  done_pending : vector_t;
  done_entry : pointer_t;
  done_tag : boolean;

  -- completion arbiter
  credits : 0..CREDIT_MAX;
  priority : 0..2;

  -- reference state for the checks
  phase : array [entry_t] of phase_t;
  expected_tag : array [entry_t] of boolean;
  fetch_after : array [entry_t] of pointer_t;
  done_after : array [entry_t] of pointer_t;
  youngest_live : array [stripe_t] of pointer_t;
  youngest_open : array [stripe_t] of pointer_t;

function requesting(kind : kind_t) : boolean;
begin
  switch kind
  case ALLOC:
    return s3_valid & candidate != NONE;
  case FETCH:
    return fetch_candidate != NONE;
  case DONE:
    return done_entry != NONE;
  else
    return false;
  end;
end;

function granted() : kind_t;
var
  kind : kind_t;
begin
  if credits = 0 then
    return IDLE;
  end;
  for offset : 0..2 do
    kind := (priority + offset) % 3;
    if requesting(kind) then
      return kind;
    end;
  end;
  return IDLE;
end;

function moving() : boolean;
begin
  return !s3_valid | granted() = ALLOC;
end;

function needs_candidate() : boolean;
begin
  return candidate = NONE | granted() = ALLOC;
end;

function free_for_candidate(entry : entry_t) : boolean;
begin
  return !table[entry].busy & !(granted() = ALLOC & candidate = entry);
end;

function legal_pick(pick : pointer_t) : boolean;
var
  any : boolean;
begin
  any := false;
  for entry : entry_t do
    if free_for_candidate(entry) then
      any := true;
    end;
  end;
  if needs_candidate() & any then
    return pick != NONE & free_for_candidate(pick);
  end;
  return pick = NONE;
end;

function done_head() : pointer_t;
begin
  if DONE_IN_ORDER then
    if done_count = 0 then
      return NONE;
    end;
    return done_queue[0];
  end;
  for entry : entry_t do
    if done_pending[entry] then
      return entry;
    end;
  end;
  return NONE;
end;

procedure clear_row(entry : entry_t);
begin
  table[entry].busy := false;
  table[entry].live := false;
  table[entry].tail := false;
  undefine table[entry].stripe;
  undefine table[entry].successor;
  undefine table[entry].has_pred;
  undefine table[entry].ready;
  undefine table[entry].fetch_sent;
end;

startstate
begin
  s1_valid := false;
  undefine s1_stripe;
  s2_valid := false;
  undefine s2_stripe;
  undefine s2_match;
  undefine s2_ahead;
  s3_valid := false;
  undefine s3_stripe;
  undefine s3_match;
  for entry : entry_t do
    clear_row(entry);
    undefine attribute[entry];
    phase[entry] := FREE;
    undefine expected_tag[entry];
    undefine fetch_after[entry];
    undefine done_after[entry];
    done_queue[entry] := NONE;
    done_pending[entry] := false;
  end;
  candidate := NONE;
  fetch_candidate := NONE;
  ending := NONE;
  done_count := 0;
  done_entry := NONE;
  undefine done_tag;
  credits := 0;
  priority := ALLOC;
  for stripe : stripe_t do
    youngest_live[stripe] := NONE;
    youngest_open[stripe] := NONE;
  end;
end;

-- One rule firing is one clock cycle. The parameters are the cycle's inputs:
-- a new update in S1, a delta-ready report, a last-beat report, a returned
-- completion credit, and the allocator's choice among free entries.
ruleset update : stripe_choice_t; ready_entry : pointer_t; last_beat : pointer_t;
        credit : boolean; pick : pointer_t do
rule "cycle"
  (update = STRIPES | !s1_valid | moving())
  & (ready_entry = NONE | (phase[ready_entry] = ALLOCATED & !table[ready_entry].ready))
  & (last_beat = NONE | phase[last_beat] = FETCHED)
  & legal_pick(pick)
==>
var
  grant : kind_t;
  go : boolean;
  move : boolean;
  allocated : pointer_t;
  ended : vector_t;
  link : vector_t;
  target : pointer_t;
  links : 0..ENTRIES;
  compare : vector_t;
  hit_s2 : boolean;
  hit_s3 : boolean;
  fetch_pick : pointer_t;
  fetch_take : boolean;
  head : pointer_t;
  read : boolean;
  successor : pointer_t;
  entry : pointer_t;
  renew : boolean;
begin
  -- decide the cycle from the registers
  grant := granted();
  renew := needs_candidate();
  go := grant = ALLOC;
  move := !s3_valid | go;
  allocated := candidate;
  for i : entry_t do
    ended[i] := ending = i;
  end;

  -- link vector of S3
  target := NONE;
  links := 0;
  for i : entry_t do
    link[i] := s3_valid & s3_match[i] & !(CLEAR_SAME_CYCLE & ended[i]);
    if link[i] then
      target := i;
      links := links + 1;
    end;
  end;
  assert links <= 1 "S3 links behind at most one entry";

  -- compare S1 with the table and with S2 and S3
  for i : entry_t do
    compare[i] := s1_valid & table[i].live & table[i].tail;
    if compare[i] then
      compare[i] := table[i].stripe = s1_stripe & !(CLEAR_SAME_CYCLE & ended[i]);
    end;
  end;
  hit_s2 := COMPARE_IN_FLIGHT & s1_valid & s2_valid;
  if hit_s2 then
    hit_s2 := s1_stripe = s2_stripe;
  end;
  hit_s3 := COMPARE_IN_FLIGHT & s1_valid & s3_valid;
  if hit_s3 then
    hit_s3 := s1_stripe = s3_stripe;
  end;

  -- pick the next FETCH
  fetch_take := fetch_candidate = NONE | grant = FETCH;
  fetch_pick := NONE;
  for i : entry_t do
    if fetch_pick = NONE & table[i].busy then
      if table[i].ready & !table[i].has_pred & !table[i].fetch_sent then
        fetch_pick := i;
      end;
    end;
  end;

  -- share the attribute SRAM, the allocation write first
  head := done_head();
  read := !go & head != NONE & (done_entry = NONE | grant = DONE);

  -- end the entry whose count after its last beat has run out
  if ending != NONE then
    successor := table[ending].successor;
    table[ending].live := false;
    table[ending].tail := false;
    if successor != NONE then
      table[successor].has_pred := false;
    end;
    expected_tag[ending] := attribute[ending];
    if DONE_IN_ORDER then
      assert done_count < ENTRIES "DONE queue never overflows";
      done_queue[done_count] := ending;
      done_count := done_count + 1;
    else
      done_pending[ending] := true;
    end;
    for i : entry_t do
      if !isundefined(fetch_after[i]) & fetch_after[i] = ending then
        fetch_after[i] := NONE;
      end;
    end;
    for stripe : stripe_t do
      if youngest_live[stripe] = ending then
        youngest_live[stripe] := NONE;
      end;
    end;
    if !FREE_AFTER_DONE then
      clear_row(ending);
    end;
  end;

  -- send the granted completion
  if grant = ALLOC then
    assert !table[allocated].busy "an allocated entry is free";
    assert phase[allocated] = FREE "an entry serves one update at a time";
    assert target = youngest_live[s3_stripe] "an update links behind the youngest live update of its stripe";
    phase[allocated] := ALLOCATED;
    fetch_after[allocated] := youngest_live[s3_stripe];
    done_after[allocated] := youngest_open[s3_stripe];
    youngest_live[s3_stripe] := allocated;
    youngest_open[s3_stripe] := allocated;
  elsif grant = FETCH then
    entry := fetch_candidate;
    assert phase[entry] = ALLOCATED "FETCH follows ALLOC";
    assert table[entry].ready "FETCH follows delta ready";
    assert fetch_after[entry] = NONE "FETCH waits until the earlier update of the stripe has ended";
    phase[entry] := FETCHED;
    undefine fetch_after[entry];
  elsif grant = DONE then
    entry := done_entry;
    assert phase[entry] = LAST_BEAT "DONE follows the last parity beat";
    assert done_tag = expected_tag[entry] "DONE carries the tag of its own update";
    assert done_after[entry] = NONE "DONE follows the DONE of the earlier update of the stripe";
    phase[entry] := FREE;
    undefine expected_tag[entry];
    undefine done_after[entry];
    for i : entry_t do
      if !isundefined(done_after[i]) & done_after[i] = entry then
        done_after[i] := NONE;
      end;
    end;
    for stripe : stripe_t do
      if youngest_open[stripe] = entry then
        youngest_open[stripe] := NONE;
      end;
    end;
    if FREE_AFTER_DONE then
      clear_row(entry);
      undefine attribute[entry];
    end;
    done_entry := NONE;
    undefine done_tag;
  end;
  if grant != IDLE then
    credits := credits - 1;
    priority := (grant + 1) % 3;
  end;
  if credit & credits < CREDIT_MAX then
    credits := credits + 1;
  end;

  -- write the allocated row and link it
  if go then
    table[allocated].busy := true;
    table[allocated].live := true;
    table[allocated].tail := true;
    table[allocated].stripe := s3_stripe;
    table[allocated].successor := NONE;
    table[allocated].has_pred := target != NONE;
    table[allocated].ready := false;
    table[allocated].fetch_sent := false;
    attribute[allocated] := isundefined(expected_tag[allocated]) | !expected_tag[allocated];
    if target != NONE then
      table[target].successor := allocated;
      table[target].tail := false;
    end;
  end;

  -- take the cycle's reports
  if ready_entry != NONE then
    table[ready_entry].ready := true;
  end;
  if last_beat != NONE then
    phase[last_beat] := LAST_BEAT;
  end;
  ending := last_beat;

  -- load the FETCH candidate
  if fetch_take then
    fetch_candidate := fetch_pick;
    if fetch_pick != NONE then
      table[fetch_pick].fetch_sent := true;
    end;
  end;

  -- read the attribute row for DONE
  if read then
    done_entry := head;
    done_tag := attribute[head];
    if DONE_IN_ORDER then
      for i : 0..ENTRIES-2 do
        done_queue[i] := done_queue[i + 1];
      end;
      done_queue[ENTRIES - 1] := NONE;
      done_count := done_count - 1;
    else
      done_pending[head] := false;
    end;
  end;

  -- advance the pipeline, or clear the held matches of ended entries
  if move then
    s3_valid := s2_valid;
    if s2_valid then
      s3_stripe := s2_stripe;
      if s2_ahead then
        assert go "the update ahead is allocated as the match moves";
        for i : entry_t do
          s3_match[i] := i = allocated;
        end;
      else
        for i : entry_t do
          s3_match[i] := s2_match[i] & !(CLEAR_STALLED & ended[i]);
        end;
      end;
    else
      undefine s3_stripe;
      undefine s3_match;
    end;
    s2_valid := s1_valid;
    if s1_valid then
      s2_stripe := s1_stripe;
      s2_ahead := hit_s2;
      if hit_s3 then
        assert go "the update in S3 is allocated as S1 moves";
        for i : entry_t do
          s2_match[i] := i = allocated;
        end;
      else
        s2_match := compare;
      end;
    else
      undefine s2_stripe;
      undefine s2_match;
      undefine s2_ahead;
    end;
    s1_valid := false;
    undefine s1_stripe;
  elsif CLEAR_STALLED then
    for i : entry_t do
      if s2_valid then
        s2_match[i] := s2_match[i] & !ended[i];
      end;
      if s3_valid then
        s3_match[i] := s3_match[i] & !ended[i];
      end;
    end;
  end;
  if update != STRIPES then
    s1_valid := true;
    s1_stripe := update;
  end;

  -- choose the next free entry
  if renew then
    candidate := pick;
  end;
end;
end;

-- properties of every state
invariant "a live entry is busy"
  forall entry : entry_t do table[entry].live -> table[entry].busy end;

invariant "one live tail per stripe"
  forall stripe : stripe_t do
    forall first : entry_t do forall second : entry_t do
      (first != second & table[first].live & table[first].tail & table[second].live & table[second].tail)
        -> table[first].stripe != stripe | table[second].stripe != stripe
    end end
  end;

invariant "a match held in S2 names a live entry"
  s2_valid -> forall entry : entry_t do s2_match[entry] -> table[entry].live end;

invariant "a match held in S3 names a live entry"
  s3_valid -> forall entry : entry_t do s3_match[entry] -> table[entry].live end;

liveness "the scoreboard drains"
  !s1_valid & !s2_valid & !s3_valid & done_entry = NONE & fetch_candidate = NONE
  & forall entry : entry_t do !table[entry].busy & phase[entry] = FREE end;

-- the review cases must be reached
cover "X, X, X in S1, S2 and S3"
  s1_valid & s2_valid & s3_valid & s1_stripe = s2_stripe & s2_stripe = s3_stripe;

cover "X, Y, X in S1, S2 and S3"
  s1_valid & s2_valid & s3_valid & s1_stripe = s3_stripe & s1_stripe != s2_stripe;

cover "an entry ends while S2 holds a match on it"
  s2_valid & ending != NONE & s2_match[ending];

cover "an entry ends while a stalled S3 holds a match on it"
  s3_valid & !moving() & ending != NONE & s3_match[ending];

cover "an entry ends in the cycle that S3 links behind it"
  s3_valid & moving() & ending != NONE & s3_match[ending];

cover "every entry busy while S3 waits"
  s3_valid & candidate = NONE & forall entry : entry_t do table[entry].busy end;

cover "a DONE read waits for an allocation write"
  moving() & s3_valid & done_head() != NONE & done_entry = NONE;
