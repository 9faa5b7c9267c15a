const
  STRIPE_COUNT: 2;
  SLOT_COUNT: 1;
  SLICE_COUNT: 2;
  VERSION_COUNT: 8;
  HALF: 4;
  DEPTH: 3;
  PLACE_COUNT: 4;
  DATA_COUNT: 8;
  START_VERSION: 6;
  BUDGET: 4;
  RESETS: 1;
  INGRESS_DEPTH: 2;
  PIPE_DEPTH: 2;
  RECORD_DEPTH: 2;
  FOLD_DEPTH: 2;

  -- 0 is the specified engine, others put back one known fault
  FAULT: 0;

type
  stripe_t: scalarset(STRIPE_COUNT);
  slot_t: scalarset(SLOT_COUNT);
  slice_t: 0..SLICE_COUNT-1;
  version_t: 0..VERSION_COUNT-1;
  distance_t: 0..VERSION_COUNT-1;
  place_t: 0..PLACE_COUNT-1;
  data_t: 0..DATA_COUNT-1;
  budget_t: 0..BUDGET;

  kind_t: enum { UPDATE, COMMIT, ENTRY_WRITE, MBIST_WINDOW0, MBIST_WINDOW1, MBIST_HOLD };
  status_t: enum { APPLIED, STALE, BEYOND, FULL, BUSY, DUPLICATE };
  op_t: enum { OP_ACCUMULATE, OP_FOLD, OP_RECORD };

  packet_t: record
    kind: kind_t;
    stripe: stripe_t;
    version: version_t;
  end;

  -- one decided packet in the in-order pipeline behind the decision
  item_t: record
    op: op_t;
    kind: kind_t;
    stripe: stripe_t;
    slot: slot_t;
    version: version_t;
    status: status_t;
    reference: data_t;
  end;

  record_t: record
    kind: kind_t;
    stripe: stripe_t;
    version: version_t;
    status: status_t;
    waiting: boolean;
  end;

  place_entry_t: record
    busy: boolean;
    version: version_t;
    commit: boolean;
  end;

  slot_entry_t: record
    open: boolean;
    stripe: stripe_t;
    expected: version_t;
    folding: boolean;
    place: array [place_t] of place_entry_t;
  end;

  fold_t: record
    slot: slot_t;
    stripe: stripe_t;
    version: version_t;
    reference: data_t;
  end;

  replay_t: record
    active: boolean;
    requested: boolean;
    slot: slot_t;
    version: version_t;
    commit: boolean;
  end;

  hold_reply_t: record
    valid: boolean;
    slot: slot_t;
    version: version_t;
    commit: boolean;
  end;

  memory_message_t: record
    valid: boolean;
    stripe: stripe_t;
    value: data_t;
    reference: data_t;
  end;

var
  -- host
  sent: budget_t;
  resets_left: 0..RESETS;
  ingress: array [0..INGRESS_DEPTH-1] of packet_t;
  ingress_count: 0..INGRESS_DEPTH;
  outstanding: array [stripe_t] of array [version_t] of 0..BUDGET+2;
  config_outstanding: 0..BUDGET+2;

  -- ordering unit, one window copy per modelled slice
  window: array [slice_t] of array [stripe_t] of version_t;
  slot: array [slot_t] of slot_entry_t;
  replay: replay_t;
  hold_reply: hold_reply_t;
  mbist_active: boolean;
  mbist_kind: kind_t;

  -- pipeline and accumulator
  pipe: array [0..PIPE_DEPTH-1] of item_t;
  pipe_count: 0..PIPE_DEPTH;
  line: array [slot_t] of data_t;
  line_used: array [slot_t] of boolean;
  line_owner: array [slot_t] of stripe_t;

  -- fold lane, finish register
  fold_queue: array [0..FOLD_DEPTH-1] of fold_t;
  fold_count: 0..FOLD_DEPTH;
  finish_pending: boolean;
  finish_slot: slot_t;
  finish_version: version_t;

  -- memory stage and memory
  request_queue: array [0..FOLD_DEPTH-1] of stripe_t;
  request_count: 0..FOLD_DEPTH;
  writing: array [stripe_t] of boolean;
  read_request: memory_message_t;
  read_data: memory_message_t;
  write_request: memory_message_t;
  memory: array [stripe_t] of data_t;

  -- completion queue
  records: array [0..RECORD_DEPTH-1] of record_t;
  record_count: 0..RECORD_DEPTH;

  -- ghost state
  decided: array [stripe_t] of data_t;
  accumulated_next: array [stripe_t] of version_t;

-- helpers

function distance(version: version_t; expected: version_t): distance_t;
begin
  return (version + VERSION_COUNT - expected) % VERSION_COUNT;
end;

function next_version(version: version_t): version_t;
begin
  return (version + 1) % VERSION_COUNT;
end;

function credit_available(): boolean;
begin
  return record_count + pipe_count < RECORD_DEPTH & pipe_count < PIPE_DEPTH;
end;

-- no open slot, and every fold write accepted
function engine_idle(): boolean;
begin
  return (forall k: slot_t do !slot[k].open endforall)
       & fold_count = 0 & !finish_pending & request_count = 0
       & (forall s: stripe_t do !writing[s] endforall)
       & !replay.active;
end;

-- open only for a commit waiting for its fold
function folding_only(k: slot_t): boolean;
begin
  return slot[k].open & slot[k].folding
       & forall p: place_t do
           !slot[k].place[p].busy | slot[k].place[p].version = slot[k].expected
         endforall;
end;

-- a packet that needs a new slot while every slot is open waits if one of
-- them only folds
function waits_for_slot(packet: packet_t): boolean;
begin
  if packet.kind != UPDATE & packet.kind != COMMIT then
    return false;
  endif;
  if exists k: slot_t do slot[k].open & slot[k].stripe = packet.stripe endexists then
    return false;
  endif;
  if exists k: slot_t do !slot[k].open endexists then
    return false;
  endif;
  if distance(packet.version, window[0][packet.stripe]) >= HALF
     | distance(packet.version, window[0][packet.stripe]) > DEPTH then
    return false;
  endif;
  return FAULT = 6 | exists k: slot_t do folding_only(k) endexists;
end;

function held_count(): 0..SLOT_COUNT*PLACE_COUNT;
var
  n: 0..SLOT_COUNT*PLACE_COUNT;
begin
  n := 0;
  for k: slot_t do
    for p: place_t do
      if slot[k].place[p].busy then
        n := n + 1;
      endif;
    endfor;
  endfor;
  return n;
end;

function outstanding_total(): 0..255;
var
  n: 0..255;
begin
  n := config_outstanding;
  for s: stripe_t do
    for v: version_t do
      n := n + outstanding[s][v];
    endfor;
  endfor;
  return n;
end;

function drained(): boolean;
begin
  return ingress_count = 0 & pipe_count = 0 & record_count = 0
       & fold_count = 0 & !finish_pending & request_count = 0
       & (forall s: stripe_t do !writing[s] endforall)
       & !replay.active & !hold_reply.valid
       & !read_request.valid & !read_data.valid & !write_request.valid
       & !mbist_active;
end;

-- the review's first rule, where a copy waited for its place to clear
function copy_of_held(packet: packet_t): boolean;
begin
  if packet.kind != UPDATE & packet.kind != COMMIT then
    return false;
  endif;
  return exists k: slot_t do
    slot[k].open & slot[k].stripe = packet.stripe
    & slot[k].place[packet.version % PLACE_COUNT].busy
  endexists;
end;

procedure clear_slot(k: slot_t);
begin
  slot[k].open := false;
  undefine slot[k].stripe;
  undefine slot[k].expected;
  slot[k].folding := false;
  for p: place_t do
    slot[k].place[p].busy := false;
    undefine slot[k].place[p].version;
    undefine slot[k].place[p].commit;
  endfor;
end;

procedure push_item(op: op_t; kind: kind_t; stripe: stripe_t; k: slot_t;
                    version: version_t; status: status_t; reference: data_t);
begin
  assert pipe_count < PIPE_DEPTH "pipeline overrun";
  pipe[pipe_count].op := op;
  pipe[pipe_count].kind := kind;
  pipe[pipe_count].stripe := stripe;
  pipe[pipe_count].slot := k;
  pipe[pipe_count].version := version;
  pipe[pipe_count].status := status;
  pipe[pipe_count].reference := reference;
  pipe_count := pipe_count + 1;
end;

-- a packet that only returns a record carries no slot
procedure push_record_item(kind: kind_t; status: status_t; packet: packet_t);
begin
  assert pipe_count < PIPE_DEPTH "pipeline overrun";
  pipe[pipe_count].op := OP_RECORD;
  pipe[pipe_count].kind := kind;
  pipe[pipe_count].status := status;
  if kind = UPDATE | kind = COMMIT | kind = ENTRY_WRITE then
    pipe[pipe_count].stripe := packet.stripe;
    pipe[pipe_count].version := packet.version;
  endif;
  pipe_count := pipe_count + 1;
end;

procedure push_record(kind: kind_t; stripe: stripe_t; version: version_t;
                      status: status_t; waiting: boolean);
begin
  assert record_count < RECORD_DEPTH "completion queue overrun";
  records[record_count].kind := kind;
  records[record_count].stripe := stripe;
  records[record_count].version := version;
  records[record_count].status := status;
  records[record_count].waiting := waiting;
  record_count := record_count + 1;
end;

procedure push_config_record(kind: kind_t; status: status_t);
begin
  assert record_count < RECORD_DEPTH "completion queue overrun";
  records[record_count].kind := kind;
  records[record_count].status := status;
  records[record_count].waiting := false;
  record_count := record_count + 1;
end;

-- a commit at the head of its stripe is parked in its place and folded;
-- the stripe keeps its expected version until the fold finishes
procedure park(k: slot_t; version: version_t);
var
  s: stripe_t;
begin
  s := slot[k].stripe;
  assert version = slot[k].expected "parked out of order";
  decided[s] := (decided[s] + 1) % DATA_COUNT;
  slot[k].folding := true;
  slot[k].place[version % PLACE_COUNT].busy := true;
  slot[k].place[version % PLACE_COUNT].version := version;
  slot[k].place[version % PLACE_COUNT].commit := true;

  assert fold_count < FOLD_DEPTH "fold queue overrun";
  fold_queue[fold_count].slot := k;
  fold_queue[fold_count].stripe := s;
  fold_queue[fold_count].version := version;
  fold_queue[fold_count].reference := decided[s];
  fold_count := fold_count + 1;
  assert request_count < FOLD_DEPTH "fold request queue overrun";
  request_queue[request_count] := s;
  request_count := request_count + 1;
end;

-- version E has been applied: E + 1 held is replayed, or parked straight
-- from its place when it is a commit; a fold's finish closes the slot
-- when nothing later is held
procedure follow(k: slot_t; finish: boolean);
var
  s: stripe_t;
  e: version_t;
  p: place_t;
begin
  s := slot[k].stripe;
  e := slot[k].expected;
  p := e % PLACE_COUNT;
  if slot[k].place[p].busy & slot[k].place[p].version = e then
    if slot[k].place[p].commit then
      slot[k].place[p].busy := false;
      undefine slot[k].place[p].version;
      undefine slot[k].place[p].commit;
      park(k, e);
    else
      replay.active := true;
      replay.requested := false;
      replay.slot := k;
      replay.version := e;
      replay.commit := false;
    endif;
  elsif finish & !(exists q: place_t do slot[k].place[q].busy endexists) then
    for c: slice_t do
      window[c][s] := e;
    endfor;
    clear_slot(k);
  endif;
end;

-- a plain update is applied when it is decided
procedure apply(k: slot_t; version: version_t);
var
  s: stripe_t;
begin
  s := slot[k].stripe;
  assert version = slot[k].expected "applied out of order";
  decided[s] := (decided[s] + 1) % DATA_COUNT;
  slot[k].expected := next_version(version);
  push_item(OP_ACCUMULATE, UPDATE, s, k, version, APPLIED, decided[s]);
  follow(k, false);
end;

procedure zero_windows(kind: kind_t);
begin
  for c: slice_t do
    for s: stripe_t do
      if FAULT = 4 then
        if (kind = MBIST_WINDOW0 & c = 0) | (kind = MBIST_WINDOW1 & c = 1) then
          window[c][s] := 0;
        endif;
      else
        window[c][s] := 0;
      endif;
    endfor;
  endfor;
  for s: stripe_t do
    accumulated_next[s] := 0;
  endfor;
end;

-- start

startstate "reset"
begin
  sent := 0;
  resets_left := RESETS;
  for i: 0..INGRESS_DEPTH-1 do
    undefine ingress[i];
  endfor;
  ingress_count := 0;
  for s: stripe_t do
    for v: version_t do
      outstanding[s][v] := 0;
    endfor;
    for c: slice_t do
      window[c][s] := START_VERSION;
    endfor;
    memory[s] := 0;
    decided[s] := 0;
    accumulated_next[s] := START_VERSION;
  endfor;
  config_outstanding := 0;
  for k: slot_t do
    clear_slot(k);
    line[k] := 0;
    line_used[k] := false;
    undefine line_owner[k];
  endfor;
  undefine replay;
  replay.active := false;
  undefine hold_reply;
  hold_reply.valid := false;
  mbist_active := false;
  undefine mbist_kind;
  undefine pipe;
  pipe_count := 0;
  undefine fold_queue;
  fold_count := 0;
  finish_pending := false;
  undefine finish_slot;
  undefine finish_version;
  undefine request_queue;
  request_count := 0;
  for s: stripe_t do
    writing[s] := false;
  endfor;
  undefine read_request;
  read_request.valid := false;
  undefine read_data;
  read_data.valid := false;
  undefine write_request;
  write_request.valid := false;
  undefine records;
  record_count := 0;
end;

-- host

ruleset s: stripe_t; v: version_t; commit: boolean do
  rule "host sends an update"
    sent < BUDGET & ingress_count < INGRESS_DEPTH
    & (distance(v, START_VERSION) <= 4 | distance(v, START_VERSION) = VERSION_COUNT - 1)
  ==>
  begin
    ingress[ingress_count].kind := (commit ? COMMIT : UPDATE);
    ingress[ingress_count].stripe := s;
    ingress[ingress_count].version := v;
    ingress_count := ingress_count + 1;
    sent := sent + 1;
    outstanding[s][v] := outstanding[s][v] + 1;
  end;
endruleset;

ruleset s: stripe_t; v: version_t do
  rule "host writes a window entry"
    sent < BUDGET & ingress_count < INGRESS_DEPTH
    & (v = START_VERSION | v = (START_VERSION + 4) % VERSION_COUNT)
  ==>
  begin
    ingress[ingress_count].kind := ENTRY_WRITE;
    ingress[ingress_count].stripe := s;
    ingress[ingress_count].version := v;
    ingress_count := ingress_count + 1;
    sent := sent + 1;
    config_outstanding := config_outstanding + 1;
  end;
endruleset;

ruleset kind: kind_t do
  rule "host starts MBIST"
    sent < BUDGET & ingress_count < INGRESS_DEPTH
    & (kind = MBIST_WINDOW0 | kind = MBIST_WINDOW1 | kind = MBIST_HOLD)
  ==>
  begin
    ingress[ingress_count].kind := kind;
    undefine ingress[ingress_count].stripe;
    undefine ingress[ingress_count].version;
    ingress_count := ingress_count + 1;
    sent := sent + 1;
    config_outstanding := config_outstanding + 1;
  end;
endruleset;

-- once the budget is spent, the host sends the version a stalled stripe
-- waits for, as a commit, so that every held version can drain
ruleset k: slot_t do
  rule "host sends the missing version"
    sent = BUDGET & drained() & slot[k].open
    & exists p: place_t do slot[k].place[p].busy endexists
  ==>
  var
    s: stripe_t;
    v: version_t;
  begin
    s := slot[k].stripe;
    v := slot[k].expected;
    ingress[0].kind := COMMIT;
    ingress[0].stripe := s;
    ingress[0].version := v;
    ingress_count := 1;
    outstanding[s][v] := outstanding[s][v] + 1;
  end;
endruleset;

rule "host takes a record"
  record_count > 0 & !records[0].waiting
==>
var
  r: record_t;
begin
  r := records[0];
  for i: 0..RECORD_DEPTH-2 do
    if i + 1 < record_count then
      records[i] := records[i+1];
    else
      undefine records[i];
    endif;
  endfor;
  undefine records[RECORD_DEPTH-1];
  record_count := record_count - 1;
  if r.kind = UPDATE | r.kind = COMMIT then
    if outstanding[r.stripe][r.version] = 0 then
      error "record for a packet that is not outstanding";
    endif;
    outstanding[r.stripe][r.version] := outstanding[r.stripe][r.version] - 1;
  else
    if config_outstanding = 0 then
      error "configuration record not expected";
    endif;
    config_outstanding := config_outstanding - 1;
  endif;
end;

-- reset in mid-traffic: everything in flight is dropped without a record,
-- and writes that memory had not accepted are not made
rule "reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  undefine ingress;
  ingress_count := 0;
  for s: stripe_t do
    for v: version_t do
      outstanding[s][v] := 0;
    endfor;
    for c: slice_t do
      window[c][s] := 0;
    endfor;
    decided[s] := memory[s];
    accumulated_next[s] := 0;
  endfor;
  config_outstanding := 0;
  for k: slot_t do
    clear_slot(k);
    line[k] := 0;
    line_used[k] := false;
    undefine line_owner[k];
  endfor;
  undefine replay;
  replay.active := false;
  undefine hold_reply;
  hold_reply.valid := false;
  mbist_active := false;
  undefine mbist_kind;
  undefine pipe;
  pipe_count := 0;
  undefine fold_queue;
  fold_count := 0;
  finish_pending := false;
  undefine finish_slot;
  undefine finish_version;
  undefine request_queue;
  request_count := 0;
  for s: stripe_t do
    writing[s] := false;
  endfor;
  undefine read_request;
  read_request.valid := false;
  undefine read_data;
  read_data.valid := false;
  undefine write_request;
  write_request.valid := false;
  undefine records;
  record_count := 0;
end;

-- ordering unit

rule "decide an ingress packet"
  ingress_count > 0 & !replay.active & !mbist_active & credit_available()
  & !(FAULT = 1 & copy_of_held(ingress[0]))
  & !waits_for_slot(ingress[0])
==>
var
  packet: packet_t;
  found: boolean;
  k: slot_t;
  free: boolean;
  f: slot_t;
  e: version_t;
  d: distance_t;
  p: place_t;
begin
  packet := ingress[0];
  for i: 0..INGRESS_DEPTH-2 do
    if i + 1 < ingress_count then
      ingress[i] := ingress[i+1];
    else
      undefine ingress[i];
    endif;
  endfor;
  undefine ingress[INGRESS_DEPTH-1];
  ingress_count := ingress_count - 1;

  switch packet.kind
  case UPDATE, COMMIT:
    found := false;
    free := false;
    for j: slot_t do
      if slot[j].open then
        if slot[j].stripe = packet.stripe then
          found := true;
          k := j;
        endif;
      else
        free := true;
        f := j;
      endif;
    endfor;
    if found then
      e := slot[k].expected;
    else
      e := window[0][packet.stripe];
    endif;
    d := distance(packet.version, e);
    p := packet.version % PLACE_COUNT;

    if d >= HALF then
      push_record_item(packet.kind, STALE, packet);
    elsif d > DEPTH then
      push_record_item(packet.kind, BEYOND, packet);
    elsif found & slot[k].place[p].busy & slot[k].place[p].version = packet.version then
      push_record_item(packet.kind, DUPLICATE, packet);
    elsif found & replay.active & replay.slot = k & replay.version = packet.version then
      push_record_item(packet.kind, DUPLICATE, packet);
    elsif found & slot[k].folding & d = 0 & FAULT != 5 then
      push_record_item(packet.kind, DUPLICATE, packet);
    elsif !found & !free then
      push_record_item(packet.kind, FULL, packet);
    else
      if !found then
        slot[f].open := true;
        slot[f].stripe := packet.stripe;
        slot[f].expected := e;
        slot[f].folding := false;
        k := f;
      endif;
      if d = 0 & packet.kind = COMMIT then
        if slot[k].place[p].busy then
          error "hold place taken by another version";
        endif;
        park(k, packet.version);
      elsif d = 0 then
        apply(k, packet.version);
      else
        if slot[k].place[p].busy then
          error "hold place taken by another version";
        endif;
        slot[k].place[p].busy := true;
        slot[k].place[p].version := packet.version;
        slot[k].place[p].commit := packet.kind = COMMIT;
      endif;
    endif;

  case ENTRY_WRITE:
    if engine_idle() then
      for c: slice_t do
        window[c][packet.stripe] := packet.version;
      endfor;
      accumulated_next[packet.stripe] := packet.version;
      push_record_item(packet.kind, APPLIED, packet);
    else
      push_record_item(packet.kind, BUSY, packet);
    endif;

  else
    if engine_idle() then
      mbist_active := true;
      mbist_kind := packet.kind;
    else
      push_record_item(packet.kind, BUSY, packet);
    endif;
  endswitch;
end;

-- MBIST owns the macros until its record; ingress waits meanwhile
rule "MBIST run ends"
  mbist_active & record_count + pipe_count < RECORD_DEPTH
==>
begin
  if mbist_kind != MBIST_HOLD then
    zero_windows(mbist_kind);
  endif;
  push_config_record(mbist_kind, APPLIED);
  mbist_active := false;
  undefine mbist_kind;
end;

-- replay entry

rule "replay reads its hold place"
  replay.active & !replay.requested & !hold_reply.valid
==>
var
  p: place_t;
begin
  p := replay.version % PLACE_COUNT;
  replay.requested := true;
  hold_reply.valid := true;
  hold_reply.slot := replay.slot;
  hold_reply.version := slot[replay.slot].place[p].version;
  hold_reply.commit := slot[replay.slot].place[p].commit;
end;

rule "replay applies the held version"
  hold_reply.valid & credit_available()
==>
var
  k: slot_t;
  v: version_t;
  commit: boolean;
begin
  if !replay.active | !replay.requested | hold_reply.slot != replay.slot
     | hold_reply.version != replay.version then
    error "hold data not expected";
  endif;
  k := replay.slot;
  v := replay.version;
  commit := hold_reply.commit;
  undefine hold_reply;
  hold_reply.valid := false;
  undefine replay;
  replay.active := false;

  if commit then
    error "held commit replayed instead of parked";
  endif;

  -- the place is free once its last beat has been read
  slot[k].place[v % PLACE_COUNT].busy := false;
  undefine slot[k].place[v % PLACE_COUNT].version;
  undefine slot[k].place[v % PLACE_COUNT].commit;
  apply(k, v);
end;

-- accumulator, in decision order

rule "accumulate or return a record"
  pipe_count > 0
==>
var
  item: item_t;
begin
  item := pipe[0];
  for i: 0..PIPE_DEPTH-2 do
    if i + 1 < pipe_count then
      pipe[i] := pipe[i+1];
    else
      undefine pipe[i];
    endif;
  endfor;
  undefine pipe[PIPE_DEPTH-1];
  pipe_count := pipe_count - 1;

  if item.op = OP_ACCUMULATE then
    if line_used[item.slot] & line_owner[item.slot] != item.stripe then
      error "accumulator line shared by two stripes";
    endif;
    assert item.version = accumulated_next[item.stripe] "accumulated out of version order";
    accumulated_next[item.stripe] := next_version(item.version);
    line[item.slot] := (line[item.slot] + 1) % DATA_COUNT;
    line_used[item.slot] := true;
    line_owner[item.slot] := item.stripe;
    push_record(item.kind, item.stripe, item.version, APPLIED, false);
  elsif item.kind = UPDATE | item.kind = COMMIT then
    push_record(item.kind, item.stripe, item.version, item.status, false);
  else
    push_config_record(item.kind, item.status);
  endif;
end;

-- fold lane: the head commit's pass reads its place, adds its own delta
-- to the line, XORs the memory data, writes the result and leaves the
-- line zero; it goes only after every accumulation of its stripe decided
-- before it, and while the finish register is free

rule "fold pass"
  fold_count > 0 & read_data.valid & !write_request.valid
  & record_count + pipe_count < RECORD_DEPTH
  & !finish_pending
  & (FAULT = 7 | !exists i: 0..PIPE_DEPTH-1 do
       i < pipe_count & pipe[i].op = OP_ACCUMULATE & pipe[i].stripe = fold_queue[0].stripe
     endexists)
==>
var
  fold: fold_t;
  p: place_t;
begin
  fold := fold_queue[0];
  for i: 0..FOLD_DEPTH-1 do
    if i + 1 < fold_count then
      fold_queue[i] := fold_queue[i+1];
    else
      undefine fold_queue[i];
    endif;
  endfor;
  fold_count := fold_count - 1;

  if read_data.stripe != fold.stripe then
    error "read data of another stripe";
  endif;
  p := fold.version % PLACE_COUNT;
  if !slot[fold.slot].open | slot[fold.slot].stripe != fold.stripe
     | !slot[fold.slot].place[p].busy | slot[fold.slot].place[p].version != fold.version then
    error "fold of a place that does not hold its commit";
  endif;
  if line_used[fold.slot] & line_owner[fold.slot] != fold.stripe then
    error "accumulator line shared by two stripes";
  endif;
  assert fold.version = accumulated_next[fold.stripe] "accumulated out of version order";
  accumulated_next[fold.stripe] := next_version(fold.version);

  write_request.valid := true;
  write_request.stripe := fold.stripe;
  write_request.value := (read_data.value + line[fold.slot] + 1) % DATA_COUNT;
  write_request.reference := fold.reference;
  undefine read_data;
  read_data.valid := false;
  line[fold.slot] := 0;
  line_used[fold.slot] := false;
  undefine line_owner[fold.slot];
  slot[fold.slot].place[p].busy := false;
  undefine slot[fold.slot].place[p].version;
  undefine slot[fold.slot].place[p].commit;
  push_record(COMMIT, fold.stripe, fold.version, APPLIED, true);

  finish_pending := true;
  finish_slot := fold.slot;
  finish_version := fold.version;
end;

-- the ordering unit takes the finish as it takes a decision: the commit
-- is applied, then the next held version is replayed or parked, or the
-- slot closes
rule "fold finishes"
  finish_pending
==>
var
  k: slot_t;
begin
  k := finish_slot;
  if !slot[k].open | !slot[k].folding | slot[k].expected != finish_version then
    error "finish for a slot that is not folding that commit";
  endif;
  finish_pending := false;
  undefine finish_slot;
  undefine finish_version;
  slot[k].folding := false;
  slot[k].expected := next_version(slot[k].expected);
  follow(k, true);
end;

-- memory stage: a fold reads only after every write of the same stripe's
-- earlier fold is accepted; folds of other stripes overlap

rule "issue fold read"
  request_count > 0 & !read_request.valid
  & (!writing[request_queue[0]] | FAULT = 3)
==>
begin
  read_request.valid := true;
  read_request.stripe := request_queue[0];
  writing[request_queue[0]] := true;
  for i: 0..FOLD_DEPTH-1 do
    if i + 1 < request_count then
      request_queue[i] := request_queue[i+1];
    else
      undefine request_queue[i];
    endif;
  endfor;
  request_count := request_count - 1;
end;

rule "memory returns read data"
  read_request.valid & !read_data.valid
==>
begin
  read_data.valid := true;
  read_data.stripe := read_request.stripe;
  read_data.value := memory[read_request.stripe];
  undefine read_data.reference;
  undefine read_request;
  read_request.valid := false;
end;

rule "memory accepts a fold write"
  write_request.valid
==>
var
  found: boolean;
begin
  memory[write_request.stripe] := write_request.value;
  if write_request.value != write_request.reference then
    error "memory fragment differs from the sum of applied deltas";
  endif;

  -- the oldest commit record may leave now
  found := false;
  for i: 0..RECORD_DEPTH-1 do
    if i < record_count & !found then
      if records[i].waiting then
        if records[i].stripe != write_request.stripe then
          error "fold write of another stripe than the waiting commit";
        endif;
        records[i].waiting := false;
        found := true;
      endif;
    endif;
  endfor;
  if !found then
    error "fold write accepted with no commit waiting";
  endif;
  writing[write_request.stripe] := false;
  undefine write_request;
  write_request.valid := false;
end;

-- properties

invariant "a slot belongs to one stripe"
  forall a: slot_t do forall b: slot_t do
    a = b | !slot[a].open | !slot[b].open | slot[a].stripe != slot[b].stripe
  endforall endforall;

invariant "a held place is within the window of its slot"
  forall k: slot_t do forall p: place_t do
    !slot[k].place[p].busy
    | slot[k].place[p].version % PLACE_COUNT = p
      & distance(slot[k].place[p].version, slot[k].expected) >= 1
      & distance(slot[k].place[p].version, slot[k].expected) <= DEPTH
    | replay.active & replay.slot = k & replay.version = slot[k].place[p].version
    | slot[k].folding & slot[k].place[p].version = slot[k].expected
  endforall endforall;

invariant "window copies of all slices agree"
  forall c: slice_t do forall s: stripe_t do
    window[c][s] = window[0][s]
  endforall endforall;

invariant "held versions are outstanding"
  forall k: slot_t do forall p: place_t do
    !slot[k].place[p].busy
    | outstanding[slot[k].stripe][slot[k].place[p].version] > 0
  endforall endforall;

liveness "all accepted work completes"
  drained() & outstanding_total() = held_count();

liveness "held versions drain once the missing version arrives"
  drained() & held_count() = 0 & outstanding_total() = 0;
