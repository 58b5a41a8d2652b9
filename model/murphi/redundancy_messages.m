-- sequence space and window stand in for 2^16 and 32
const
  PORT_COUNT: 2;
  STREAM_COUNT: 1;
  SEQ_SPAN: 8;
  HALF_SPAN: 4;
  WINDOW: 2;
  FRAMES: 3;
  FIRST_BASE: 6;
  RESTART_BASE: 1;
  RESETS: 1;
  RESTARTS: 1;
  CORRUPTIONS: 1;
  CHANNEL_DEPTH: 2;

type
  port_t: 0..PORT_COUNT-1;
  stream_t: 0..STREAM_COUNT-1;
  seq_t: 0..SEQ_SPAN-1;
  pos_t: 0..FRAMES-1;
  next_t: 0..FRAMES;
  bit_t: 0..WINDOW-1;

  verdict_t: enum { DROP_DUPLICATE, ACCEPT, HOLD, DROP_LATE };
  window_t: enum { W_NEW, W_DUPLICATE, W_LATE };

  history_t: record
    valid: boolean;
    top: seq_t;
    bitmap: array [bit_t] of boolean;
  end;

  tentative_state_t: enum { T_FREE, T_OPEN, T_QUEUED };
  held_state_t: enum { H_FREE, H_WAIT, H_DONE, H_QUEUED };
  owner_t: enum { O_NONE, O_TENTATIVE, O_HELD };

  tentative_t: record
    state: tentative_state_t;
    stream: stream_t;
    seq: seq_t;
  end;

  held_t: record
    state: held_state_t;
    stream: stream_t;
    seq: seq_t;
  end;

  message_kind_t: enum { LOOKUP, FRAME_END };
  message_t: record
    kind: message_kind_t;
    stream: stream_t;
    seq: seq_t;
    good: boolean;
  end;
  channel_t: record
    count: 0..CHANNEL_DEPTH;
    slot: array [0..CHANNEL_DEPTH-1] of message_t;
  end;

  -- receive side of one network: rx_frame and its DMA channel
  phase_t: enum { P_IDLE, P_WAIT, P_OPEN, P_RESET };
  mode_t: enum { F_ACCEPTED, F_HELD, F_DISCARDED };
  dma_held_t: enum { D_NONE, D_ARRIVING, D_ENDED_GOOD, D_ENDED_BAD };
  copy_t: record
    stream: stream_t;
    pos: pos_t;
    corrupt: boolean;
  end;
  port_state_t: record
    phase: phase_t;
    mode: mode_t;
    frame: copy_t;
    dma: dma_held_t;
    dma_copy: copy_t;
    next_pos: array [stream_t] of next_t;
    resets_left: 0..RESETS;
  end;

var
  history: array [stream_t] of history_t;
  tentative: array [port_t] of tentative_t;
  held: array [port_t] of held_t;
  owner: array [port_t] of owner_t;
  request: array [port_t] of channel_t;
  port: array [port_t] of port_state_t;
  base: array [stream_t] of seq_t;
  restarts_left: array [stream_t] of 0..RESTARTS;
  delivered: array [stream_t] of array [pos_t] of boolean;
  corruptions_left: 0..CORRUPTIONS;

function other(x: port_t): port_t;
begin
  return PORT_COUNT - 1 - x;
end;

function number_of(s: stream_t; p: pos_t): seq_t;
begin
  return (base[s] + p) % SEQ_SPAN;
end;

-- serial-number window check
function window_check(h: history_t; n: seq_t): window_t;
var ahead: 0..SEQ_SPAN-1; behind: 0..SEQ_SPAN-1;
begin
  if !h.valid then
    return W_NEW;
  end;
  ahead := (n + SEQ_SPAN - h.top) % SEQ_SPAN;
  behind := (h.top + SEQ_SPAN - n) % SEQ_SPAN;
  if behind < WINDOW then
    if h.bitmap[behind] then
      return W_DUPLICATE;
    else
      return W_NEW;
    end;
  end;
  if ahead >= 1 & ahead < HALF_SPAN then
    return W_NEW;
  end;
  return W_LATE;
end;

function merge(h: history_t; n: seq_t): history_t;
var result: history_t; ahead: 0..SEQ_SPAN-1; behind: 0..SEQ_SPAN-1;
begin
  result := h;
  if !h.valid then
    result.valid := true;
    result.top := n;
    for i: bit_t do
      result.bitmap[i] := (i = 0);
    end;
    return result;
  end;
  ahead := (n + SEQ_SPAN - h.top) % SEQ_SPAN;
  behind := (h.top + SEQ_SPAN - n) % SEQ_SPAN;
  if behind < WINDOW then
    result.bitmap[behind] := true;
  elsif ahead >= 1 & ahead < HALF_SPAN then
    result.top := n;
    for i: bit_t do
      if i = 0 then
        result.bitmap[i] := true;
      elsif i >= ahead then
        result.bitmap[i] := h.bitmap[i - ahead];
      else
        result.bitmap[i] := false;
      end;
    end;
  end;
  return result;
end;

-- ghost checks
procedure deliver(c: copy_t);
begin
  assert !c.corrupt "data: a corrupted copy was delivered";
  assert !delivered[c.stream][c.pos] "ownership: a number was delivered twice";
  delivered[c.stream][c.pos] := true;
end;

function is_delivered(s: stream_t; n: seq_t): boolean;
var p: 0..SEQ_SPAN-1;
begin
  p := (n + SEQ_SPAN - base[s]) % SEQ_SPAN;
  if p >= FRAMES then
    return false;
  end;
  return delivered[s][p];
end;

-- unit to port pulses arrive in the cycle they are sent
procedure to_port_decision(x: port_t; v: verdict_t);
begin
  assert port[x].phase = P_WAIT "order: decision for a port that has no lookup outstanding";
  switch v
  case DROP_DUPLICATE, DROP_LATE:
    port[x].phase := P_IDLE;
    undefine port[x].frame;
  case ACCEPT:
    port[x].phase := P_OPEN;
    port[x].mode := F_ACCEPTED;
  case HOLD:
    assert port[x].dma = D_NONE "order: hold while the DMA channel still stalls on a held copy";
    port[x].phase := P_OPEN;
    port[x].mode := F_HELD;
    port[x].dma := D_ARRIVING;
    port[x].dma_copy := port[x].frame;
  end;
end;

procedure to_port_release(x: port_t);
begin
  assert port[x].phase != P_RESET "order: release to a port in reset";
  switch port[x].dma
  case D_NONE:
    error "order: release without a held copy";
  case D_ARRIVING:
    port[x].mode := F_ACCEPTED;
  case D_ENDED_GOOD:
    deliver(port[x].dma_copy);
  case D_ENDED_BAD:
    -- the bad end crossed the release, so the channel posts an error completion
  end;
  port[x].dma := D_NONE;
  undefine port[x].dma_copy;
end;

procedure to_port_cancel(x: port_t);
begin
  assert port[x].phase != P_RESET "order: cancel to a port in reset";
  assert port[x].dma != D_NONE "order: cancel without a held copy";
  if port[x].dma = D_ARRIVING then
    port[x].mode := F_DISCARDED;
  end;
  port[x].dma := D_NONE;
  undefine port[x].dma_copy;
end;

-- held copy of port y when the tentative copy on the other port resolves
procedure held_after_success(y: port_t);
begin
  if held[y].state = H_WAIT | held[y].state = H_DONE then
    held[y].state := H_FREE;
    undefine held[y].stream;
    undefine held[y].seq;
    to_port_cancel(y);
  end;
end;

procedure held_after_failure(y: port_t);
begin
  switch held[y].state
  case H_WAIT:
    assert tentative[y].state = T_FREE "tentative register busy at promotion";
    assert owner[y] = O_HELD "held copy promoted but not the current frame";
    tentative[y].state := T_OPEN;
    tentative[y].stream := held[y].stream;
    tentative[y].seq := held[y].seq;
    owner[y] := O_TENTATIVE;
    held[y].state := H_FREE;
    undefine held[y].stream;
    undefine held[y].seq;
    to_port_release(y);
  case H_DONE:
    held[y].state := H_QUEUED;
    to_port_release(y);
  else
  end;
end;

procedure tentative_fails(x: port_t);
begin
  tentative[x].state := T_FREE;
  undefine tentative[x].stream;
  undefine tentative[x].seq;
  held_after_failure(other(x));
end;

procedure unit_end(x: port_t; good: boolean);
begin
  switch owner[x]
  case O_NONE:
    error "order: frame end for a port without an accepted or held frame";
  case O_TENTATIVE:
    assert tentative[x].state = T_OPEN "frame end for a tentative register that is not open";
    if good then
      tentative[x].state := T_QUEUED;
      held_after_success(other(x));
    else
      tentative_fails(x);
    end;
  case O_HELD:
    if held[x].state = H_WAIT then
      if good then
        held[x].state := H_DONE;
      else
        held[x].state := H_FREE;
        undefine held[x].stream;
        undefine held[x].seq;
        to_port_cancel(x);
      end;
    end;
  end;
  owner[x] := O_NONE;
end;

procedure unit_lookup(x: port_t; s: stream_t; n: seq_t);
var y: port_t; v: verdict_t; w: window_t;
begin
  y := other(x);
  assert tentative[x].state = T_FREE "order: lookup while the port's own tentative register is busy";
  assert owner[x] = O_NONE "order: lookup before the previous frame ended";
  w := window_check(history[s], n);
  if w = W_LATE then
    v := DROP_LATE;
  elsif w = W_DUPLICATE then
    v := DROP_DUPLICATE;
  elsif held[x].state != H_FREE & held[x].stream = s & held[x].seq = n then
    v := DROP_DUPLICATE;
  elsif tentative[y].state = T_OPEN & tentative[y].stream = s & tentative[y].seq = n then
    v := HOLD;
  elsif tentative[y].state = T_QUEUED & tentative[y].stream = s & tentative[y].seq = n then
    v := DROP_DUPLICATE;
  elsif held[y].state != H_FREE & held[y].stream = s & held[y].seq = n then
    assert held[y].state = H_QUEUED "other port holds a copy that no tentative frame covers";
    v := DROP_DUPLICATE;
  else
    v := ACCEPT;
  end;
  if v = ACCEPT then
    tentative[x].state := T_OPEN;
    tentative[x].stream := s;
    tentative[x].seq := n;
    owner[x] := O_TENTATIVE;
  elsif v = HOLD then
    assert held[x].state = H_FREE "order: hold while the held register is busy";
    held[x].state := H_WAIT;
    held[x].stream := s;
    held[x].seq := n;
    owner[x] := O_HELD;
  end;
  to_port_decision(x, v);
end;

procedure commit(s: stream_t; n: seq_t);
begin
  assert is_delivered(s, n) "data: commit of a number that no good copy delivered";
  history[s] := merge(history[s], n);
end;

procedure pop(x: port_t);
begin
  if request[x].count = 2 then
    request[x].slot[0] := request[x].slot[1];
  end;
  undefine request[x].slot[request[x].count - 1];
  request[x].count := request[x].count - 1;
end;

procedure push(x: port_t; m: message_t);
begin
  assert request[x].count < CHANNEL_DEPTH "request channel overflow";
  request[x].slot[request[x].count] := m;
  request[x].count := request[x].count + 1;
end;

procedure send_end(x: port_t; good: boolean);
var m: message_t;
begin
  m.kind := FRAME_END;
  m.good := good;
  undefine m.stream;
  undefine m.seq;
  push(x, m);
end;

procedure port_end(x: port_t; good: boolean);
begin
  switch port[x].mode
  case F_ACCEPTED:
    if good then
      deliver(port[x].frame);
    end;
  case F_HELD:
    if good then
      port[x].dma := D_ENDED_GOOD;
    else
      port[x].dma := D_ENDED_BAD;
    end;
  case F_DISCARDED:
  end;
  port[x].phase := P_IDLE;
  undefine port[x].mode;
  undefine port[x].frame;
  send_end(x, good);
end;

procedure start_frame(x: port_t; s: stream_t; p: pos_t; seen_stream: stream_t; seen: seq_t; corrupt: boolean);
var m: message_t;
begin
  port[x].next_pos[s] := p + 1;
  port[x].phase := P_WAIT;
  port[x].frame.stream := s;
  port[x].frame.pos := p;
  port[x].frame.corrupt := corrupt;
  m.kind := LOOKUP;
  m.stream := seen_stream;
  m.seq := seen;
  m.good := false;
  push(x, m);
end;

function own_commit_queued(x: port_t): boolean;
begin
  return tentative[x].state = T_QUEUED | held[x].state = H_QUEUED;
end;

function stream_in_flight(s: stream_t): boolean;
begin
  for x: port_t do
    if (port[x].phase = P_WAIT | port[x].phase = P_OPEN) & port[x].frame.stream = s then
      return true;
    end;
    if port[x].dma != D_NONE & port[x].dma_copy.stream = s then
      return true;
    end;
    if tentative[x].state != T_FREE & tentative[x].stream = s then
      return true;
    end;
    if held[x].state != H_FREE & held[x].stream = s then
      return true;
    end;
    for i: 0..CHANNEL_DEPTH-1 do
      if i < request[x].count then
        if request[x].slot[i].kind = FRAME_END then
          return true;
        elsif request[x].slot[i].stream = s then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function quiescent(): boolean;
begin
  for x: port_t do
    if port[x].phase != P_IDLE | port[x].dma != D_NONE | request[x].count != 0 then
      return false;
    end;
    if tentative[x].state != T_FREE | held[x].state != H_FREE | owner[x] != O_NONE then
      return false;
    end;
  end;
  return true;
end;

startstate "empty records"
begin
  corruptions_left := CORRUPTIONS;
  for s: stream_t do
    history[s].valid := false;
    undefine history[s].top;
    undefine history[s].bitmap;
    base[s] := FIRST_BASE;
    restarts_left[s] := RESTARTS;
    for p: pos_t do
      delivered[s][p] := false;
    end;
  end;
  for x: port_t do
    tentative[x].state := T_FREE;
    undefine tentative[x].stream;
    undefine tentative[x].seq;
    held[x].state := H_FREE;
    undefine held[x].stream;
    undefine held[x].seq;
    owner[x] := O_NONE;
    request[x].count := 0;
    undefine request[x].slot;
    port[x].phase := P_IDLE;
    undefine port[x].mode;
    undefine port[x].frame;
    port[x].dma := D_NONE;
    undefine port[x].dma_copy;
    for s: stream_t do
      port[x].next_pos[s] := 0;
    end;
    port[x].resets_left := RESETS;
  end;
end;

-- network side
ruleset x: port_t; s: stream_t; p: pos_t do
  rule "copy arrives"
    port[x].phase = P_IDLE & port[x].next_pos[s] <= p & request[x].count < CHANNEL_DEPTH
  ==>
  begin
    start_frame(x, s, p, s, number_of(s, p), false);
  end;
end;

ruleset x: port_t; s: stream_t; p: pos_t; seen_stream: stream_t; seen: seq_t do
  rule "copy arrives with a corrupted tag"
    port[x].phase = P_IDLE & port[x].next_pos[s] <= p & request[x].count < CHANNEL_DEPTH
    & !(seen_stream = s & seen = number_of(s, p)) & corruptions_left > 0
  ==>
  begin
    corruptions_left := corruptions_left - 1;
    start_frame(x, s, p, seen_stream, seen, true);
  end;
end;

ruleset x: port_t do
  rule "frame ends good"
    port[x].phase = P_OPEN & !port[x].frame.corrupt & request[x].count < CHANNEL_DEPTH
  ==>
  begin
    port_end(x, true);
  end;

  rule "frame ends bad"
    port[x].phase = P_OPEN & request[x].count < CHANNEL_DEPTH
  ==>
  begin
    port_end(x, false);
  end;

  -- a stopped reference clock ends the frame through the timeout
  rule "frame timeout"
    port[x].phase = P_OPEN & request[x].count < CHANNEL_DEPTH
  ==>
  begin
    port_end(x, false);
  end;

  rule "port reset"
    port[x].phase != P_RESET & port[x].resets_left > 0
  ==>
  var kept: message_t; has_end: boolean;
  begin
    -- an end already sent is still taken, then pending lookups are dropped
    has_end := false;
    for i: 0..CHANNEL_DEPTH-1 do
      if i < request[x].count then
        if request[x].slot[i].kind = FRAME_END then
          has_end := true;
          kept := request[x].slot[i];
        end;
      end;
    end;
    if has_end then
      unit_end(x, kept.good);
    end;
    request[x].count := 0;
    undefine request[x].slot;
    port[x].resets_left := port[x].resets_left - 1;
    port[x].phase := P_RESET;
    undefine port[x].mode;
    undefine port[x].frame;
    port[x].dma := D_NONE;
    undefine port[x].dma_copy;
    cover "port reset fails a tentative copy that the other port holds"
      tentative[x].state = T_OPEN & (held[other(x)].state = H_WAIT | held[other(x)].state = H_DONE);
    if tentative[x].state = T_OPEN then
      tentative_fails(x);
    end;
    if held[x].state = H_WAIT | held[x].state = H_DONE then
      held[x].state := H_FREE;
      undefine held[x].stream;
      undefine held[x].seq;
    end;
    owner[x] := O_NONE;
  end;

  rule "port reset ends"
    port[x].phase = P_RESET
  ==>
  begin
    port[x].phase := P_IDLE;
  end;
end;

-- redundancy unit
ruleset x: port_t do
  rule "unit takes frame end"
    request[x].count > 0 & request[x].slot[0].kind = FRAME_END
  ==>
  var good: boolean;
  begin
    good := request[x].slot[0].good;
    pop(x);
    unit_end(x, good);
  end;

  rule "unit takes lookup"
    request[x].count > 0 & request[x].slot[0].kind = LOOKUP & !own_commit_queued(x)
  ==>
  var s: stream_t; n: seq_t;
  begin
    s := request[x].slot[0].stream;
    n := request[x].slot[0].seq;
    pop(x);
    unit_lookup(x, s, n);
  end;

  rule "tentative commit"
    tentative[x].state = T_QUEUED
  ==>
  begin
    commit(tentative[x].stream, tentative[x].seq);
    tentative[x].state := T_FREE;
    undefine tentative[x].stream;
    undefine tentative[x].seq;
  end;

  rule "held commit"
    held[x].state = H_QUEUED
  ==>
  begin
    commit(held[x].stream, held[x].seq);
    held[x].state := H_FREE;
    undefine held[x].stream;
    undefine held[x].seq;
  end;
end;

-- software clears the record after a sender restart, once both networks are drained
ruleset s: stream_t do
  rule "sender restart and SPI clear"
    restarts_left[s] > 0 & !stream_in_flight(s)
  ==>
  begin
    restarts_left[s] := restarts_left[s] - 1;
    history[s].valid := false;
    undefine history[s].top;
    undefine history[s].bitmap;
    base[s] := RESTART_BASE;
    for p: pos_t do
      delivered[s][p] := false;
    end;
    for x: port_t do
      port[x].next_pos[s] := 0;
    end;
  end;
end;

rule "traffic finished"
  quiescent()
==>
begin
end;

-- the record names only numbers that a good copy delivered
invariant "record holds only delivered numbers"
  forall s: stream_t do
    history[s].valid ->
      forall i: bit_t do
        history[s].bitmap[i] -> is_delivered(s, (history[s].top + SEQ_SPAN - i) % SEQ_SPAN)
      end
  end;

invariant "top of a valid record is set"
  forall s: stream_t do
    history[s].valid -> history[s].bitmap[0]
  end;

-- a held copy always waits on the other port's open tentative copy of the same number
invariant "held copy pairs with a tentative copy"
  forall x: port_t do
    (held[x].state = H_WAIT | held[x].state = H_DONE) ->
      (tentative[other(x)].state = T_OPEN
       & tentative[other(x)].stream = held[x].stream
       & tentative[other(x)].seq = held[x].seq)
  end;

liveness "held copies resolve"
  forall x: port_t do
    held[x].state = H_FREE & port[x].dma = D_NONE
  end;

-- paths that must be reached
cover "hold decided"
  exists x: port_t do held[x].state = H_WAIT end;
cover "held copy committed from the held register"
  exists x: port_t do held[x].state = H_QUEUED end;
cover "number behind the window"
  exists x: port_t do
    port[x].phase = P_WAIT & request[x].count = 1 & request[x].slot[0].kind = LOOKUP
    & history[request[x].slot[0].stream].valid
    & window_check(history[request[x].slot[0].stream], request[x].slot[0].seq) = W_LATE
  end;
cover "wrap from the last number to 0"
  exists s: stream_t do
    history[s].valid & history[s].top = 0 & history[s].bitmap[1]
  end;
cover "corrupted copy accepted"
  exists x: port_t do tentative[x].state = T_OPEN & port[x].phase = P_OPEN & port[x].frame.corrupt end;
cover "record cleared after a restart"
  exists s: stream_t do restarts_left[s] = 0 & !history[s].valid end;
