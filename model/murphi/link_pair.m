const
  -- Broken variants are built by replacing this value (see the Makefile).
  FAULT: 0;

  FAULT_NONE: 0;
  FAULT_NO_HANDSHAKE: 1;        -- core-only reset without epochs, NOTICE or ACK
  FAULT_NO_REQUEST_EPOCH: 2;    -- a reset endpoint serves requests of any epoch
  FAULT_NO_RESPONSE_EPOCH: 3;   -- responses are taken whatever their epoch
  FAULT_NO_DRAIN: 4;            -- ACK sent before the requests ahead of the NOTICE are answered
  FAULT_ACK_ANY_EPOCH: 5;       -- an ACK ends the wait whatever its notice epoch
  FAULT_NO_SWEEP: 6;            -- a NOTICE completes no waiting entry
  FAULT_ACK_SETS_EPOCH: 7;      -- an ACK that ends no wait still sets the learned epoch
  FAULT_NO_REPLY: 8;            -- a NOTICE that takes effect is not answered with a NOTICE
  FAULT_WAIT_TAKES_RESPONSES: 9; -- a waiting endpoint takes responses
  FAULT_DISCARD_KEEPS_CREDIT: 10; -- a discarded packet's entry returns no credit
  FAULT_KEEP_CREDITS: 11;       -- controller keeps its credits while flit_ready is low

  NOTICE_RULE: 2;               -- the specification's; see "endpoint takes a NOTICE"
  CHECK_DISCARD: 1;             -- 0 leaves a lost answer to the liveness property
  CHECK_WAITING: 1;             -- 0 discards a response to an entry that is not waiting

  DEPTH: 1;                     -- endpoint receive entries per channel (8 in the RTL)
  QUEUE: 1;                     -- controller entries per source and channel
  ROB_ENTRIES: 2;               -- 128 in the RTL
  RESETS: 3;                    -- core-only resets in one run, of either endpoint
  EPOCHS: 8;
  SLOTS: DEPTH > QUEUE ? DEPTH : QUEUE;

type
  node_t: scalarset(2);         -- endpoints A and B
  vc_t: 0..1;                   -- 0 request, 1 response
  rob_t: scalarset(ROB_ENTRIES);
  epoch_t: 0..EPOCHS-1;
  count_t: 0..SLOTS;
  credit_t: 0..SLOTS+1;         -- one over, so that an excess is reported

  kind_t: enum { REQUEST, NOTICE, RESPONSE, ACK };

  flit_t: record
    kind: kind_t;
    tag: rob_t;                 -- requester's ROB entry, REQUEST and RESPONSE
    epoch: epoch_t;             -- REQUEST: destination's as learned, others: sender's own
    notice_epoch: epoch_t;      -- ACK only
    live: boolean;              -- not on the wire: belongs to the current request of its entry
  end;

  buffer_t: record
    count: count_t;
    entry: array [0..SLOTS-1] of flit_t;
  end;

  rob_state_t: enum { FREE, WAITING, DONE };
  status_t: enum { OKAY, SLVERR };

  rob_entry_t: record
    state: rob_state_t;
    status: status_t;           -- DONE only
  end;

  service_t: record
    valid: boolean;
    flit: flit_t;
  end;

  endpoint_t: record
    ready: boolean;                         -- flit_ready
    epoch: epoch_t;
    learned: epoch_t;                       -- the other endpoint's epoch
    waiting: boolean;                       -- for the other endpoint's ACK or NOTICE
    notice_due: boolean;                    -- after a reset, ahead of every request
    reply_due: boolean;                     -- NOTICE_RULE 2: in answer to a NOTICE
    notice_taken: boolean;                  -- NOTICE at the head of the request buffer swept
    rob: array [rob_t] of rob_entry_t;
    rx: array [vc_t] of buffer_t;
    credit: array [vc_t] of credit_t;       -- controller entries it may fill
    service: service_t;                     -- remote request in the banks
  end;

  port_t: record                            -- the controller's side of one endpoint
    queue: array [vc_t] of buffer_t;        -- flits from the endpoint, in order per channel
    credit: array [vc_t] of credit_t;       -- endpoint receive entries it may fill
  end;

var
  node: array [node_t] of endpoint_t;
  port: array [node_t] of port_t;
  resets_left: 0..RESETS;                   -- not reset

function handshake(): boolean;
begin
  return FAULT != FAULT_NO_HANDSHAKE;
end;

function other(p: node_t): node_t;
begin
  for q: node_t do
    if q != p then
      return q;
    endif;
  endfor;
  error "one endpoint only";
end;

-- BUFFERS

procedure push(var buffer: buffer_t; flit: flit_t; depth: count_t);
begin
  assert buffer.count < depth "flit sent without a free receive entry";
  buffer.entry[buffer.count] := flit;
  buffer.count := buffer.count + 1;
end;

procedure pop(var buffer: buffer_t);
begin
  for k: 0..SLOTS-1 do
    if k + 1 < buffer.count then
      buffer.entry[k] := buffer.entry[k + 1];
    endif;
  endfor;
  buffer.count := buffer.count - 1;
  undefine buffer.entry[buffer.count];
end;

procedure clear_buffer(var buffer: buffer_t);
begin
  buffer.count := 0;
  undefine buffer.entry;
end;

procedure clear_service(var service: service_t);
begin
  service.valid := false;
  undefine service.flit;
end;

function head(buffer: buffer_t; kind: kind_t): boolean;
begin
  return buffer.count > 0 & buffer.entry[0].kind = kind;
end;

-- GHOST OWNERSHIP

-- Once an entry stops waiting, every flit of its request or answer still on
-- its way belongs to a request that is over.
procedure stale(var buffer: buffer_t; kind: kind_t; tag: rob_t);
begin
  for k: 0..SLOTS-1 do
    if k < buffer.count then
      if buffer.entry[k].kind = kind then
        if buffer.entry[k].tag = tag then
          buffer.entry[k].live := false;
        endif;
      endif;
    endif;
  endfor;
end;

procedure retire(p: node_t; e: rob_t);
var
  q: node_t;
begin
  q := other(p);
  stale(port[p].queue[0], REQUEST, e);
  stale(node[q].rx[0], REQUEST, e);
  if node[q].service.valid & node[q].service.flit.tag = e then
    node[q].service.flit.live := false;
  endif;
  stale(port[q].queue[1], RESPONSE, e);
  stale(node[p].rx[1], RESPONSE, e);
end;

procedure complete(p: node_t; e: rob_t; status: status_t);
begin
  node[p].rob[e].state := DONE;
  node[p].rob[e].status := status;
  retire(p, e);
end;

-- TRANSFERS

-- Credits are returned in the step that frees their entry. The controller
-- discards a flit for an endpoint whose flit_ready is low, so that flit
-- takes no entry.
procedure give(var credit: credit_t; depth: count_t);
begin
  credit := credit + 1;
  assert credit <= depth "credit above the receive depth";
end;

procedure send(p: node_t; v: vc_t; flit: flit_t);
begin
  assert node[p].ready "flit sent while flit_ready is low";
  assert node[p].credit[v] > 0 "flit sent without a credit";
  if node[other(p)].ready then
    node[p].credit[v] := node[p].credit[v] - 1;
    push(port[p].queue[v], flit, QUEUE);
  endif;
end;

procedure free_entry(p: node_t; v: vc_t);
begin
  pop(node[p].rx[v]);
  give(port[p].credit[v], DEPTH);
end;

procedure discard(p: node_t; v: vc_t);
begin
  if FAULT = FAULT_DISCARD_KEEPS_CREDIT then
    pop(node[p].rx[v]);
  else
    free_entry(p, v);
  endif;
end;

function ack_ready(p: node_t): boolean;
begin
  return node[p].notice_taken & (FAULT = FAULT_NO_DRAIN | !node[p].service.valid);
end;

function response_first(p: node_t): boolean;
begin
  return node[p].credit[1] > 0 & (node[p].service.valid | ack_ready(p));
end;

-- RESET

startstate "joint reset"
begin
  for p: node_t do
    node[p].ready := true;
    node[p].epoch := 0;
    node[p].learned := 0;
    node[p].waiting := false;
    node[p].notice_due := false;
    node[p].reply_due := false;
    node[p].notice_taken := false;
    for e: rob_t do
      node[p].rob[e].state := FREE;
      undefine node[p].rob[e].status;
    endfor;
    for v: vc_t do
      clear_buffer(node[p].rx[v]);
      clear_buffer(port[p].queue[v]);
      node[p].credit[v] := QUEUE;
      port[p].credit[v] := DEPTH;
    endfor;
    clear_service(node[p].service);
  endfor;
  resets_left := RESETS;
end;

ruleset p: node_t do
rule "core-only reset asserted"
  node[p].ready & resets_left > 0
==>
var
  q: node_t;
begin
  q := other(p);
  resets_left := resets_left - 1;
  for e: rob_t do
    if node[p].rob[e].state = WAITING then
      retire(p, e);
    endif;
    node[p].rob[e].state := FREE;
    undefine node[p].rob[e].status;
  endfor;
  for v: vc_t do
    clear_buffer(node[p].rx[v]);
    node[p].credit[v] := 0;
  endfor;
  clear_service(node[p].service);
  node[p].notice_taken := false;
  node[p].reply_due := false;
  node[p].ready := false;
  if handshake() then
    node[p].waiting := true;
    node[p].notice_due := true;
  endif;

  -- controller sees flit_ready low
  for v: vc_t do
    if FAULT != FAULT_KEEP_CREDITS then
      port[p].credit[v] := 0;
    endif;
    if node[q].ready then
      node[q].credit[v] := node[q].credit[v] + port[q].queue[v].count;
    endif;
    clear_buffer(port[q].queue[v]);
  endfor;
end;

rule "core-only reset released"
  !node[p].ready
==>
begin
  node[p].ready := true;
  if handshake() then
    node[p].epoch := (node[p].epoch + 1) % EPOCHS;
  endif;
  for v: vc_t do
    port[p].credit[v] := port[p].credit[v] + DEPTH;
    node[p].credit[v] := QUEUE - port[p].queue[v].count;
  endfor;
end;
endruleset;

-- ENDPOINT: LOCAL MASTER AND ROB

ruleset p: node_t; e: rob_t do
rule "master issues a remote request"
  node[p].ready & node[p].rob[e].state = FREE
  & !node[p].waiting & !node[p].notice_due
  & node[p].credit[0] > 0 & !response_first(p)
==>
var
  flit: flit_t;
begin
  node[p].rob[e].state := WAITING;
  flit.kind := REQUEST;
  flit.tag := e;
  flit.epoch := node[p].learned;
  flit.live := true;
  send(p, 0, flit);
end;

rule "master takes a response"
  node[p].rob[e].state = DONE
==>
begin
  node[p].rob[e].state := FREE;
  undefine node[p].rob[e].status;
end;
endruleset;

-- ENDPOINT: RECEIVE

ruleset p: node_t do
rule "endpoint discards a request of another epoch"
  node[p].ready & head(node[p].rx[0], REQUEST)
  & handshake() & FAULT != FAULT_NO_REQUEST_EPOCH
  & node[p].rx[0].entry[0].epoch != node[p].epoch
==>
begin
  discard(p, 0);
end;

rule "endpoint takes a request"
  node[p].ready & head(node[p].rx[0], REQUEST) & !node[p].service.valid
  & (!handshake() | FAULT = FAULT_NO_REQUEST_EPOCH
     | node[p].rx[0].entry[0].epoch = node[p].epoch)
==>
begin
  node[p].service.valid := true;
  node[p].service.flit := node[p].rx[0].entry[0];
  free_entry(p, 0);
end;

-- The NOTICE stays at the head, and holds back the requests behind it,
-- until its ACK is sent. NOTICE_RULE 0 lets every NOTICE take effect and an
-- ACK that ends a wait set the learned epoch, as specified. With 1 a NOTICE
-- of the epoch already learned is only acknowledged. With 2, in addition,
-- only NOTICEs set the learned epoch, so that it follows the order of one
-- channel, and a NOTICE that takes effect is answered with a NOTICE of the
-- receiver's own epoch, for a peer that lost the receiver's NOTICE in its
-- own reset.
rule "endpoint takes a NOTICE"
  node[p].ready & head(node[p].rx[0], NOTICE) & !node[p].notice_taken
==>
var
  notice: flit_t;
begin
  notice := node[p].rx[0].entry[0];
  if NOTICE_RULE = 0 | notice.epoch != node[p].learned then
    if FAULT != FAULT_NO_SWEEP then
      for e: rob_t do
        if node[p].rob[e].state = WAITING then
          complete(p, e, SLVERR);
        endif;
      endfor;
    endif;
    node[p].learned := notice.epoch;
    node[p].waiting := false;
    if NOTICE_RULE = 2 & FAULT != FAULT_NO_REPLY then
      node[p].reply_due := true;
    endif;
  endif;
  node[p].notice_taken := true;
end;

rule "endpoint takes a response"
  node[p].ready & head(node[p].rx[1], RESPONSE)
==>
var
  flit: flit_t;
begin
  flit := node[p].rx[1].entry[0];
  if handshake()
     & (node[p].waiting & FAULT != FAULT_WAIT_TAKES_RESPONSES
        | FAULT != FAULT_NO_RESPONSE_EPOCH & flit.epoch != node[p].learned)
     | CHECK_WAITING = 0 & node[p].rob[flit.tag].state != WAITING then
    assert CHECK_DISCARD = 0 | !flit.live "answer to a waiting request discarded";
    discard(p, 1);
  else
    assert node[p].rob[flit.tag].state = WAITING "response to a ROB entry that is not waiting";
    assert flit.live "response to a ROB entry that was issued again";
    complete(p, flit.tag, OKAY);
    free_entry(p, 1);
  endif;
end;

rule "endpoint takes an ACK"
  node[p].ready & head(node[p].rx[1], ACK)
==>
var
  flit: flit_t;
begin
  flit := node[p].rx[1].entry[0];
  if flit.notice_epoch = node[p].epoch | FAULT = FAULT_ACK_ANY_EPOCH then
    if node[p].waiting & NOTICE_RULE != 2 | FAULT = FAULT_ACK_SETS_EPOCH then
      node[p].learned := flit.epoch;
    endif;
    node[p].waiting := false;
  endif;
  free_entry(p, 1);
end;
endruleset;

-- ENDPOINT: TRANSMIT

ruleset p: node_t do
rule "endpoint sends a response"
  node[p].ready & node[p].service.valid & node[p].credit[1] > 0
==>
var
  flit: flit_t;
begin
  flit := node[p].service.flit;
  flit.kind := RESPONSE;
  flit.epoch := node[p].epoch;
  send(p, 1, flit);
  clear_service(node[p].service);
end;

rule "endpoint sends an ACK"
  node[p].ready & ack_ready(p) & node[p].credit[1] > 0
==>
var
  flit: flit_t;
begin
  flit.kind := ACK;
  flit.epoch := node[p].epoch;
  flit.notice_epoch := node[p].rx[0].entry[0].epoch;
  flit.live := false;
  send(p, 1, flit);
  node[p].notice_taken := false;
  free_entry(p, 0);
end;

rule "endpoint sends a NOTICE"
  node[p].ready & (node[p].notice_due | node[p].reply_due)
  & node[p].credit[0] > 0 & !response_first(p)
==>
var
  flit: flit_t;
begin
  flit.kind := NOTICE;
  flit.epoch := node[p].epoch;
  flit.live := false;
  send(p, 0, flit);
  node[p].notice_due := false;
  node[p].reply_due := false;
end;
endruleset;

-- CONTROLLER

ruleset p: node_t; v: vc_t do
rule "controller forwards a flit"
  port[p].queue[v].count > 0
  & node[other(p)].ready & port[other(p)].credit[v] > 0
==>
var
  q: node_t;
begin
  q := other(p);
  push(node[q].rx[v], port[p].queue[v].entry[0], DEPTH);
  port[q].credit[v] := port[q].credit[v] - 1;
  pop(port[p].queue[v]);
  if node[p].ready then
    give(node[p].credit[v], QUEUE);
  endif;
end;
endruleset;

-- PROPERTIES

invariant "endpoint receive credits balance"
  forall p: node_t do forall v: vc_t do
    !node[p].ready | port[p].credit[v] + node[p].rx[v].count = DEPTH
  end end;

invariant "controller receive credits balance"
  forall p: node_t do forall v: vc_t do
    !node[p].ready | node[p].credit[v] + port[p].queue[v].count = QUEUE
  end end;

invariant "nothing held for an endpoint in reset"
  forall p: node_t do forall v: vc_t do
    node[p].ready
    | node[p].rx[v].count = 0 & port[other(p)].queue[v].count = 0
      & port[p].credit[v] = 0 & node[p].credit[v] = 0
  end end;

liveness "every request and every wait ends"
  forall p: node_t do
    !node[p].waiting & forall e: rob_t do node[p].rob[e].state != WAITING end
  end;
