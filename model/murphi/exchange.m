const
  XIDS: 2;
  GENS: 2;
  PACE_MAX: 2;                -- stands for the 255 saturation
  FLIGHT_MAX: 2;              -- stands for the 15 of the 4-bit count
  LEN_MAX: 2;
  CMD_DEPTH: 2;
  DMA_DEPTH: 2;               -- commands the DMA engine holds at once
  PREFETCH_DEPTH: 1;
  STATUS_DEPTH: 2;
  OPENS: 3;                   -- successful opens in a run
  DESCS: 5;
  ADDRS: 8;
  REVISED: false;
  GEN_GUARD: true;            -- firmware keeps reopens within the generation range
  ACK_SENDS: true;            -- ACK runs the send decision
  STATUS_WAITS: true;         -- posting waits for the in-flight count

type
  xid_t: 0..XIDS-1;
  gen_t: 0..GENS-1;
  desc_t: 0..DESCS-1;
  count_t: 0..2;
  addr_t: 0..ADDRS-1;
  pace_t: 0..PACE_MAX;
  flight_t: 0..FLIGHT_MAX;
  len_t: 1..LEN_MAX;
  byte_t: 0..4;
  state_t: enum { CLOSED, OPEN, ENDED };
  kind_t: enum { DATA_IU, CMDRESP_IU };
  decision_t: enum { NOTHING, WAIT_CHAIN, DROP, HOLD, SEND };

  context_t: record
    state: state_t;
    gen: gen_t;
    ccw_ptr: desc_t;
    cur: desc_t;
    cur_res: count_t;
    nxt_vld: boolean;
    pacing: pace_t;
    ack_out: boolean;
    req_vld: boolean;
    req_len: len_t;
    rsp_wait: boolean;
    st_park: boolean;
    inflight: flight_t;
    pend: boolean;
    pf_busy: boolean;
    held: boolean;
  end;

  command_t: record
    xid: xid_t;
    gen: gen_t;
    last: boolean;
    stale: boolean;           -- its open has been closed
  end;

  prefetch_t: record
    xid: xid_t;
    gen: gen_t;
    index: desc_t;
    stale: boolean;
  end;

var
  ctx: array [xid_t] of context_t;
  pending_map: array [xid_t] of boolean;

  cmd_queue: array [0..CMD_DEPTH-1] of command_t;
  cmd_count: 0..CMD_DEPTH;
  dma: array [0..DMA_DEPTH-1] of command_t;
  dma_count: 0..DMA_DEPTH;
  prefetch_queue: array [0..PREFETCH_DEPTH-1] of prefetch_t;
  prefetch_count: 0..PREFETCH_DEPTH;

  status_count: 0..STATUS_DEPTH;
  reserved: 0..STATUS_DEPTH;
  opens_left: 0..OPENS;

  placed: array [xid_t] of byte_t;
  abortable: array [xid_t] of boolean;
  split_open: boolean;
  split_xid: xid_t;
  split_gen: gen_t;

-- DESCRIPTORS

function first_ccw(x: xid_t): desc_t;
begin
  return 4 * x;
end;

function ccw_addr(i: desc_t): addr_t;
begin
  if i = 0 then return 4;
  elsif i = 1 then return 0;
  elsif i = 2 then return 7;
  elsif i = 3 then return 2;
  else return 1;
  end;
end;

function ccw_count(i: desc_t): count_t;
begin
  if i = 0 then return 2;
  elsif i = 2 then return 0;
  else return 1;
  end;
end;

function ccw_cd(i: desc_t): boolean;
begin
  return i <= 2;
end;

function next_desc(i: desc_t): desc_t;
begin
  return (i + 1) % DESCS;
end;

-- Host address that byte p of the exchange's data stream belongs to.
function stream_addr(x: xid_t; p: byte_t): addr_t;
var i: desc_t; q: byte_t;
begin
  i := first_ccw(x);
  q := p;
  while q >= ccw_count(i) do
    q := q - ccw_count(i);
    i := next_desc(i);
  end;
  return ccw_addr(i) + q;
end;

function stream_size(x: xid_t): byte_t;
begin
  if x = 0 then return 4; else return 1; end;
end;

-- QUEUES

function command_key(c: command_t): 0..255;
begin
  return (c.xid * GENS + c.gen) * 4 + (c.last ? 2 : 0) + (c.stale ? 1 : 0);
end;

procedure dma_insert(c: command_t);
var i: 0..DMA_DEPTH; t: command_t;
begin
  assert dma_count < DMA_DEPTH "dma engine overflow";
  i := dma_count;
  dma[i] := c;
  dma_count := dma_count + 1;
  while i > 0 do
    if command_key(dma[i - 1]) > command_key(dma[i]) then
      t := dma[i - 1];
      dma[i - 1] := dma[i];
      dma[i] := t;
      i := i - 1;
    else
      i := 0;
    end;
  end;
end;

procedure dma_remove(j: 0..DMA_DEPTH-1);
var i: 0..DMA_DEPTH;
begin
  i := j;
  while i + 1 < dma_count do
    dma[i] := dma[i + 1];
    i := i + 1;
  end;
  dma_count := dma_count - 1;
  undefine dma[dma_count];
end;

procedure push_command(x: xid_t; last: boolean);
var c: command_t;
begin
  assert cmd_count < CMD_DEPTH "dma command queue overflow";
  c.xid := x;
  c.gen := ctx[x].gen;
  c.last := last;
  c.stale := false;
  cmd_queue[cmd_count] := c;
  cmd_count := cmd_count + 1;
end;

procedure push_prefetch(x: xid_t);
var p: prefetch_t;
begin
  assert prefetch_count < PREFETCH_DEPTH "prefetch request queue overflow";
  p.xid := x;
  p.gen := ctx[x].gen;
  p.index := ctx[x].ccw_ptr;
  p.stale := false;
  prefetch_queue[prefetch_count] := p;
  prefetch_count := prefetch_count + 1;
end;

function live_commands(x: xid_t): 0..CMD_DEPTH+DMA_DEPTH;
var n: 0..CMD_DEPTH+DMA_DEPTH;
begin
  n := 0;
  for i := 0 to CMD_DEPTH - 1 do
    if i < cmd_count then
      if cmd_queue[i].xid = x & !cmd_queue[i].stale then n := n + 1; end;
    end;
  end;
  for i := 0 to DMA_DEPTH - 1 do
    if i < dma_count then
      if dma[i].xid = x & !dma[i].stale then n := n + 1; end;
    end;
  end;
  return n;
end;

function gen_in_flight(x: xid_t; g: gen_t): boolean;
begin
  for i := 0 to CMD_DEPTH - 1 do
    if i < cmd_count then
      if cmd_queue[i].xid = x & cmd_queue[i].gen = g then return true; end;
    end;
  end;
  for i := 0 to DMA_DEPTH - 1 do
    if i < dma_count then
      if dma[i].xid = x & dma[i].gen = g then return true; end;
    end;
  end;
  for i := 0 to PREFETCH_DEPTH - 1 do
    if i < prefetch_count then
      if prefetch_queue[i].xid = x & prefetch_queue[i].gen = g then return true; end;
    end;
  end;
  return false;
end;

-- CONTEXT

procedure clear_context(x: xid_t; s: state_t);
var g: gen_t;
begin
  g := ctx[x].gen;
  undefine ctx[x];
  ctx[x].state := s;
  ctx[x].gen := g;
  undefine placed[x];
  abortable[x] := false;
end;

procedure chain_move(x: xid_t; taken: count_t);
begin
  alias c: ctx[x] do
    c.cur := next_desc(c.cur);
    c.cur_res := ccw_count(c.cur) - taken;
    push_prefetch(x);
    c.ccw_ptr := next_desc(c.ccw_ptr);
    c.nxt_vld := false;
    c.pf_busy := true;
  end;
end;

function cur_addr(x: xid_t): addr_t;
begin
  return ccw_addr(ctx[x].cur) + ccw_count(ctx[x].cur) - ctx[x].cur_res;
end;

function commands_needed(x: xid_t): 0..2;
var l: len_t; r: count_t;
begin
  alias c: ctx[x] do
    if c.rsp_wait then return 1; end;
    l := c.req_len;
    r := c.cur_res;
    if l <= r then return 1;
    elsif !ccw_cd(c.cur) then return 1;
    else
      return (r > 0 ? 1 : 0) + ((l - r > 0 & ccw_count(next_desc(c.cur)) > 0) ? 1 : 0);
    end;
  end;
end;

-- Send decision with the queue space left out.
function decide(x: xid_t): decision_t;
begin
  alias c: ctx[x] do
    if !c.rsp_wait & !c.req_vld then return NOTHING; end;
    if !c.rsp_wait & c.req_len > c.cur_res then
      if ccw_cd(c.cur) & !c.nxt_vld then return WAIT_CHAIN; end;
      if !ccw_cd(c.cur) & c.cur_res = 0 then return DROP; end;
    end;
    if c.pacing = 0 then return NOTHING; end;
    if c.inflight + commands_needed(x) > FLIGHT_MAX then return NOTHING; end;
    if REVISED & !c.rsp_wait & c.ack_out & c.pacing = 1 then return HOLD; end;
    return SEND;
  end;
end;

procedure place_command(x: xid_t; a: addr_t; n: count_t; last: boolean);
begin
  for j := 0 to 1 do
    if j < n then
      assert placed[x] + j < stream_size(x) "byte beyond the chain";
      assert stream_addr(x, placed[x] + j) = a + j "byte sent to the wrong address";
    end;
  end;
  placed[x] := placed[x] + n;
  push_command(x, last);
end;

procedure send_data(x: xid_t);
var l: len_t; r: count_t; first: count_t; second: count_t; sent: 0..LEN_MAX;
begin
  alias c: ctx[x] do
    l := c.req_len;
    r := c.cur_res;

    if l <= r then
      place_command(x, cur_addr(x), l, true);
      c.cur_res := r - l;
      sent := l;
    elsif ccw_cd(c.cur) then
      first := r;
      second := l - r;
      if second > ccw_count(next_desc(c.cur)) then second := ccw_count(next_desc(c.cur)); end;
      assert first + second > 0 "split with nothing to send";
      if first > 0 then place_command(x, cur_addr(x), first, second = 0); end;
      if second > 0 then place_command(x, ccw_addr(next_desc(c.cur)), second, true); end;
      chain_move(x, second);
      sent := first + second;
    else
      place_command(x, cur_addr(x), r, true);
      c.cur_res := 0;
      sent := r;
    end;

    assert sent = l | c.cur_res = 0 "IU shortened with room left";
    c.req_vld := false;
    undefine c.req_len;
    c.held := false;
  end;
end;

procedure evaluate(x: xid_t);
var d: decision_t; n: 0..2;
begin
  alias c: ctx[x] do
    if c.state != OPEN then return; end;
    c.pend := false;

    -- chain advance
    if c.cur_res = 0 & ccw_cd(c.cur) & c.nxt_vld then
      if prefetch_count < PREFETCH_DEPTH then
        chain_move(x, 0);
      else
        c.pend := true;
      end;
    end;

    -- send
    d := decide(x);
    if d = DROP then
      c.req_vld := false;
      undefine c.req_len;
      c.held := false;
    elsif d = HOLD then
      c.held := true;
    elsif d = SEND then
      assert !(REVISED & !c.rsp_wait & c.ack_out & c.pacing = 1) "last credit spent on data";
      n := commands_needed(x);
      if CMD_DEPTH - cmd_count < 2 | prefetch_count >= PREFETCH_DEPTH then
        c.pend := true;
      else
        c.pacing := c.pacing - 1;
        c.inflight := c.inflight + n;
        if c.rsp_wait then
          push_command(x, true);
          c.rsp_wait := false;
        else
          send_data(x);
        end;
      end;
    end;

    if c.pend then pending_map[x] := true; end;

    -- ending status
    if c.st_park & !c.req_vld & !c.rsp_wait & !c.pend & (c.inflight = 0 | !STATUS_WAITS) then
      assert live_commands(x) = 0 "status posted with data in flight";
      assert status_count < reserved "status posted without a reservation";
      assert status_count < STATUS_DEPTH "status queue overflow";
      status_count := status_count + 1;
      clear_context(x, ENDED);
    end;
  end;
end;

-- START

startstate "reset"
begin
  for x: xid_t do
    undefine ctx[x];
    ctx[x].state := CLOSED;
    ctx[x].gen := 0;
    pending_map[x] := false;
    undefine placed[x];
    abortable[x] := false;
  end;
  undefine cmd_queue;
  cmd_count := 0;
  undefine dma;
  dma_count := 0;
  undefine prefetch_queue;
  prefetch_count := 0;
  status_count := 0;
  reserved := 0;
  opens_left := OPENS;
  split_open := false;
  undefine split_xid;
  undefine split_gen;
end;

-- FIRMWARE

ruleset x: xid_t; p: 0..1; may_abort: boolean do
  rule "firmware OPEN"
    ctx[x].state = CLOSED & reserved < STATUS_DEPTH & opens_left > 0 & (may_abort -> x = 0)
    & !(GEN_GUARD & gen_in_flight(x, (ctx[x].gen + 1) % GENS))
  ==>
  begin
    alias c: ctx[x] do
      c.gen := (c.gen + 1) % GENS;
      c.state := OPEN;
      c.cur := first_ccw(x);
      c.cur_res := ccw_count(c.cur);
      c.nxt_vld := true;
      c.ccw_ptr := next_desc(next_desc(c.cur));
      c.pacing := p;
      c.ack_out := false;
      c.req_vld := false;
      undefine c.req_len;
      c.rsp_wait := false;
      c.st_park := false;
      c.inflight := 0;
      c.pend := false;
      c.pf_busy := false;
      c.held := false;
    end;
    reserved := reserved + 1;
    opens_left := opens_left - 1;
    placed[x] := 0;
    abortable[x] := may_abort;
    evaluate(x);
  end;
end;

ruleset x: xid_t do
  -- An open that was not marked abortable is closed only after it ended, so the progress check below can ask that it ends.
  rule "firmware CLOSE"
    ctx[x].state != OPEN | abortable[x]
  ==>
  begin
    if ctx[x].state = OPEN then reserved := reserved - 1; end;
    if ctx[x].state != CLOSED then
      for i := 0 to CMD_DEPTH - 1 do
        if i < cmd_count then
          if cmd_queue[i].xid = x then cmd_queue[i].stale := true; end;
        end;
      end;
      for i := 0 to DMA_DEPTH - 1 do
        if i < dma_count then
          if dma[i].xid = x then dma[i].stale := true; end;
        end;
      end;
      for i := 0 to PREFETCH_DEPTH - 1 do
        if i < prefetch_count then
          if prefetch_queue[i].xid = x then prefetch_queue[i].stale := true; end;
        end;
      end;
      clear_context(x, CLOSED);
    end;
  end;
end;

rule "firmware STAT_POP"
  status_count > 0
==>
begin
  status_count := status_count - 1;
  reserved := reserved - 1;
end;

-- FC-2 HEADERS

ruleset x: xid_t; l: len_t do
  rule "header DATA"
  begin
    if ctx[x].state = OPEN then
      if !ctx[x].req_vld then
        ctx[x].req_vld := true;
        ctx[x].req_len := l;
      end;
      evaluate(x);
    end;
  end;
end;

ruleset x: xid_t do
  rule "header CMDRESP"
    x = 0
  ==>
  begin
    if ctx[x].state = OPEN then
      ctx[x].rsp_wait := true;
      evaluate(x);
    end;
  end;

  -- The base rule never reads ack_out, so it is left clear there to keep the state count down.
  rule "header ACKREQ"
  begin
    if ctx[x].state = OPEN then
      ctx[x].ack_out := REVISED;
      evaluate(x);
    end;
  end;

  rule "header ACK"
  begin
    if ctx[x].state = OPEN then
      ctx[x].ack_out := false;
      if ACK_SENDS then evaluate(x); end;
    end;
  end;

  rule "header STATUS"
  begin
    if ctx[x].state = OPEN then
      ctx[x].st_park := true;
      evaluate(x);
    end;
  end;

-- DEVICE CREDITS

  rule "credit"
  begin
    if ctx[x].state = OPEN then
      if ctx[x].pacing < PACE_MAX then ctx[x].pacing := ctx[x].pacing + 1; end;
      evaluate(x);
    end;
  end;

-- CHAIN SEQUENCER

  rule "issue event"
    pending_map[x]
  ==>
  begin
    pending_map[x] := false;
    evaluate(x);
  end;
end;

rule "chain advance"
  prefetch_count > 0
==>
var p: prefetch_t;
begin
  p := prefetch_queue[0];
  for i := 1 to PREFETCH_DEPTH do
    if i < prefetch_count then prefetch_queue[i - 1] := prefetch_queue[i]; end;
  end;
  prefetch_count := prefetch_count - 1;
  undefine prefetch_queue[prefetch_count];

  alias c: ctx[p.xid] do
    if c.state = OPEN & c.gen = p.gen then
      assert !p.stale "old open's prefetch taken by a new open";
      assert c.pf_busy & !c.nxt_vld "chain advance not expected";
      assert p.index = (c.ccw_ptr + DESCS - 1) % DESCS "chain advance out of order";
      c.nxt_vld := true;
      c.pf_busy := false;
      evaluate(p.xid);
    end;
  end;
end;

-- DMA ENGINE

rule "dma accepts command"
  cmd_count > 0 & dma_count < DMA_DEPTH
==>
var c: command_t;
begin
  c := cmd_queue[0];
  for i := 1 to CMD_DEPTH do
    if i < cmd_count then cmd_queue[i - 1] := cmd_queue[i]; end;
  end;
  cmd_count := cmd_count - 1;
  undefine cmd_queue[cmd_count];

  if split_open then
    assert c.xid = split_xid & c.gen = split_gen "split IU interleaved";
  end;
  split_open := !c.last;
  if c.last then
    undefine split_xid;
    undefine split_gen;
  else
    split_xid := c.xid;
    split_gen := c.gen;
  end;

  c.last := false;
  dma_insert(c);
end;

ruleset j: 0..DMA_DEPTH-1 do
  rule "dma completion"
    j < dma_count
  ==>
  var c: command_t;
  begin
    c := dma[j];
    dma_remove(j);
    alias t: ctx[c.xid] do
      if t.state = CLOSED | t.gen != c.gen then
        -- dropped and counted
      elsif t.state = ENDED then
        error "completion for an ENDED exchange";
      else
        assert !c.stale "old open's completion taken by a new open";
        assert t.inflight > 0 "completion with nothing in flight";
        t.inflight := t.inflight - 1;
        evaluate(c.xid);
      end;
    end;
  end;
end;

-- PROPERTIES

invariant "in-flight count matches the commands of the open"
  forall x: xid_t do
    ctx[x].state = OPEN -> ctx[x].inflight = live_commands(x)
  end;

invariant "no live command outside an open"
  forall x: xid_t do
    ctx[x].state != OPEN -> live_commands(x) = 0
  end;

invariant "pending exchange is in the map"
  forall x: xid_t do
    ctx[x].state = OPEN & ctx[x].pend -> pending_map[x]
  end;

-- A context at rest must have nothing that the next event would do, unless a completion will bring that event.
invariant "no event left undone"
  forall x: xid_t do
    ctx[x].state = OPEN & !ctx[x].pend ->
      ((decide(x) = SEND | decide(x) = DROP) -> ctx[x].inflight > 0)
      & (decide(x) = WAIT_CHAIN -> ctx[x].pf_busy)
      & !(ctx[x].st_park & !ctx[x].req_vld & !ctx[x].rsp_wait & ctx[x].inflight = 0)
  end;

invariant "held flag only on a waiting request"
  forall x: xid_t do
    ctx[x].state = OPEN & ctx[x].held -> ctx[x].req_vld
  end;

invariant "status queue within its reservations"
  status_count <= reserved;

liveness "every open ends"
  forall x: xid_t do
    ctx[x].state != OPEN | abortable[x]
  end;
