-- SIZES
const
  NUM_PORTS: 3;
  NUM_ROWS: 2;
  RSP_DEPTH: 4;
  DATA_MAX: 3;          -- two-bit words, atomics add one modulo 4
  STORE_VALUES: 1;      -- stores write 2
  WAIT_LIMIT: 6;        -- cycles with room that a queue head may wait
  BLOCK_LIMIT: 2;       -- cycles that a round-robin winner may lose to a write-back

type
  port_t: 0..NUM_PORTS-1;
  row_t: scalarset(NUM_ROWS);
  data_t: 0..DATA_MAX;
  op_t: enum { LOAD, STORE, ATOMIC };
  wait_t: 0..WAIT_LIMIT;
  block_t: 0..BLOCK_LIMIT;
  count_t: 0..RSP_DEPTH;

  request_t: record
    op: op_t;
    row: row_t;
    data: data_t;       -- store data only
  end;

  stage_t: record
    port: port_t;
    op: op_t;
    row: row_t;
    data: data_t;
    forwarded: boolean;
    read_data: data_t;  -- SRAM read, only when not forwarded
    expected: data_t;   -- old value in grant order
  end;

  result_t: record
    row: row_t;
    data: data_t;
  end;

var
  head_valid: array [port_t] of boolean;
  head: array [port_t] of request_t;
  s1_valid: boolean;
  s1: stage_t;
  s2_valid: boolean;
  s2: stage_t;
  hist_valid: array [0..1] of boolean;   -- 0 is the newer S2 result
  hist: array [0..1] of result_t;
  rsp_count: count_t;
  rr: port_t;
  sram: array [row_t] of data_t;
  shadow: array [row_t] of data_t;       -- memory in grant order
  held_valid: boolean;                   -- DR-1 hold
  held: port_t;
  wait: wait_t;                          -- port 0 only, the others follow by rotation
  blocked: block_t;

-- OPERATIONS
function apply(s: stage_t; old: data_t): data_t;
begin
  switch s.op
  case STORE:  return s.data;
  case ATOMIC: return (old + 1) % (DATA_MAX + 1);
  else         return old;
  end;
end;

function stage_writes(valid: boolean; s: stage_t): boolean;
begin
  return valid & (s.op = ATOMIC | (s.op = STORE & s.forwarded));
end;

-- ARBITER TERMS
function forwarded(p: port_t): boolean;
begin
  return (stage_writes(s1_valid, s1) & s1.row = head[p].row)
       | (stage_writes(s2_valid, s2) & s2.row = head[p].row);
end;

function writes_in_s2(p: port_t): boolean;
begin
  return head[p].op = ATOMIC | (head[p].op = STORE & forwarded(p));
end;

function rr_port(k: port_t): port_t;
begin
  return (rr + k) % NUM_PORTS;
end;

-- REQUEST ARRIVAL
ruleset p: port_t; r: row_t do
  rule "load arrives"
    !head_valid[p]
  ==>
  begin
    head_valid[p] := true;
    head[p].op := LOAD;
    head[p].row := r;
  end;

  rule "atomic arrives"
    !head_valid[p]
  ==>
  begin
    head_valid[p] := true;
    head[p].op := ATOMIC;
    head[p].row := r;
  end;
end;

ruleset p: port_t; r: row_t; d: 0..STORE_VALUES-1 do
  rule "store arrives"
    !head_valid[p]
  ==>
  begin
    head_valid[p] := true;
    head[p].op := STORE;
    head[p].row := r;
    head[p].data := (d + 1) * 2 % (DATA_MAX + 1);
  end;
end;

-- CLOCK EDGE
-- drain chooses whether the head of the response queue leaves on this edge,
-- which stands for landing credit arriving or not.
ruleset drain: boolean do
  rule "clock"
    !drain | rsp_count > 0
  ==>
  var
    port_busy: boolean;
    room: boolean;
    have_winner: boolean;
    winner: port_t;
    hold: boolean;
    no_writers: boolean;
    have_grant: boolean;
    grant: port_t;
    grant_forwarded: boolean;
    p: port_t;
    uses: 0..2;
    old: data_t;
    result: data_t;
    new_valid: boolean;
    new_result: result_t;
    next: stage_t;
  begin
    -- grant decision from the registers before the edge
    port_busy := stage_writes(s2_valid, s2);
    room := rsp_count + (s1_valid ? 1 : 0) + (s2_valid ? 1 : 0) < RSP_DEPTH;

    -- winner is the held port, else the first valid head in round-robin order
    have_winner := held_valid;
    if held_valid then
      winner := held;
    end;
    for k: port_t do
      p := rr_port(k);
      if !have_winner & head_valid[p] then
        have_winner := true;
        winner := p;
      end;
    end;

    -- DR-1 hold, kept until the winner is granted
    hold := have_winner & room & !forwarded(winner) & port_busy;
    no_writers := held_valid | hold;

    have_grant := false;
    if room then
      if have_winner & (forwarded(winner) | !port_busy) then
        have_grant := true;
        grant := winner;
      end;
      for k: port_t do
        p := rr_port(k);
        if !have_grant & head_valid[p]
           & (forwarded(p) | !port_busy)
           & !(no_writers & writes_in_s2(p)) then
          have_grant := true;
          grant := p;
        end;
      end;
    end;

    if have_grant then
      grant_forwarded := forwarded(grant);
    end;

    if no_writers & !(have_grant & grant = winner) then
      held_valid := true;
      held := winner;
    else
      held_valid := false;
      undefine held;
    end;

    -- head wait bounds
    if head_valid[0] & !(have_grant & grant = 0) then
      if room then
        assert wait < WAIT_LIMIT "queue head waits too long";
        wait := wait + 1;
      end;
      if hold & winner = 0 then
        assert blocked < BLOCK_LIMIT "winner held by write-back too long";
        blocked := blocked + 1;
      end;
    else
      wait := 0;
      blocked := 0;
    end;

    -- S2 completes
    uses := 0;
    new_valid := false;
    undefine new_result;
    if s2_valid then
      -- a full-word store needs no old value
      if s2.op = STORE then
        undefine old;
      elsif s2.forwarded then
        if hist_valid[0] & hist[0].row = s2.row then
          old := hist[0].data;
        elsif hist_valid[1] & hist[1].row = s2.row then
          old := hist[1].data;
        else
          error "forwarded with no result to take";
        end;
        assert old = s2.expected "old value differs from grant order";
      else
        old := s2.read_data;
        assert old = s2.expected "old value differs from grant order";
      end;

      if stage_writes(s2_valid, s2) then
        if s2.op = STORE then
          result := s2.data;
        else
          result := apply(s2, old);
        end;
        sram[s2.row] := result;
        uses := uses + 1;
        new_valid := true;
        new_result.row := s2.row;
        new_result.data := result;
      end;
      rsp_count := rsp_count + 1;
    end;

    hist_valid[1] := hist_valid[0];
    hist[1] := hist[0];
    hist_valid[0] := new_valid;
    hist[0] := new_result;
    if !hist_valid[1] then
      undefine hist[1];
    end;

    if drain then
      rsp_count := rsp_count - 1;
    end;

    -- S1 moves to S2
    s2_valid := s1_valid;
    s2 := s1;

    -- S0 grant
    if have_grant then
      next.port := grant;
      next.op := head[grant].op;
      next.row := head[grant].row;
      next.forwarded := grant_forwarded;
      if head[grant].op = STORE then
        next.data := head[grant].data;
      else
        undefine next.data;
      end;
      next.expected := shadow[next.row];
      shadow[next.row] := apply(next, shadow[next.row]);

      undefine next.read_data;
      if !next.forwarded then
        uses := uses + 1;
        if next.op = STORE then
          -- full-word store written in S0, so nothing older may still write this row
          assert !(stage_writes(s2_valid, s2) & s2.row = next.row) "write order";
          sram[next.row] := next.data;
        else
          next.read_data := sram[next.row];
        end;
      end;
      if next.op = STORE then
        undefine next.expected;
      end;

      s1_valid := true;
      s1 := next;
      head_valid[grant] := false;
      undefine head[grant];
      rr := (grant + 1) % NUM_PORTS;
    else
      s1_valid := false;
      undefine s1;
    end;

    if !s2_valid then
      undefine s2;
    end;

    -- forget results that no stage in flight can take
    if !(s2_valid & s2.forwarded) then
      hist_valid[1] := false;
      undefine hist[1];
      if !(s1_valid & s1.forwarded) then
        hist_valid[0] := false;
        undefine hist[0];
      end;
    end;

    assert uses <= 1 "SRAM port used twice in one cycle";
  end;
end;

-- START
startstate "reset"
begin
  for p: port_t do
    head_valid[p] := false;
    undefine head[p];
  end;
  held_valid := false;
  undefine held;
  wait := 0;
  blocked := 0;
  s1_valid := false;
  undefine s1;
  s2_valid := false;
  undefine s2;
  for i: 0..1 do
    hist_valid[i] := false;
    undefine hist[i];
  end;
  rsp_count := 0;
  rr := 0;
  for r: row_t do
    sram[r] := 0;
    shadow[r] := 0;
  end;
end;

-- PROPERTIES
invariant "memory matches grant order"
  forall r: row_t do
    (stage_writes(s1_valid, s1) & s1.row = r)
    | (stage_writes(s2_valid, s2) & s2.row = r)
    | sram[r] = shadow[r]
  end;

invariant "response queue within depth"
  rsp_count + (s1_valid ? 1 : 0) + (s2_valid ? 1 : 0) <= RSP_DEPTH;
