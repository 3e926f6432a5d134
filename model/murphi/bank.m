const
  -- Broken variants are built by replacing this value (see the Makefile).
  FAULT: 0;
  STREAM: 0;                -- 1: endless arrivals of atomics and full-lane stores on lane L
  CHECK_WAIT: 1;            -- 0 leaves the deadlock to the liveness property

  FAULT_NONE: 0;
  FAULT_NO_BYPASS: 1;       -- replay reads the write-back register at the end of A+4
  FAULT_READ_IN_A3: 2;      -- read accepted while a write-back takes the port
  FAULT_REPLAY_NO_LOCK: 3;  -- replayed atomic or partial write takes no lock
  FAULT_WAKE_ON_WRITE: 4;   -- held requests leave the lock table only by a replay
  FAULT_NO_OQ_CHECK: 5;     -- accept ignores the output queue
  FAULT_NO_AGE_BOUND: 6;    -- no bound on the wait of a held request

  WORDS: 2;
  LIVE: 3;                  -- requests between arrival and the end of their pipeline
  ARRIVALS: 3;              -- requests in one run
  LOCK_ENTRIES: 4;
  IQ_DEPTH: 4;
  OQ_DEPTH: 2;              -- the RTL has 4; 2 lets three requests fill a lane
  WAIT_BOUND: 3;
  STARVE_LIMIT: 6;          -- WAIT_BOUND plus the three cycles a write-back can hold the port

  READ: 0;
  ADD: 1;                   -- add 1 modulo 4
  STORE: 2;                 -- full-lane store of the operand, no lock
  PWRITE: 3;                -- partial write of bit 0, read-modify-write
  NO_ARRIVAL: 4;

type
  word_t: 0..WORDS-1;
  value_t: 0..3;
  lane_t: 0..1;
  id_t: 0..LIVE-1;
  live_t: 0..LIVE;
  kind_t: 0..3;
  queue_count_t: 0..LIVE+OQ_DEPTH;

  phase_t: enum { QUEUED, HELD, PIPE };
  slot_t: enum { EMPTY, OWNER, HOLD };

  -- Requests are kept in arrival order (req[0] is the oldest), so the
  -- lock entry of a request is its slot field and ages need no counter.
  request_t: record
    phase: phase_t;
    slot: slot_t;
    kind: kind_t;
    word: word_t;
    lane: lane_t;
    operand: value_t;
    expect: value_t;        -- old value in the sequential model
    wait: 0..WAIT_BOUND;    -- cycles waited as the oldest held request to an unowned word
    starve: 0..STARVE_LIMIT+1;
  end;

  flags_t: array [id_t] of boolean;

  stage_t: record
    valid: boolean;
    id: id_t;
    replay: boolean;
    data: value_t;
  end;

var
  req: array [id_t] of request_t;
  live: live_t;
  arrivals: 0..ARRIVALS;
  p1: stage_t;                          -- read cycle A+1
  p2: stage_t;                          -- modify cycle A+2
  p3: stage_t;                          -- write cycle A+3
  write_back: value_t;
  bypass: value_t;
  mem: array [word_t] of value_t;
  reference: array [word_t] of value_t;
  oq: array [lane_t] of queue_count_t;
  announce: array [lane_t] of boolean;
  arbiter_announce: array [lane_t] of boolean;
  pending: array [lane_t] of queue_count_t;
  grant: array [lane_t] of boolean;

-- DATA

function apply(kind: kind_t; operand: value_t; old: value_t): value_t;
begin
  if kind = ADD then
    return (old + 1) % 4;
  elsif kind = STORE then
    return operand;
  elsif kind = PWRITE then
    return old - old % 2 + operand;
  endif;
  return old;
end;

function is_rmw(kind: kind_t): boolean;
begin
  return kind = ADD | kind = PWRITE;
end;

function returns_data(kind: kind_t): boolean;
begin
  return kind = READ | kind = ADD;
end;

-- LOCK TABLE

function owned(w: word_t): boolean;
begin
  for i: id_t do
    if i < live then
      if req[i].slot = OWNER & req[i].word = w then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function held_to(w: word_t): boolean;
begin
  for i: id_t do
    if i < live then
      if req[i].phase = HELD & req[i].word = w then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function older_held(i: id_t): boolean;
begin
  for j: id_t do
    if j < i then
      if req[j].phase = HELD & req[j].word = req[i].word then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function eligible(i: id_t): boolean;
begin
  if i >= live then
    return false;
  endif;
  if req[i].phase != HELD then
    return false;
  endif;
  return !owned(req[i].word) & !older_held(i);
end;

function entries_used(): live_t;
var
  count: live_t;
begin
  count := 0;
  for i: id_t do
    if i < live then
      if req[i].slot != EMPTY then
        count := count + 1;
      endif;
    endif;
  endfor;
  return count;
end;

-- INPUT QUEUE

function queued(): live_t;
var
  count: live_t;
begin
  count := 0;
  for i: id_t do
    if i < live then
      if req[i].phase = QUEUED then
        count := count + 1;
      endif;
    endif;
  endfor;
  return count;
end;

-- OUTPUT QUEUES

function lane_used(l: lane_t): queue_count_t;
var
  used: queue_count_t;
begin
  used := oq[l];
  if p1.valid then
    if req[p1.id].lane = l then
      used := used + 1;
    endif;
  endif;
  return used;
end;

function lane_free(l: lane_t): boolean;
begin
  return FAULT = FAULT_NO_OQ_CHECK | lane_used(l) < OQ_DEPTH;
end;

-- REQUEST ARRAY

procedure clear_request(i: id_t);
begin
  undefine req[i];
end;

procedure clear_stage(var stage: stage_t);
begin
  stage.valid := false;
  undefine stage.id;
  undefine stage.replay;
  undefine stage.data;
end;

procedure compact(done: flags_t);
var
  target: live_t;
  position: array [id_t] of id_t;
begin
  target := 0;
  for i: id_t do
    if i < live & !done[i] then
      position[i] := target;
      if target != i then
        req[target] := req[i];
      endif;
      target := target + 1;
    endif;
  endfor;
  for i: id_t do
    if i >= target then
      clear_request(i);
    endif;
  endfor;
  live := target;
  if p1.valid then
    p1.id := position[p1.id];
  endif;
  if p2.valid then
    p2.id := position[p2.id];
  endif;
  if p3.valid then
    p3.id := position[p3.id];
  endif;
end;

-- CLOCK

ruleset kind_in: 0..NO_ARRIVAL; word_in: word_t; lane_in: lane_t; operand_in: value_t;
        grant_l: 0..1; grant_r: 0..1 do
rule "clock"
  (kind_in = NO_ARRIVAL -> word_in = 0 & lane_in = 0 & operand_in = 0)
  & ((kind_in = READ | kind_in = ADD) -> operand_in = 0)
  & (kind_in = PWRITE -> operand_in <= 1)
  & (kind_in != NO_ARRIVAL -> live < LIVE & queued() < IQ_DEPTH)
  & (kind_in != NO_ARRIVAL & STREAM = 0 -> arrivals < ARRIVALS)
  & (kind_in != NO_ARRIVAL & STREAM = 1 -> (kind_in = ADD | kind_in = STORE & operand_in = 3) & lane_in = 0)
  & (grant_l = 1 -> pending[0] > 0 | arbiter_announce[0])
  & (grant_r = 1 -> pending[1] > 0 | arbiter_announce[1])
==>
var
  accepted: boolean;
  chosen: id_t;
  replay: boolean;
  read_value: value_t;
  found: boolean;
  candidate: id_t;
  urgent_found: boolean;
  urgent: id_t;
  oldest_found: boolean;
  oldest: id_t;
  head_valid: boolean;
  head: id_t;
  hold_head: boolean;
  operations: 0..3;
  response: value_t;
  grant_in: array [lane_t] of boolean;
  count: queue_count_t;
  x: id_t;
  done: flags_t;
begin
  -- ACCEPT DECISION
  accepted := false;
  replay := false;
  head_valid := false;
  for i: id_t do
    if i < live & !head_valid then
      if req[i].phase = QUEUED then
        head := i;
        head_valid := true;
      endif;
    endif;
  endfor;

  oldest_found := false;
  urgent_found := false;
  for i: id_t do
    if eligible(i) then
      if !oldest_found then
        oldest := i;
        oldest_found := true;
      endif;
      if FAULT != FAULT_NO_AGE_BOUND & FAULT != FAULT_WAKE_ON_WRITE
         & req[i].wait = WAIT_BOUND & !urgent_found then
        urgent := i;
        urgent_found := true;
      endif;
    endif;
  endfor;

  if p3.valid then
    -- replay in A+3 of the owner in p3
    x := p3.id;
    found := false;
    for i: id_t do
      if i < live & !found then
        if req[i].phase = HELD & req[i].word = req[x].word then
          candidate := i;
          found := true;
        endif;
      endif;
    endfor;
    if !found & head_valid then
      if req[head].word = req[x].word then
        candidate := head;
        found := true;
      endif;
    endif;
    if found & !urgent_found then
      if req[candidate].kind != STORE & lane_free(req[candidate].lane) then
        accepted := true;
        chosen := candidate;
        replay := true;
      endif;
    endif;

    if FAULT = FAULT_READ_IN_A3 & !accepted & !urgent_found & head_valid then
      if req[head].kind = READ & !owned(req[head].word) & !held_to(req[head].word)
         & lane_free(req[head].lane) then
        accepted := true;
        chosen := head;
      endif;
    endif;

  elsif urgent_found then
    if lane_free(req[urgent].lane) then
      accepted := true;
      chosen := urgent;
    endif;

  else
    -- held requests to unowned words first, oldest first
    if FAULT != FAULT_WAKE_ON_WRITE then
      for i: id_t do
        if !accepted & eligible(i) then
          if lane_free(req[i].lane) then
            accepted := true;
            chosen := i;
          endif;
        endif;
      endfor;
    endif;

    if !accepted & head_valid then
      if !owned(req[head].word) & !held_to(req[head].word) & lane_free(req[head].lane)
         & (!is_rmw(req[head].kind) | entries_used() < LOCK_ENTRIES) then
        accepted := true;
        chosen := head;
      endif;
    endif;
  endif;

  -- ordering and port checks
  operations := 0;
  if p3.valid then
    operations := operations + 1;
  endif;
  if accepted then
    for j: id_t do
      if j < chosen then
        if req[j].phase = QUEUED | req[j].phase = HELD then
          assert req[j].word != req[chosen].word
            "request accepted ahead of an older one to its word";
        endif;
      endif;
    endfor;
    if !replay then
      operations := operations + 1;
      read_value := mem[req[chosen].word];
    endif;
  endif;
  assert operations <= 1 "two SRAM operations at one clock edge";

  -- input register moves into the lock table
  hold_head := false;
  if head_valid & !(accepted & chosen = head) then
    if (owned(req[head].word) | held_to(req[head].word)) & entries_used() < LOCK_ENTRIES then
      hold_head := true;
    endif;
  endif;

  -- WAIT COUNTERS
  -- Both counters run only for the oldest held request to an unowned word
  -- and restart when another request takes that place.
  for i: id_t do
    if i < live then
      if req[i].phase = HELD & !(oldest_found & oldest = i) then
        req[i].wait := 0;
        req[i].starve := 0;
      endif;
    endif;
  endfor;
  if oldest_found & !(accepted & chosen = oldest) then
    if req[oldest].wait < WAIT_BOUND then
      req[oldest].wait := req[oldest].wait + 1;
    endif;
    if lane_used(req[oldest].lane) < OQ_DEPTH & req[oldest].starve <= STARVE_LIMIT then
      req[oldest].starve := req[oldest].starve + 1;
    endif;
  endif;

  -- RESPONSE ARBITER AND GRANTS
  grant_in[0] := grant_l = 1;
  grant_in[1] := grant_r = 1;
  for l: lane_t do
    if grant[l] then
      assert oq[l] > 0 "grant to an empty output queue";
      oq[l] := oq[l] - 1;
    endif;
    count := pending[l];
    if arbiter_announce[l] then
      count := count + 1;
    endif;
    grant[l] := grant_in[l] & count > 0;
    if grant[l] then
      count := count - 1;
    endif;
    pending[l] := count;
    arbiter_announce[l] := announce[l];
    announce[l] := accepted & req[chosen].lane = l;
  endfor;

  for i: id_t do
    done[i] := false;
  endfor;

  -- READ STAGE AND RESPONSE
  if p1.valid then
    if req[p1.id].kind = STORE then
      undefine response;
    elsif p1.replay then
      if FAULT = FAULT_NO_BYPASS then
        response := write_back;
      else
        response := bypass;
      endif;
    else
      response := p1.data;
    endif;
    if returns_data(req[p1.id].kind) then
      assert response = req[p1.id].expect "response differs from the sequential model";
    endif;
    assert oq[req[p1.id].lane] < OQ_DEPTH "output queue overflow";
    oq[req[p1.id].lane] := oq[req[p1.id].lane] + 1;
  endif;

  -- WRITE STAGE
  if p3.valid then
    mem[req[p3.id].word] := write_back;
    bypass := write_back;
    req[p3.id].slot := EMPTY;
    done[p3.id] := true;
    clear_stage(p3);
  else
    undefine bypass;
  endif;

  -- MODIFY STAGE
  if p2.valid then
    write_back := apply(req[p2.id].kind, req[p2.id].operand, p2.data);
    p3.valid := true;
    p3.id := p2.id;
    clear_stage(p2);
  elsif FAULT != FAULT_NO_BYPASS then
    undefine write_back;
  endif;

  if p1.valid then
    if is_rmw(req[p1.id].kind) then
      p2.valid := true;
      p2.id := p1.id;
      p2.data := response;
    else
      done[p1.id] := true;
    endif;
    clear_stage(p1);
  endif;

  -- ACCEPT
  if accepted then
    if is_rmw(req[chosen].kind) & !(replay & FAULT = FAULT_REPLAY_NO_LOCK) then
      req[chosen].slot := OWNER;
    else
      req[chosen].slot := EMPTY;
    endif;
    if req[chosen].kind = STORE then
      mem[req[chosen].word] := req[chosen].operand;
    endif;
    req[chosen].phase := PIPE;
    undefine req[chosen].wait;
    undefine req[chosen].starve;
    p1.valid := true;
    p1.id := chosen;
    p1.replay := replay;
    if !replay & req[chosen].kind != STORE then
      p1.data := read_value;
    endif;
  endif;

  if hold_head then
    req[head].phase := HELD;
    req[head].slot := HOLD;
    req[head].wait := 0;
    req[head].starve := 0;
  endif;

  compact(done);

  -- ARRIVAL
  if kind_in != NO_ARRIVAL then
    req[live].phase := QUEUED;
    req[live].slot := EMPTY;
    req[live].kind := kind_in;
    req[live].word := word_in;
    req[live].lane := lane_in;
    req[live].operand := operand_in;
    req[live].expect := reference[word_in];
    reference[word_in] := apply(kind_in, operand_in, reference[word_in]);
    live := live + 1;
    if STREAM = 0 then
      arrivals := arrivals + 1;
    endif;
  endif;
end;
endruleset;

-- RESET STATE

procedure initialise();
begin
  undefine req;
  live := 0;
  arrivals := 0;
  clear_stage(p1);
  clear_stage(p2);
  clear_stage(p3);
  -- distinct start values, so that a stale read returns a wrong value
  mem[0] := 0;
  mem[1] := 2;
  reference[0] := 0;
  reference[1] := 2;
  if FAULT = FAULT_NO_BYPASS then
    write_back := 0;
  else
    undefine write_back;
  endif;
  undefine bypass;
  for l: lane_t do
    oq[l] := 0;
    announce[l] := false;
    arbiter_announce[l] := false;
    pending[l] := 0;
    grant[l] := false;
  end;
end;

startstate "reset"
begin
  initialise();
end;

-- A run that ends with every request complete starts again, so that the
-- checker's stutter detection reports only runs that stop early.
rule "run complete"
  STREAM = 0 & arrivals = ARRIVALS & live = 0
  & forall l: lane_t do
      oq[l] = 0 & pending[l] = 0 & !announce[l] & !arbiter_announce[l] & !grant[l]
    end
==>
begin
  initialise();
end;

-- PROPERTIES

invariant "at most one owner per word"
  forall i: id_t do
    forall j: id_t do
      (i < j & j < live) -> !(req[i].slot = OWNER & req[j].slot = OWNER & req[i].word = req[j].word)
    end
  end;

invariant "lock table matches the requests"
  entries_used() <= LOCK_ENTRIES
  & forall i: id_t do
      i < live ->
        ((req[i].phase = HELD) = (req[i].slot = HOLD))
        & (req[i].slot = OWNER -> req[i].phase = PIPE & is_rmw(req[i].kind))
    end;

invariant "pending count equals queue occupancy"
  forall l: lane_t do
    pending[l] + (announce[l] ? 1 : 0) + (arbiter_announce[l] ? 1 : 0) + (grant[l] ? 1 : 0)
      = lane_used(l)
  end;

invariant "output queue within depth"
  forall l: lane_t do
    oq[l] <= OQ_DEPTH
  end;

invariant "idle word holds the sequential value"
  forall w: word_t do
    (forall i: id_t do i >= live | req[i].word != w end) -> mem[w] = reference[w]
  end;

invariant "bounded wait of the oldest held request"
  CHECK_WAIT = 0 | forall i: id_t do
    (i < live & req[i].phase = HELD) -> req[i].starve <= STARVE_LIMIT
  end;
