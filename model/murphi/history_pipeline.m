-- sequence space and window stand in for 2^16 and 32
const
  PORT_COUNT: 2;
  STREAM_COUNT: 2;
  SEQ_SPAN: 4;
  HALF_SPAN: 2;
  WINDOW: 1;
  -- decision_valid no later than 9 cycles after lookup_valid
  DECISION_BOUND: 9;
  AGE_MAX: 12;
  -- cycles a queued commit may wait for its read slot
  COMMIT_BOUND: 2;

type
  port_t: 0..PORT_COUNT-1;
  stream_t: 0..STREAM_COUNT-1;
  seq_t: 0..SEQ_SPAN-1;
  bit_t: 0..WINDOW-1;

  verdict_t: enum { DROP_DUPLICATE, ACCEPT, HOLD, DROP_LATE };
  window_t: enum { W_NEW, W_DUPLICATE, W_LATE };

  history_t: record
    valid: boolean;
    top: seq_t;
    bitmap: array [bit_t] of boolean;
  end;

  request_state_t: enum { R_IDLE, R_PENDING, R_FLIGHT };
  request_t: record
    state: request_state_t;
    stream: stream_t;
    seq: seq_t;
    age: 0..AGE_MAX;
  end;

  tentative_state_t: enum { T_FREE, T_OPEN, T_QUEUED, T_FLIGHT };
  tentative_t: record
    state: tentative_state_t;
    stream: stream_t;
    seq: seq_t;
  end;

  held_state_t: enum { H_FREE, H_WAIT, H_DONE, H_QUEUED, H_FLIGHT };
  held_t: record
    state: held_state_t;
    stream: stream_t;
    seq: seq_t;
  end;

  owner_t: enum { O_NONE, O_TENTATIVE, O_HELD };

  end_t: record
    valid: boolean;
    good: boolean;
  end;

  -- what an SRAM slot was granted for
  slot_kind_t: enum { S_NONE, S_LOOKUP, S_COMMIT, S_WRITE };
  slot_t: record
    kind: slot_kind_t;
    port: port_t;
    from_held: boolean;
  end;

  access_t: record
    enable: boolean;
    write: boolean;
    address: stream_t;
    data: history_t;
  end;

  -- environment: rx_frame and DMA channel of one port, and the SPI master
  phase_t: enum { P_IDLE, P_WAIT, P_OPEN, P_RESET };
  dma_held_t: enum { D_NONE, D_ARRIVING, D_ENDED };
  environment_t: record
    phase: phase_t;
    dma: dma_held_t;
  end;

  -- per cycle input of a port: 0 none, 1 end good, 2 end bad, 3 reset,
  -- 4 to 7 lookup of stream 0, 8 lookup of stream 1 number 0
  input_t: 0..8;
  -- SPI clears stream 0 only
  spi_input_t: 0..1;

var
  request: array [port_t] of request_t;
  frame_end: array [port_t] of end_t;
  tentative: array [port_t] of tentative_t;
  held: array [port_t] of held_t;
  owner: array [port_t] of owner_t;
  last_lookup: port_t;

  -- history SRAM and its wrapper
  sram: array [stream_t] of history_t;
  sram_out: history_t;
  read_data: history_t;
  access: access_t;
  slot_0: slot_t;
  slot_1: slot_t;
  slot_2: slot_t;
  write_1: access_t;

  decision_valid: array [port_t] of boolean;
  decision: array [port_t] of verdict_t;
  held_release: array [port_t] of boolean;
  held_cancel: array [port_t] of boolean;
  table_done: boolean;

  environment: array [port_t] of environment_t;
  table_request: boolean;
  table_index: stream_t;

  -- newest committed record, updated where the write enters the pipeline
  newest: array [stream_t] of history_t;
  commit_wait: 0..COMMIT_BOUND;

function other(x: port_t): port_t;
begin
  return PORT_COUNT - 1 - x;
end;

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

function empty_record(): history_t;
var h: history_t;
begin
  h.valid := false;
  undefine h.top;
  undefine h.bitmap;
  return h;
end;

function is_lookup(i: input_t): boolean;
begin
  return i >= 4;
end;

function lookup_stream(i: input_t): stream_t;
begin
  if i = 8 then
    return 1;
  end;
  return 0;
end;

function lookup_seq(i: input_t): seq_t;
begin
  if i = 8 then
    return 0;
  end;
  return i - 4;
end;

-- same-stream bypass: the write presented now, then the one presented last cycle
function bypass(s: stream_t): history_t;
begin
  if access.enable & access.write & access.address = s then
    return access.data;
  end;
  if write_1.enable & write_1.address = s then
    return write_1.data;
  end;
  return read_data;
end;

function own_commit_queued(x: port_t): boolean;
begin
  return tentative[x].state = T_QUEUED | held[x].state = H_QUEUED;
end;

-- rx_frame issues its next lookup only after its own last frame has resolved
function port_may_look_up(x: port_t): boolean;
begin
  return environment[x].phase = P_IDLE & request[x].state = R_IDLE & !frame_end[x].valid
    & tentative[x].state = T_FREE;
end;

function input_legal(x: port_t; i: input_t): boolean;
begin
  switch environment[x].phase
  case P_RESET:
    return i = 0 | i = 3;
  case P_IDLE:
    -- port B carries stream 0 only, port A both streams
    return i = 0 | i = 3 | (is_lookup(i) & port_may_look_up(x) & (x = 0 | lookup_stream(i) = 0));
  case P_WAIT:
    return i = 0 | i = 3;
  case P_OPEN:
    return i <= 3;
  end;
  return false;
end;

procedure clear_tentative(var t: tentative_t);
begin
  t.state := T_FREE;
  undefine t.stream;
  undefine t.seq;
end;

procedure clear_held(var h: held_t);
begin
  h.state := H_FREE;
  undefine h.stream;
  undefine h.seq;
end;

procedure clear_request(var r: request_t);
begin
  r.state := R_IDLE;
  undefine r.stream;
  undefine r.seq;
  undefine r.age;
end;

procedure cycle(input_a: input_t; input_b: input_t; spi_input: spi_input_t);
var
  input: array [port_t] of input_t;
  in_reset: array [port_t] of boolean;
  next_tentative: array [port_t] of tentative_t;
  next_held: array [port_t] of held_t;
  next_owner: array [port_t] of owner_t;
  next_request: array [port_t] of request_t;
  success: array [port_t] of boolean;
  failure: array [port_t] of boolean;
  release: array [port_t] of boolean;
  cancel: array [port_t] of boolean;
  next_decision_valid: array [port_t] of boolean;
  next_decision: array [port_t] of verdict_t;
  next_access: access_t;
  next_slot: slot_t;
  next_last_lookup: port_t;
  next_table_done: boolean;
  record_used: history_t;
  eligible: array [port_t] of boolean;
  winner: port_t;
  granted: boolean;
  x: port_t;
  y: port_t;
  s: stream_t;
  n: seq_t;
  w: window_t;
  v: verdict_t;
begin
  input[0] := input_a;
  input[1] := input_b;
  for p: port_t do
    in_reset[p] := input[p] = 3;
    next_tentative[p] := tentative[p];
    next_held[p] := held[p];
    next_owner[p] := owner[p];
    next_request[p] := request[p];
    success[p] := false;
    failure[p] := false;
    release[p] := false;
    cancel[p] := false;
    next_decision_valid[p] := false;
    undefine next_decision[p];
  end;

  -- frame ends of held copies
  for p: port_t do
    if frame_end[p].valid & owner[p] = O_HELD & held[p].state = H_WAIT then
      if frame_end[p].good then
        next_held[p].state := H_DONE;
      else
        clear_held(next_held[p]);
        cancel[p] := true;
      end;
    end;
  end;

  -- frame ends and resets of tentative copies
  for p: port_t do
    if frame_end[p].valid & owner[p] = O_TENTATIVE then
      assert tentative[p].state = T_OPEN "frame end for a tentative register that is not open";
      if frame_end[p].good then
        next_tentative[p].state := T_QUEUED;
        success[p] := true;
      else
        clear_tentative(next_tentative[p]);
        failure[p] := true;
      end;
    elsif in_reset[p] & tentative[p].state = T_OPEN then
      clear_tentative(next_tentative[p]);
      failure[p] := true;
    end;
    if frame_end[p].valid then
      next_owner[p] := O_NONE;
    end;
  end;

  -- held copies follow the other port's tentative copy
  for p: port_t do
    x := other(p);
    if !in_reset[p] then
      if success[x] & (next_held[p].state = H_WAIT | next_held[p].state = H_DONE) then
        clear_held(next_held[p]);
        cancel[p] := true;
      elsif failure[x] & next_held[p].state = H_WAIT then
        assert next_tentative[p].state = T_FREE "tentative register busy at promotion";
        next_tentative[p].state := T_OPEN;
        next_tentative[p].stream := held[p].stream;
        next_tentative[p].seq := held[p].seq;
        next_owner[p] := O_TENTATIVE;
        clear_held(next_held[p]);
        release[p] := true;
      elsif failure[x] & next_held[p].state = H_DONE then
        next_held[p].state := H_QUEUED;
        release[p] := true;
      end;
    end;
  end;

  -- port resets
  for p: port_t do
    if in_reset[p] then
      if next_held[p].state = H_WAIT | next_held[p].state = H_DONE then
        clear_held(next_held[p]);
      end;
      next_owner[p] := O_NONE;
      clear_request(next_request[p]);
      release[p] := false;
      cancel[p] := false;
    end;
  end;

  -- window check and decision
  if slot_2.kind = S_LOOKUP then
    x := slot_2.port;
    y := other(x);
    if request[x].state = R_FLIGHT & !in_reset[x] then
      s := request[x].stream;
      n := request[x].seq;
      record_used := bypass(s);
      assert record_used = newest[s] "bypass: lookup decided against a stale record";
      assert request[x].age + 1 <= DECISION_BOUND "lookup decided too late";
      assert next_tentative[x].state = T_FREE "lookup while the port's own tentative register is busy";
      w := window_check(record_used, n);
      if w = W_LATE then
        v := DROP_LATE;
      elsif w = W_DUPLICATE then
        v := DROP_DUPLICATE;
      elsif next_held[x].state != H_FREE & next_held[x].stream = s & next_held[x].seq = n then
        v := DROP_DUPLICATE;
      elsif next_tentative[y].state = T_OPEN & next_tentative[y].stream = s & next_tentative[y].seq = n then
        v := HOLD;
      elsif next_tentative[y].state != T_FREE & next_tentative[y].stream = s & next_tentative[y].seq = n then
        v := DROP_DUPLICATE;
      elsif next_held[y].state != H_FREE & next_held[y].stream = s & next_held[y].seq = n then
        v := DROP_DUPLICATE;
      else
        v := ACCEPT;
      end;
      if v = ACCEPT then
        next_tentative[x].state := T_OPEN;
        next_tentative[x].stream := s;
        next_tentative[x].seq := n;
        next_owner[x] := O_TENTATIVE;
      elsif v = HOLD then
        assert next_held[x].state = H_FREE "hold while the held register is busy";
        next_held[x].state := H_WAIT;
        next_held[x].stream := s;
        next_held[x].seq := n;
        next_owner[x] := O_HELD;
      end;
      next_decision_valid[x] := true;
      next_decision[x] := v;
      clear_request(next_request[x]);
    end;
  end;

  -- commit merge, written in the next slot
  undefine next_access;
  next_access.enable := false;
  undefine next_slot;
  next_slot.kind := S_NONE;
  if slot_2.kind = S_COMMIT then
    x := slot_2.port;
    if slot_2.from_held then
      assert held[x].state = H_FLIGHT "commit data for a held register not in flight";
      s := held[x].stream;
      n := held[x].seq;
      clear_held(next_held[x]);
    else
      assert tentative[x].state = T_FLIGHT "commit data for a tentative register not in flight";
      s := tentative[x].stream;
      n := tentative[x].seq;
      clear_tentative(next_tentative[x]);
    end;
    record_used := bypass(s);
    assert record_used = newest[s] "bypass: commit merged into a stale record";
    assert window_check(record_used, n) != W_DUPLICATE "ownership: commit of a number already in the record";
    next_access.enable := true;
    next_access.write := true;
    next_access.address := s;
    next_access.data := merge(record_used, n);
    newest[s] := next_access.data;
    next_slot.kind := S_WRITE;
  end;

  -- arbiter: a merge owns the next slot for its write, then lookups, commits and SPI
  next_last_lookup := last_lookup;
  next_table_done := false;
  if slot_2.kind != S_COMMIT then
    granted := false;
    for p: port_t do
      eligible[p] := request[p].state = R_PENDING & !in_reset[p] & !own_commit_queued(p);
    end;
    if eligible[0] | eligible[1] then
      if eligible[0] & eligible[1] then
        winner := other(last_lookup);
      elsif eligible[0] then
        winner := 0;
      else
        winner := 1;
      end;
      next_last_lookup := winner;
      next_request[winner].state := R_FLIGHT;
      next_access.enable := true;
      next_access.write := false;
      next_access.address := request[winner].stream;
      next_slot.kind := S_LOOKUP;
      next_slot.port := winner;
      next_slot.from_held := false;
      granted := true;
    end;
    for p: port_t do
      if !granted & tentative[p].state = T_QUEUED then
        next_tentative[p].state := T_FLIGHT;
        next_access.enable := true;
        next_access.write := false;
        next_access.address := tentative[p].stream;
        next_slot.kind := S_COMMIT;
        next_slot.port := p;
        next_slot.from_held := false;
        granted := true;
      end;
    end;
    for p: port_t do
      if !granted & held[p].state = H_QUEUED then
        next_held[p].state := H_FLIGHT;
        next_access.enable := true;
        next_access.write := false;
        next_access.address := held[p].stream;
        next_slot.kind := S_COMMIT;
        next_slot.port := p;
        next_slot.from_held := true;
        granted := true;
      end;
    end;
    if granted & next_slot.kind = S_COMMIT then
      commit_wait := 0;
    end;
    if !granted & table_request & !table_done then
      next_access.enable := true;
      next_access.write := true;
      next_access.address := table_index;
      next_access.data := empty_record();
      newest[table_index] := empty_record();
      next_slot.kind := S_WRITE;
      next_table_done := true;
      granted := true;
    end;
  end;

  if !(slot_2.kind != S_COMMIT & next_slot.kind = S_COMMIT) then
    if exists p: port_t do tentative[p].state = T_QUEUED | held[p].state = H_QUEUED end then
      assert commit_wait < COMMIT_BOUND "queued commit starved";
      commit_wait := commit_wait + 1;
    else
      commit_wait := 0;
    end;
  end;

  -- lookup requests and frame ends are registered on arrival
  for p: port_t do
    if next_request[p].state != R_IDLE then
      next_request[p].age := next_request[p].age + 1;
    end;
    if is_lookup(input[p]) then
      assert request[p].state = R_IDLE "second lookup before a decision";
      next_request[p].state := R_PENDING;
      next_request[p].stream := lookup_stream(input[p]);
      next_request[p].seq := lookup_seq(input[p]);
      next_request[p].age := 1;
    end;
  end;

  -- rx_frame and the DMA channel see this cycle's outputs
  for p: port_t do
    if !in_reset[p] then
      if decision_valid[p] then
        assert environment[p].phase = P_WAIT "decision for a port that has no lookup outstanding";
        if decision[p] = ACCEPT then
          environment[p].phase := P_OPEN;
        elsif decision[p] = HOLD then
          assert environment[p].dma = D_NONE "hold while the DMA channel still stalls on a held copy";
          environment[p].phase := P_OPEN;
          environment[p].dma := D_ARRIVING;
        else
          environment[p].phase := P_IDLE;
        end;
      end;
      if held_release[p] | held_cancel[p] then
        assert environment[p].dma != D_NONE "release or cancel without a held copy";
        assert !(held_release[p] & held_cancel[p]) "release and cancel together";
        environment[p].dma := D_NONE;
      end;
      if input[p] = 1 | input[p] = 2 then
        environment[p].phase := P_IDLE;
        if environment[p].dma = D_ARRIVING then
          environment[p].dma := D_ENDED;
        end;
      end;
      if is_lookup(input[p]) then
        environment[p].phase := P_WAIT;
      end;
      if environment[p].phase = P_RESET then
        environment[p].phase := P_IDLE;
      end;
    else
      environment[p].phase := P_RESET;
      environment[p].dma := D_NONE;
    end;
  end;
  if table_done then
    table_request := false;
    undefine table_index;
  end;
  if !table_request & spi_input > 0 then
    table_request := true;
    table_index := spi_input - 1;
  end;

  -- SRAM: read data is valid in the second cycle after the request
  if slot_1.kind = S_LOOKUP | slot_1.kind = S_COMMIT then
    read_data := sram_out;
  else
    undefine read_data;
  end;
  if access.enable & !access.write then
    sram_out := sram[access.address];
  else
    undefine sram_out;
  end;
  if access.enable & access.write then
    sram[access.address] := access.data;
    write_1 := access;
  else
    undefine write_1;
    write_1.enable := false;
  end;

  -- register update
  slot_2 := slot_1;
  slot_1 := slot_0;
  slot_0 := next_slot;
  access := next_access;
  last_lookup := next_last_lookup;
  table_done := next_table_done;
  for p: port_t do
    tentative[p] := next_tentative[p];
    held[p] := next_held[p];
    owner[p] := next_owner[p];
    request[p] := next_request[p];
    decision_valid[p] := next_decision_valid[p];
    if next_decision_valid[p] then
      decision[p] := next_decision[p];
    else
      undefine decision[p];
    end;
    held_release[p] := release[p];
    held_cancel[p] := cancel[p];
    frame_end[p].valid := (input[p] = 1 | input[p] = 2);
    if frame_end[p].valid then
      frame_end[p].good := input[p] = 1;
    else
      undefine frame_end[p].good;
    end;
  end;
end;

startstate "reset"
begin
  for p: port_t do
    clear_request(request[p]);
    frame_end[p].valid := false;
    undefine frame_end[p].good;
    clear_tentative(tentative[p]);
    clear_held(held[p]);
    owner[p] := O_NONE;
    decision_valid[p] := false;
    undefine decision[p];
    held_release[p] := false;
    held_cancel[p] := false;
    environment[p].phase := P_IDLE;
    environment[p].dma := D_NONE;
  end;
  last_lookup := 1;
  for s: stream_t do
    sram[s] := empty_record();
    newest[s] := empty_record();
  end;
  undefine sram_out;
  undefine read_data;
  undefine access;
  access.enable := false;
  undefine write_1;
  write_1.enable := false;
  undefine slot_0;
  slot_0.kind := S_NONE;
  undefine slot_1;
  slot_1.kind := S_NONE;
  undefine slot_2;
  slot_2.kind := S_NONE;
  table_done := false;
  table_request := false;
  undefine table_index;
  commit_wait := 0;
end;

ruleset input_a: input_t; input_b: input_t; spi_input: spi_input_t do
  rule "cycle"
    input_legal(0, input_a) & input_legal(1, input_b) & (spi_input = 0 | !table_request)
  ==>
  begin
    cycle(input_a, input_b, spi_input);
  end;
end;

invariant "lookup waits within its bound"
  forall p: port_t do
    request[p].state != R_IDLE -> request[p].age <= DECISION_BOUND - 1
  end;

invariant "held copy pairs with a tentative copy"
  forall p: port_t do
    (held[p].state = H_WAIT | held[p].state = H_DONE) ->
      (tentative[other(p)].state = T_OPEN
       & tentative[other(p)].stream = held[p].stream
       & tentative[other(p)].seq = held[p].seq)
  end;

-- paths that must be reached
cover "hold decided"
  exists p: port_t do decision_valid[p] & decision[p] = HOLD end;
cover "held copy promoted while arriving"
  exists p: port_t do held_release[p] & environment[p].dma = D_ARRIVING end;
cover "held copy committed from the held register"
  exists p: port_t do held[p].state = H_FLIGHT end;
cover "lookup waits for its own held commit"
  exists p: port_t do request[p].state = R_PENDING & held[p].state = H_QUEUED end;
cover "check takes the write in progress"
  slot_2.kind = S_LOOKUP & access.enable & access.write
  & request[slot_2.port].state = R_FLIGHT & access.address = request[slot_2.port].stream;
cover "check takes the previous write"
  slot_2.kind = S_LOOKUP & write_1.enable
  & request[slot_2.port].state = R_FLIGHT & write_1.address = request[slot_2.port].stream;
cover "merge takes the previous write"
  slot_2.kind = S_COMMIT & write_1.enable & !slot_2.from_held
  & tentative[slot_2.port].state = T_FLIGHT & write_1.address = tentative[slot_2.port].stream;
cover "decision at the worst case"
  slot_2.kind = S_LOOKUP & request[slot_2.port].state = R_FLIGHT & request[slot_2.port].age = 6;
cover "lookup killed by a port reset"
  exists p: port_t do slot_2.kind = S_LOOKUP & slot_2.port = p & request[p].state = R_IDLE end;
