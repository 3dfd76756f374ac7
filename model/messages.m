-- SIZES
const
  NUM_PORTS: 2;
  NUM_BANKS: 2;
  NUM_ROWS: 2;
  NUM_SLOTS: 1;
  SLOT_ROW: 1;          -- row 1 of each bank lies in slot 0
  NUM_TAGS: 2;          -- requests in flight per port
  REQ_DEPTH: 1;
  RSP_DEPTH: 1;
  LAND_DEPTH: 2;

type
  port_t: 0..NUM_PORTS-1;
  bank_t: 0..NUM_BANKS-1;
  row_t: 0..NUM_ROWS-1;
  slot_t: 0..NUM_SLOTS-1;
  tag_t: 0..NUM_TAGS-1;
  op_t: enum { LOAD, ADD, UNUSED };        -- a store takes the path of an add

  request_t: record
    op: op_t;
    bank: bank_t;
    row: row_t;
    tag: tag_t;
    is_error: boolean;  -- op and slot check, made once at acceptance
  end;

  response_t: record
    port: port_t;
    tag: tag_t;
  end;

  expect_t: record      -- what the core knows of one request in flight
    busy: boolean;
    is_error: boolean;
    bank: bank_t;
    younger: boolean;   -- issued behind the other tag to the same bank
  end;

var
  -- port stage
  ready: array [port_t] of boolean;
  preg_valid: array [port_t] of boolean;
  preg: array [port_t] of request_t;
  err_valid: array [port_t] of boolean;
  err_tag: array [port_t] of tag_t;
  credit: array [port_t] of array [bank_t] of 0..REQ_DEPTH;
  credit_return: array [bank_t] of array [port_t] of 0..REQ_DEPTH;

  -- banks
  queue_count: array [bank_t] of array [port_t] of 0..REQ_DEPTH;
  queue: array [bank_t] of array [port_t] of array [0..REQ_DEPTH-1] of request_t;
  rsp_count: array [bank_t] of 0..RSP_DEPTH;
  rsp: array [bank_t] of array [0..RSP_DEPTH-1] of response_t;
  land_credit: array [bank_t] of 0..LAND_DEPTH;

  -- response merge
  land_count: array [bank_t] of 0..LAND_DEPTH;
  land: array [bank_t] of array [0..LAND_DEPTH-1] of response_t;   -- oldest first

  -- slot allocator
  allocated: array [slot_t] of boolean;
  offer_valid: boolean;
  offer: slot_t;

  -- cores
  expect: array [port_t] of array [tag_t] of expect_t;

-- HELPERS
function free_tag(p: port_t): boolean;
begin
  return exists t: tag_t do !expect[p][t].busy end;
end;

function lowest_free_tag(p: port_t): tag_t;
begin
  for t: tag_t do
    if !expect[p][t].busy then
      return t;
    end;
  end;
  error "no free tag";
end;

function landing_for(p: port_t; b: bank_t): boolean;
begin
  return exists i: 0..LAND_DEPTH-1 do
    i < land_count[b] & land[b][i].port = p
  end;
end;

function any_landing_for(p: port_t): boolean;
begin
  return exists b: bank_t do landing_for(p, b) end;
end;

function port_can_move(p: port_t): boolean;
begin
  return preg_valid[p]
         & (preg[p].is_error ? !err_valid[p] : credit[p][preg[p].bank] > 0);
end;

function bank_can_grant(b: bank_t; p: port_t): boolean;
begin
  return queue_count[b][p] > 0 & rsp_count[b] < RSP_DEPTH;
end;

function bank_can_send(b: bank_t): boolean;
begin
  return rsp_count[b] > 0 & land_credit[b] > 0;
end;

procedure clear_expect(p: port_t; t: tag_t);
begin
  expect[p][t].busy := false;
  undefine expect[p][t].is_error;
  undefine expect[p][t].bank;
  undefine expect[p][t].younger;
end;

procedure set_offer();
begin
  offer_valid := false;
  undefine offer;
  for s: slot_t do
    if !offer_valid & !allocated[s] then
      offer_valid := true;
      offer := s;
    end;
  end;
end;

-- PORT STAGE
-- One clock edge of a port: the held request leaves, a new one may be taken,
-- and ready is set from the state after the edge.
procedure port_edge(p: port_t; take: boolean; op: op_t; b: bank_t; r: row_t);
var
  t: tag_t;
  n: 0..REQ_DEPTH;
begin
  if port_can_move(p) then
    if preg[p].is_error then
      err_valid[p] := true;
      err_tag[p] := preg[p].tag;
    else
      n := queue_count[preg[p].bank][p];
      if n >= REQ_DEPTH then
        error "request queue written while full";
      end;
      queue[preg[p].bank][p][n] := preg[p];
      queue_count[preg[p].bank][p] := n + 1;
      credit[p][preg[p].bank] := credit[p][preg[p].bank] - 1;
    end;
    preg_valid[p] := false;
    undefine preg[p];
  end;

  if take then
    if preg_valid[p] then
      error "request taken while the port register is full";
    end;
    t := lowest_free_tag(p);
    preg_valid[p] := true;
    preg[p].op := op;
    preg[p].bank := b;
    preg[p].row := r;
    preg[p].tag := t;
    preg[p].is_error := op = UNUSED | (r = SLOT_ROW & !allocated[0]);

    expect[p][t].busy := true;
    expect[p][t].is_error := op = UNUSED | (r = SLOT_ROW & !allocated[0]);
    expect[p][t].bank := b;
    expect[p][t].younger := !expect[p][t].is_error
      & exists u: tag_t do
          u != t & expect[p][u].busy & !expect[p][u].is_error & expect[p][u].bank = b
        end;
  end;

  ready[p] := !err_valid[p]
              & (!preg_valid[p] | credit[p][preg[p].bank] > 0);
end;

ruleset p: port_t do
  rule "port edge"
    port_can_move(p)
  ==>
  begin
    port_edge(p, false, LOAD, 0, 0);
  end;
end;

ruleset p: port_t; op: op_t; b: bank_t; r: row_t do
  rule "port takes request"
    ready[p] & free_tag(p)
  ==>
  begin
    port_edge(p, true, op, b, r);
  end;
end;

ruleset b: bank_t; p: port_t do
  rule "request credit returns"
    credit_return[b][p] > 0
  ==>
  begin
    if credit[p][b] >= REQ_DEPTH then
      error "credit returned to a full counter";
    end;
    credit_return[b][p] := credit_return[b][p] - 1;
    credit[p][b] := credit[p][b] + 1;
    ready[p] := !err_valid[p]
                & (!preg_valid[p] | credit[p][preg[p].bank] > 0);
  end;
end;

-- BANK
-- The grant stands for the whole pipeline, which keeps grant order. Any
-- nonempty queue may win, which covers the round-robin order.
ruleset b: bank_t; p: port_t do
  rule "bank grants"
    bank_can_grant(b, p)
  ==>
  var
    head: request_t;
  begin
    head := queue[b][p][0];
    for i: 0..REQ_DEPTH-1 do
      if i + 1 < REQ_DEPTH then
        queue[b][p][i] := queue[b][p][i + 1];
      end;
    end;
    queue_count[b][p] := queue_count[b][p] - 1;
    undefine queue[b][p][queue_count[b][p]];
    credit_return[b][p] := credit_return[b][p] + 1;

    if head.is_error then
      error "bank received a request that the top should answer";
    end;
    rsp[b][rsp_count[b]].port := p;
    rsp[b][rsp_count[b]].tag := head.tag;
    rsp_count[b] := rsp_count[b] + 1;
  end;
end;

ruleset b: bank_t do
  rule "bank sends response"
    bank_can_send(b)
  ==>
  begin
    if land_count[b] >= LAND_DEPTH then
      error "landing buffer written while full";
    end;
    land[b][land_count[b]] := rsp[b][0];
    land_count[b] := land_count[b] + 1;
    land_credit[b] := land_credit[b] - 1;
    for i: 0..RSP_DEPTH-1 do
      if i + 1 < RSP_DEPTH then
        rsp[b][i] := rsp[b][i + 1];
      end;
    end;
    rsp_count[b] := rsp_count[b] - 1;
    undefine rsp[b][rsp_count[b]];
  end;
end;

-- RESPONSE MERGE
procedure deliver(p: port_t; t: tag_t; is_error: boolean);
begin
  if !expect[p][t].busy then
    error "response for a tag that is not in flight";
  end;
  if expect[p][t].is_error != is_error then
    error "slot ownership: error flag differs from the table at acceptance";
  end;
  if !is_error then
    if expect[p][t].younger then
      error "responses from one bank to one port out of order";
    end;
    for u: tag_t do
      if u != t & expect[p][u].busy & !expect[p][u].is_error
         & expect[p][u].bank = expect[p][t].bank then
        expect[p][u].younger := false;
      end;
    end;
  end;
  clear_expect(p, t);
end;

-- Any buffer holding an entry for the port may win, which covers the round-robin order.
ruleset p: port_t; b: bank_t do
  rule "port takes landing entry"
    landing_for(p, b)
  ==>
  var
    found: boolean;
    k: 0..LAND_DEPTH-1;
    entry: response_t;
  begin
    found := false;
    for i: 0..LAND_DEPTH-1 do
      if !found & i < land_count[b] & land[b][i].port = p then
        found := true;
        k := i;
      end;
    end;
    entry := land[b][k];
    for i: 0..LAND_DEPTH-2 do
      if i >= k then
        land[b][i] := land[b][i + 1];
      end;
    end;
    land_count[b] := land_count[b] - 1;
    undefine land[b][land_count[b]];
    if land_credit[b] >= LAND_DEPTH then
      error "landing credit returned to a full counter";
    end;
    land_credit[b] := land_credit[b] + 1;

    deliver(p, entry.tag, false);
  end;
end;

-- The error register sends only in a cycle with no landing response for its port.
ruleset p: port_t do
  rule "port sends error"
    err_valid[p] & !any_landing_for(p)
  ==>
  begin
    deliver(p, err_tag[p], true);
    err_valid[p] := false;
    undefine err_tag[p];
    ready[p] := !preg_valid[p] | credit[p][preg[p].bank] > 0;
  end;
end;

-- SLOT ALLOCATOR
-- One allocator edge: the scheduler may take the offer and free a slot on the
-- same edge, and the next offer is chosen from the table after both.
ruleset take: boolean; f: 0..NUM_SLOTS do
  rule "allocator edge"
    (take & offer_valid & (f = NUM_SLOTS | allocated[f]))
    | (!take & f < NUM_SLOTS & allocated[f])
  ==>
  var
    was_valid: boolean;
    was_slot: slot_t;
  begin
    was_valid := offer_valid;
    if offer_valid then
      was_slot := offer;
    end;

    -- a freed slot was allocated before this edge, so it is never the one taken
    if take then
      allocated[offer] := true;
    end;
    if f < NUM_SLOTS then
      allocated[f] := false;
    end;

    if take | !offer_valid then
      set_offer();
    end;

    if was_valid & !take then
      if !offer_valid | offer != was_slot then
        error "offer changed while valid";
      end;
    end;
  end;
end;

-- START
startstate "reset"
begin
  for p: port_t do
    ready[p] := true;
    preg_valid[p] := false;
    undefine preg[p];
    err_valid[p] := false;
    undefine err_tag[p];
    for b: bank_t do
      credit[p][b] := REQ_DEPTH;
    end;
    for t: tag_t do
      clear_expect(p, t);
    end;
  end;
  for b: bank_t do
    for p: port_t do
      credit_return[b][p] := 0;
      queue_count[b][p] := 0;
      undefine queue[b][p];
    end;
    rsp_count[b] := 0;
    undefine rsp[b];
    land_credit[b] := LAND_DEPTH;
    land_count[b] := 0;
    undefine land[b];
  end;
  for s: slot_t do
    allocated[s] := false;
  end;
  set_offer();
end;

-- PROPERTIES
function held_count(p: port_t; t: tag_t): 0..6;
var
  n: 0..6;
begin
  n := 0;
  if preg_valid[p] & preg[p].tag = t then
    n := n + 1;
  end;
  if err_valid[p] & err_tag[p] = t then
    n := n + 1;
  end;
  for b: bank_t do
    for i: 0..REQ_DEPTH-1 do
      if i < queue_count[b][p] & queue[b][p][i].tag = t then
        n := n + 1;
      end;
    end;
    for i: 0..RSP_DEPTH-1 do
      if i < rsp_count[b] & rsp[b][i].port = p & rsp[b][i].tag = t then
        n := n + 1;
      end;
    end;
    for i: 0..LAND_DEPTH-1 do
      if i < land_count[b] & land[b][i].port = p & land[b][i].tag = t then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

invariant "every request in flight is held exactly once"
  forall p: port_t do forall t: tag_t do
    held_count(p, t) = (expect[p][t].busy ? 1 : 0)
  end end;

invariant "no slot offered while allocated"
  offer_valid -> !allocated[offer];

invariant "an offer while a slot is free"
  (exists s: slot_t do !allocated[s] end) -> offer_valid;

invariant "no deadlock"
  (exists p: port_t do exists t: tag_t do expect[p][t].busy end end)
  -> (exists p: port_t do
        port_can_move(p)
        | (err_valid[p] & !any_landing_for(p))
        | (exists b: bank_t do
             credit_return[b][p] > 0 | bank_can_grant(b, p) | landing_for(p, b)
           end)
      end
      | exists b: bank_t do bank_can_send(b) end);
