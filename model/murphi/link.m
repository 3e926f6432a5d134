const
  -- Broken variants are built by replacing this value (see the Makefile).
  FAULT: 0;

  FAULT_NONE: 0;
  FAULT_KEEP_CREDITS: 2;      -- controller keeps its credits while flit_ready is low
  FAULT_SHARED_BUFFER: 3;     -- one receive buffer and credit count for both channels
  FAULT_ROB_ANY_ORDER: 4;     -- reorder buffer returns any completed entry

  DEPTH: 2;                   -- receive entries per channel (RX_DEPTH is 8 in the RTL)
  ROB_ENTRIES: 2;
  AXI_IDS: 2;
  PEER_SLOTS: 2;              -- requests the controller side keeps outstanding
  RESETS: 2;                  -- resets in one run

type
  vc_t: 0..1;                 -- 0 request, 1 response
  depth_t: 0..DEPTH;
  credit_t: 0..DEPTH+1;       -- one over, so that an excess is reported
  rob_t: 0..ROB_ENTRIES-1;
  slot_t: 0..PEER_SLOTS-1;
  axi_id_t: 0..AXI_IDS-1;
  sequence_t: 0..3;
  generation_t: 0..1;

  flit_t: record
    vc: vc_t;
    tag: 0..3;                -- ROB index or controller slot
    generation: generation_t; -- not on the wire: pairs a response with its request
  end;

  buffer_t: record
    count: depth_t;
    entry: array [0..DEPTH-1] of flit_t;
  end;

  rob_state_t: enum { FREE, LOCAL, REMOTE, DONE };

  rob_entry_t: record
    state: rob_state_t;
    axi_id: axi_id_t;
    sequence: sequence_t;
  end;

  service_t: record
    valid: boolean;
    flit: flit_t;
  end;

var
  -- endpoint
  flit_ready: boolean;
  rob: array [rob_t] of rob_entry_t;
  endpoint_rx: array [vc_t] of buffer_t;
  endpoint_service: service_t;                -- remote request in the banks
  endpoint_credit: array [vc_t] of credit_t;  -- controller entries we may fill
  endpoint_owed: array [vc_t] of credit_t;    -- credits still to return

  -- controller and the remote socket behind it
  peer_outstanding: array [slot_t] of boolean;
  peer_rx: array [vc_t] of buffer_t;
  peer_service: service_t;
  peer_credit: array [vc_t] of credit_t;
  peer_owed: array [vc_t] of credit_t;

  -- not reset: these follow the requests across resets
  generation: array [rob_t] of generation_t;
  issued: array [axi_id_t] of sequence_t;
  returned: array [axi_id_t] of sequence_t;
  resets_left: 0..RESETS;

-- BUFFERS

function channel(vc: vc_t): vc_t;
begin
  if FAULT = FAULT_SHARED_BUFFER then
    return 0;
  endif;
  return vc;
end;

procedure push(var buffer: buffer_t; flit: flit_t);
begin
  assert buffer.count < DEPTH "flit sent without a free receive entry";
  buffer.entry[buffer.count] := flit;
  buffer.count := buffer.count + 1;
end;

procedure pop(var buffer: buffer_t);
begin
  for k: 0..DEPTH-1 do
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

-- RESET

procedure reset_endpoint();
begin
  flit_ready := false;
  for e: rob_t do
    rob[e].state := FREE;
    undefine rob[e].axi_id;
    undefine rob[e].sequence;
  endfor;
  for v: vc_t do
    clear_buffer(endpoint_rx[v]);
    endpoint_credit[v] := 0;
    endpoint_owed[v] := 0;
  endfor;
  clear_service(endpoint_service);
  -- requests in flight are dropped
  for i: axi_id_t do
    returned[i] := issued[i];
  endfor;
end;

procedure reset_peer();
begin
  for s: slot_t do
    peer_outstanding[s] := false;
  endfor;
  for v: vc_t do
    clear_buffer(peer_rx[v]);
  endfor;
  clear_service(peer_service);
end;

startstate "joint reset"
begin
  for e: rob_t do
    generation[e] := 0;
  endfor;
  for i: axi_id_t do
    issued[i] := 0;
  endfor;
  reset_endpoint();
  reset_peer();
  for v: vc_t do
    peer_credit[v] := 0;
    peer_owed[v] := 0;
  endfor;
  resets_left := RESETS;
end;

rule "core reset asserted"
  flit_ready & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  reset_endpoint();
  reset_peer();
  -- controller sees flit_ready low
  if FAULT != FAULT_KEEP_CREDITS then
    for v: vc_t do
      peer_credit[v] := 0;
    endfor;
  endif;
  for v: vc_t do
    peer_owed[v] := 0;
  endfor;
end;

rule "core reset released"
  !flit_ready
==>
begin
  flit_ready := true;
  for v: vc_t do
    if FAULT != FAULT_SHARED_BUFFER | v = 0 then
      endpoint_owed[v] := DEPTH;
      peer_owed[v] := DEPTH - peer_rx[v].count;
    endif;
  endfor;
end;

-- ENDPOINT: LOCAL MASTER AND ROB

ruleset e: rob_t; id: axi_id_t; remote: boolean do
rule "master issues a request"
  flit_ready & rob[e].state = FREE
  & (remote -> endpoint_credit[channel(0)] > 0)
  & forall f: rob_t do f < e -> rob[f].state != FREE end
==>
var
  flit: flit_t;
begin
  rob[e].axi_id := id;
  rob[e].sequence := issued[id];
  issued[id] := (issued[id] + 1) % 4;
  generation[e] := (generation[e] + 1) % 2;
  if remote then
    rob[e].state := REMOTE;
    flit.vc := 0;
    flit.tag := e;
    flit.generation := generation[e];
    push(peer_rx[channel(0)], flit);
    endpoint_credit[channel(0)] := endpoint_credit[channel(0)] - 1;
  else
    rob[e].state := LOCAL;
  endif;
end;
endruleset;

ruleset e: rob_t do
rule "local response from a bank"
  rob[e].state = LOCAL
==>
begin
  rob[e].state := DONE;
end;
endruleset;

ruleset e: rob_t do
rule "master takes a response"
  rob[e].state = DONE
  & (FAULT = FAULT_ROB_ANY_ORDER | rob[e].sequence = returned[rob[e].axi_id])
==>
begin
  assert rob[e].sequence = returned[rob[e].axi_id] "response out of order for its ID";
  returned[rob[e].axi_id] := (returned[rob[e].axi_id] + 1) % 4;
  rob[e].state := FREE;
  undefine rob[e].axi_id;
  undefine rob[e].sequence;
end;
endruleset;

-- ENDPOINT: RECEIVE, BANKS, TRANSMIT

ruleset v: vc_t do
rule "endpoint takes a flit"
  flit_ready & endpoint_rx[v].count > 0
  & (endpoint_rx[v].entry[0].vc = 0 -> !endpoint_service.valid)
==>
var
  flit: flit_t;
begin
  flit := endpoint_rx[v].entry[0];
  if flit.vc = 0 then
    endpoint_service.valid := true;
    endpoint_service.flit := flit;
  else
    assert flit.tag < ROB_ENTRIES "response to no ROB entry";
    assert rob[flit.tag].state = REMOTE "response to a ROB entry that is not waiting";
    assert generation[flit.tag] = flit.generation "response paired with a later request";
    rob[flit.tag].state := DONE;
  endif;
  pop(endpoint_rx[v]);
  endpoint_owed[v] := endpoint_owed[v] + 1;
end;
endruleset;

rule "endpoint sends a response"
  flit_ready & endpoint_service.valid & endpoint_credit[channel(1)] > 0
==>
var
  flit: flit_t;
begin
  flit := endpoint_service.flit;
  flit.vc := 1;
  push(peer_rx[channel(1)], flit);
  endpoint_credit[channel(1)] := endpoint_credit[channel(1)] - 1;
  clear_service(endpoint_service);
end;

ruleset v: vc_t do
rule "endpoint returns a credit"
  flit_ready & endpoint_owed[v] > 0
==>
begin
  endpoint_owed[v] := endpoint_owed[v] - 1;
  peer_credit[v] := peer_credit[v] + 1;
  assert peer_credit[v] <= DEPTH "controller credit above the receive depth";
end;
endruleset;

-- CONTROLLER

ruleset s: slot_t do
rule "remote socket issues a request"
  !peer_outstanding[s] & peer_credit[channel(0)] > 0
==>
var
  flit: flit_t;
begin
  assert flit_ready "flit sent while flit_ready is low";
  peer_outstanding[s] := true;
  flit.vc := 0;
  flit.tag := s;
  flit.generation := 0;
  push(endpoint_rx[channel(0)], flit);
  peer_credit[channel(0)] := peer_credit[channel(0)] - 1;
end;
endruleset;

ruleset v: vc_t do
rule "controller takes a flit"
  peer_rx[v].count > 0
  & (peer_rx[v].entry[0].vc = 0 -> !peer_service.valid)
==>
var
  flit: flit_t;
begin
  flit := peer_rx[v].entry[0];
  if flit.vc = 0 then
    peer_service.valid := true;
    peer_service.flit := flit;
  else
    assert flit.tag < PEER_SLOTS "response to no controller slot";
    assert peer_outstanding[flit.tag] "response to a request that is not outstanding";
    peer_outstanding[flit.tag] := false;
  endif;
  pop(peer_rx[v]);
  if flit_ready then
    peer_owed[v] := peer_owed[v] + 1;
  endif;
end;
endruleset;

rule "controller sends a response"
  peer_service.valid & peer_credit[channel(1)] > 0
==>
var
  flit: flit_t;
begin
  assert flit_ready "flit sent while flit_ready is low";
  flit := peer_service.flit;
  flit.vc := 1;
  push(endpoint_rx[channel(1)], flit);
  peer_credit[channel(1)] := peer_credit[channel(1)] - 1;
  clear_service(peer_service);
end;

ruleset v: vc_t do
rule "controller returns a credit"
  flit_ready & peer_owed[v] > 0
==>
begin
  peer_owed[v] := peer_owed[v] - 1;
  endpoint_credit[v] := endpoint_credit[v] + 1;
  assert endpoint_credit[v] <= DEPTH "endpoint credit above the receive depth";
end;
endruleset;

-- PROPERTIES

invariant "endpoint receive credits balance"
  !flit_ready | forall v: vc_t do
    peer_credit[v] + endpoint_rx[v].count + endpoint_owed[v]
      = (FAULT = FAULT_SHARED_BUFFER & v = 1 ? 0 : DEPTH)
  end;

invariant "controller receive credits balance"
  !flit_ready | forall v: vc_t do
    endpoint_credit[v] + peer_rx[v].count + peer_owed[v]
      = (FAULT = FAULT_SHARED_BUFFER & v = 1 ? 0 : DEPTH)
  end;

invariant "credits within the receive depth"
  forall v: vc_t do
    peer_credit[v] <= DEPTH & endpoint_credit[v] <= DEPTH
  end;

invariant "no flit held in the endpoint during reset"
  flit_ready | forall v: vc_t do endpoint_rx[v].count = 0 end;
