const
  XIDS: 2;
  GENS: 2;
  PACE_MAX: 1;
  FLIGHT_MAX: 1;
  QUEUE_DEPTH: 2;             -- DMA request queue
  DMA_DEPTH: 1;
  BYPASS_DEPTH: 5;
  SOURCES: 5;
  OFFERS: 2;                  -- new events a cycle
  EVENTS: 6;                  -- new events in a run, issue events not counted

type
  xid_t: 0..XIDS-1;
  gen_t: 0..GENS-1;
  source_t: 0..SOURCES-1;
  state_t: enum { CLOSED, OPEN, ENDED };
  event_kind_t: enum { DATA, STATUS, CREDIT, COMPLETION, ISSUE, OPEN_EXCHANGE, CLOSE };

  context_t: record
    state: state_t;
    gen: gen_t;
    pacing: 0..PACE_MAX;
    req_vld: boolean;
    st_park: boolean;
    inflight: 0..FLIGHT_MAX;
    pend: boolean;
  end;

  event_t: record
    kind: event_kind_t;
    xid: xid_t;
    gen: gen_t;               -- completions only
  end;

  stage_t: record
    valid: boolean;
    event: event_t;
    data: context_t;
    poison: boolean;          -- macro read on the edge of a write to the same word
    take_result: boolean;     -- k = 1 select, compared in P2
    firmware: boolean;        -- OPEN or CLOSE, which ends the register access at W1
  end;

  held_t: record
    valid: boolean;
    xid: xid_t;
    data: context_t;
  end;

  skid_t: record
    valid: boolean;
    event: event_t;
  end;

  command_t: record
    xid: xid_t;
    gen: gen_t;
  end;

var
  memory: array [xid_t] of context_t;
  shadow: array [xid_t] of context_t;

  skid: array [source_t] of skid_t;
  round_robin: source_t;

  p1: stage_t;
  p2: stage_t;
  p3: stage_t;
  w0: stage_t;                -- result register
  w1: stage_t;                -- staging copy
  history1: held_t;
  history2: held_t;

  queue: array [0..QUEUE_DEPTH-1] of command_t;
  queue_count: 0..QUEUE_DEPTH;
  dma: array [0..DMA_DEPTH-1] of command_t;
  dma_count: 0..DMA_DEPTH;
  pending_map: array [xid_t] of boolean;
  firmware_busy: boolean;
  events_left: 0..EVENTS;

-- HELPERS

function closed_context(g: gen_t): context_t;
var c: context_t;
begin
  c.state := CLOSED;
  c.gen := g;
  c.pacing := 0;
  c.req_vld := false;
  c.st_park := false;
  c.inflight := 0;
  c.pend := false;
  return c;
end;

procedure clear_stage(var s: stage_t);
begin
  undefine s;
  s.valid := false;
end;

procedure clear_held(var h: held_t);
begin
  undefine h;
  h.valid := false;
end;

-- UPDATE

-- One event applied to one context, used by P3 and by the shadow alike.
procedure apply(var c: context_t; e: event_t; queue_free: 0..QUEUE_DEPTH;
                var push: boolean; var set_pending: boolean);
begin
  push := false;
  set_pending := false;

  if e.kind = CLOSE then
    c := closed_context(c.gen);
    return;
  end;
  if e.kind = OPEN_EXCHANGE then
    if c.state = CLOSED then
      c := closed_context((c.gen + 1) % GENS);
      c.state := OPEN;
      c.pacing := 1;
    end;
    return;
  end;
  if c.state != OPEN then return; end;

  if e.kind = DATA then
    c.req_vld := true;
  elsif e.kind = STATUS then
    c.st_park := true;
  elsif e.kind = CREDIT then
    if c.pacing < PACE_MAX then c.pacing := c.pacing + 1; end;
  elsif e.kind = COMPLETION then
    if e.gen != c.gen then return; end;
    assert c.inflight > 0 "completion with nothing in flight";
    c.inflight := c.inflight - 1;
  end;

  -- send decision
  c.pend := false;
  if c.req_vld & c.pacing > 0 & c.inflight < FLIGHT_MAX then
    if queue_free >= 2 then
      c.req_vld := false;
      c.pacing := c.pacing - 1;
      c.inflight := c.inflight + 1;
      push := true;
    else
      c.pend := true;
      set_pending := true;
    end;
  end;

  -- ending status
  if c.st_park & !c.req_vld & !c.pend & c.inflight = 0 then
    c := closed_context(c.gen);
    c.state := ENDED;
  end;
end;

-- START

startstate "context clear done"
begin
  for x: xid_t do
    memory[x] := closed_context(0);
    memory[x].state := OPEN;
    shadow[x] := memory[x];
    pending_map[x] := false;
  end;
  for s: source_t do
    undefine skid[s];
    skid[s].valid := false;
  end;
  round_robin := 0;
  clear_stage(p1);
  clear_stage(p2);
  clear_stage(p3);
  clear_stage(w0);
  clear_stage(w1);
  clear_held(history1);
  clear_held(history2);
  undefine queue;
  queue_count := 0;
  undefine dma;
  dma_count := 0;
  firmware_busy := false;
  events_left := EVENTS;
end;

-- ONE CLOCK EDGE

procedure clock(dma_accept: boolean);
var
  granted: boolean;
  grant: stage_t;
  source: source_t;
  merged: stage_t;
  input: context_t;
  push: boolean;
  set_pending: boolean;
  shadow_push: boolean;
  shadow_pending: boolean;
  next_w0: stage_t;
  next_p3: stage_t;
  free: 0..QUEUE_DEPTH;
begin
  -- P0 arbitration
  granted := false;
  clear_stage(grant);
  for i := 0 to SOURCES - 1 do
    source := (round_robin + i) % SOURCES;
    if !granted & skid[source].valid then
      granted := true;
      grant.valid := true;
      grant.event := skid[source].event;
      grant.poison := false;
      grant.take_result := false;
      grant.firmware := false;
      skid[source].valid := false;
      undefine skid[source].event;
      round_robin := (source + 1) % SOURCES;
    end;
  end;
  if granted then
    grant.data := memory[grant.event.xid];
    if w1.valid then
      if w1.event.xid = grant.event.xid then
        grant.poison := true;
        undefine grant.data;
      end;
    end;
  end;

  -- P2 merge, k = 2 to 5
  merged := p2;
  if merged.valid then
    if BYPASS_DEPTH >= 5 & history2.valid then
      if history2.xid = merged.event.xid then
        merged.data := history2.data;
        merged.poison := false;
      end;
    end;
    if history1.valid then
      if history1.xid = merged.event.xid then
        merged.data := history1.data;
        merged.poison := false;
      end;
    end;
    if w1.valid then
      if w1.event.xid = merged.event.xid then
        merged.data := w1.data;
        merged.poison := false;
      end;
    end;
    if w0.valid then
      if w0.event.xid = merged.event.xid then
        merged.data := w0.data;
        merged.poison := false;
      end;
    end;
    merged.take_result := false;
    if p3.valid then
      merged.take_result := p3.event.xid = merged.event.xid;
    end;
  end;

  -- P3 update loop
  free := QUEUE_DEPTH - queue_count;
  clear_stage(next_w0);
  if p3.valid then
    if p3.take_result then
      assert w0.valid & w0.event.xid = p3.event.xid "k = 1 select without a result";
      input := w0.data;
    else
      assert !p3.poison "undefined macro data reached the update loop";
      input := p3.data;
    end;
    assert input = shadow[p3.event.xid] "event saw a context other than the atomic one";

    apply(input, p3.event, free, push, set_pending);
    apply(shadow[p3.event.xid], p3.event, free, shadow_push, shadow_pending);

    -- Only the exchange is kept past P3, so that states differing in spent events merge.
    next_w0.valid := true;
    next_w0.event.xid := p3.event.xid;
    next_w0.data := input;
    next_w0.firmware := p3.event.kind = OPEN_EXCHANGE | p3.event.kind = CLOSE;
  else
    push := false;
    set_pending := false;
  end;

  -- DMA request queue, count taken at the start of the cycle
  if dma_accept & queue_count > 0 then
    assert dma_count < DMA_DEPTH "dma engine overflow";
    dma[dma_count] := queue[0];
    dma_count := dma_count + 1;
    for i := 1 to QUEUE_DEPTH do
      if i < queue_count then queue[i - 1] := queue[i]; end;
    end;
    queue_count := queue_count - 1;
    undefine queue[queue_count];
  end;
  if push then
    assert queue_count < QUEUE_DEPTH "dma request queue overflow";
    queue[queue_count].xid := p3.event.xid;
    queue[queue_count].gen := input.gen;
    queue_count := queue_count + 1;
  end;
  if set_pending then pending_map[p3.event.xid] := true; end;

  -- W1 write and history
  if w1.valid then
    memory[w1.event.xid] := w1.data;
    history2 := history1;
    history1.valid := true;
    history1.xid := w1.event.xid;
    history1.data := w1.data;
    if w1.firmware then firmware_busy := false; end;
  else
    history2 := history1;
    clear_held(history1);
  end;

  -- stage registers
  w1 := w0;
  w0 := next_w0;
  p3 := merged;
  p2 := p1;
  p1 := grant;
end;

-- ENVIRONMENT

function commands_of(x: xid_t; g: gen_t): 0..QUEUE_DEPTH+DMA_DEPTH+1;
var n: 0..QUEUE_DEPTH+DMA_DEPTH+1;
begin
  n := 0;
  for i := 0 to QUEUE_DEPTH - 1 do
    if i < queue_count then
      if queue[i].xid = x & queue[i].gen = g then n := n + 1; end;
    end;
  end;
  for i := 0 to DMA_DEPTH - 1 do
    if i < dma_count then
      if dma[i].xid = x & dma[i].gen = g then n := n + 1; end;
    end;
  end;
  if skid[2].valid then
    if skid[2].event.xid = x & skid[2].event.gen = g then n := n + 1; end;
  end;
  if p1.valid then
    if p1.event.kind = COMPLETION & p1.event.xid = x & p1.event.gen = g then n := n + 1; end;
  end;
  if p2.valid then
    if p2.event.kind = COMPLETION & p2.event.xid = x & p2.event.gen = g then n := n + 1; end;
  end;
  if p3.valid then
    if p3.event.kind = COMPLETION & p3.event.xid = x & p3.event.gen = g then n := n + 1; end;
  end;
  return n;
end;


-- Exchange 0 takes every kind of event and exchange 1 only credits, which is enough to catch a bypass taken from the wrong exchange.
-- Each rule is one cycle. The sources may load empty skids and the DMA engine may return a completion. It takes a command whenever it has room, so back-pressure comes only from completions held back.
ruleset header: 0..2; header_xid: xid_t; credit: boolean; credit_xid: xid_t;
        complete: 0..DMA_DEPTH; firmware: 0..2; firmware_xid: xid_t do
  rule "cycle"
    (header = 0 | !skid[0].valid)
    & (!credit | !skid[1].valid)
    & (complete = 0 | (!skid[2].valid & complete <= dma_count))
    & (firmware = 0 | !firmware_busy)
    & (firmware != 1 | (!skid[3].valid & commands_of(0, (shadow[0].gen + 1) % GENS) = 0))
    & (firmware != 2 | !skid[4].valid)
    & (header > 0 ? 1 : 0) + (credit ? 1 : 0) + (complete > 0 ? 1 : 0) + (firmware > 0 ? 1 : 0) <= OFFERS
    & (header > 0 ? 1 : 0) + (credit ? 1 : 0) + (complete > 0 ? 1 : 0) + (firmware > 0 ? 1 : 0) <= events_left
    & header_xid = 0
    & (!credit -> credit_xid = 0)
    & firmware_xid = 0
  ==>
  begin
    events_left := events_left - ((header > 0 ? 1 : 0) + (credit ? 1 : 0) + (complete > 0 ? 1 : 0) + (firmware > 0 ? 1 : 0));

    if header = 1 then
      skid[0].valid := true;
      skid[0].event.kind := DATA;
      skid[0].event.xid := header_xid;
      skid[0].event.gen := 0;
    elsif header = 2 then
      skid[0].valid := true;
      skid[0].event.kind := STATUS;
      skid[0].event.xid := header_xid;
      skid[0].event.gen := 0;
    end;

    if credit then
      skid[1].valid := true;
      skid[1].event.kind := CREDIT;
      skid[1].event.xid := credit_xid;
      skid[1].event.gen := 0;
    end;

    if complete > 0 then
      skid[2].valid := true;
      skid[2].event.kind := COMPLETION;
      skid[2].event.xid := dma[complete - 1].xid;
      skid[2].event.gen := dma[complete - 1].gen;
      for i := 1 to DMA_DEPTH do
        if i >= complete & i < dma_count then dma[i - 1] := dma[i]; end;
      end;
      dma_count := dma_count - 1;
      undefine dma[dma_count];
    end;

    -- chain source, open before issue
    if firmware = 1 then
      skid[3].valid := true;
      skid[3].event.kind := OPEN_EXCHANGE;
      skid[3].event.xid := firmware_xid;
      skid[3].event.gen := 0;
      firmware_busy := true;
    elsif !skid[3].valid then
      for x: xid_t do
        if !skid[3].valid & pending_map[x] & queue_count = 0 then
          pending_map[x] := false;
          skid[3].valid := true;
          skid[3].event.kind := ISSUE;
          skid[3].event.xid := x;
          skid[3].event.gen := 0;
        end;
      end;
    end;

    if firmware = 2 then
      skid[4].valid := true;
      skid[4].event.kind := CLOSE;
      skid[4].event.xid := firmware_xid;
      skid[4].event.gen := 0;
      firmware_busy := true;
    end;

    clock(dma_count < DMA_DEPTH);
  end;
end;

-- PROPERTIES

function events_for(x: xid_t): boolean;
begin
  for s: source_t do
    if skid[s].valid then
      if skid[s].event.xid = x then return true; end;
    end;
  end;
  if p1.valid then if p1.event.xid = x then return true; end; end;
  if p2.valid then if p2.event.xid = x then return true; end; end;
  if p3.valid then if p3.event.xid = x then return true; end; end;
  return false;
end;

invariant "pending exchange is in the map or has an event coming"
  forall x: xid_t do
    shadow[x].state = OPEN & shadow[x].pend -> pending_map[x] | events_for(x)
  end;

invariant "waiting request has an event coming"
  forall x: xid_t do
    (shadow[x].state = OPEN & shadow[x].req_vld & !shadow[x].pend
     & shadow[x].pacing > 0 & shadow[x].inflight < FLIGHT_MAX)
    -> events_for(x) | shadow[x].inflight > 0
  end;

invariant "in-flight count matches the commands"
  forall x: xid_t do
    shadow[x].state = OPEN -> shadow[x].inflight = commands_of(x, shadow[x].gen)
  end;

invariant "memory agrees with the shadow once the pipeline is empty"
  (!p1.valid & !p2.valid & !p3.valid & !w0.valid & !w1.valid)
  -> forall x: xid_t do memory[x] = shadow[x] end;
