const
  STRIPE_COUNT: 3;
  SLOT_COUNT: 2;
  VERSION_COUNT: 8;
  HALF: 4;
  DEPTH: 3;
  PLACE_COUNT: 4;
  BEATS: 2;
  FRAGMENTS: 1;
  WRITES: BEATS * FRAGMENTS;
  DATA_COUNT: 4;
  START_VERSION: 6;
  BUDGET: 3;

  -- host versions from the start value minus one to plus five, or from
  -- the start value to plus one
  HOST_AHEAD: 5;
  ID_COUNT: 4;
  RECORD_CREDITS: 2;
  WRITE_CREDITS: 1;
  READ_LIMIT: 2;
  READ_ENTRIES: 1;
  DELTA_ENTRIES: 1;
  -- one fold of sums, as the ring of 8 sums is at L = 1
  SUM_BEATS: BEATS;
  REQUEST_DEPTH: SLOT_COUNT + 1;

  -- one packet of passes, as the 8 entries are at 8 beats
  APPLY_DEPTH: BEATS;

  -- cycles a finish waits before it stops S0, and the cycles that D1 and
  -- D2 then need to let it through
  FINISH_AGE: 2;
  FINISH_DRAIN: 3;

  -- a ready fold pass waits behind its own slot's passes in the apply
  -- queue and D2, and behind a waiting finish
  FOLD_WAIT_LIMIT: APPLY_DEPTH + 1 + FINISH_AGE + FINISH_DRAIN;

  -- 1 checks the liveness properties, which only a smaller run can afford
  CHECK_LIVENESS: 0;

  -- 1 lets the host cut one packet short after its first beat, as in_last
  -- does at the host
  CUT: 1;

  -- 0 is the specified pipeline, others put back one known fault
  FAULT: 0;

type
  stripe_t: scalarset(STRIPE_COUNT);
  slot_t: 0..SLOT_COUNT-1;
  version_t: 0..VERSION_COUNT-1;
  distance_t: 0..VERSION_COUNT-1;
  place_t: 0..PLACE_COUNT-1;
  beat_t: 0..BEATS-1;
  fragment_t: 0..FRAGMENTS-1;
  data_t: 0..DATA_COUNT-1;
  id_t: 0..ID_COUNT-1;

  outcome_t: enum { APPLY, HOLD, PARK, REJECT };
  op_t: enum { OP_ACCUMULATE, OP_FOLD, OP_RECORD };

  packet_t: record
    stripe: stripe_t;
    version: version_t;
    commit: boolean;
  end;

  stage_t: record
    valid: boolean;
    replay: boolean;
    id: id_t;
    beat: beat_t;
    window_read: boolean;
    window_value: version_t;
    acted: boolean;
    cut: boolean;
  end;

  context_t: record
    live: boolean;
    outcome: outcome_t;
    slot: slot_t;
    written: 0..BEATS;
  end;

  op_record_t: record
    valid: boolean;
    op: op_t;
    id: id_t;
    slot: slot_t;
    beat: beat_t;
    last: boolean;
  end;

  place_entry_t: record
    busy: boolean;
    id: id_t;
  end;

  slot_entry_t: record
    open: boolean;
    stripe: stripe_t;
    expected: version_t;
    due: boolean;
    replaying: boolean;
    folding: boolean;
    place: array [place_t] of place_entry_t;
  end;

  replay_t: record
    active: boolean;
    slot: slot_t;
    id: id_t;
    beat: beat_t;
  end;

  read_entry_t: record
    id: id_t;
    fragment: fragment_t;
    beat: beat_t;
    value: data_t;
  end;

  sum_entry_t: record
    id: id_t;
    beat: beat_t;
    value: array [fragment_t] of data_t;
  end;

  write_entry_t: record
    id: id_t;
    fragment: fragment_t;
    beat: beat_t;
    value: data_t;
    last: boolean;
  end;

  record_entry_t: record
    id: id_t;
    commit: boolean;
  end;

var
  -- host and input
  packet: array [id_t] of packet_t;
  outstanding: array [id_t] of boolean;
  sent: 0..BUDGET;
  input_valid: boolean;
  input_id: id_t;
  input_beat: beat_t;
  -- the entering packet's next beat is a cut beat, which the top's ingress
  -- sends for a malformed beat after the first; nothing enters after it
  input_cut: boolean;
  cut_done: boolean;

  -- ordering pipeline
  s0: stage_t;
  d1: stage_t;
  d2: stage_t;
  apply_queue: array [0..APPLY_DEPTH-1] of op_record_t;
  apply_count: 0..APPLY_DEPTH;
  a0: op_record_t;
  a1: op_record_t;
  a2: op_record_t;
  context: array [id_t] of context_t;
  slot: array [slot_t] of slot_entry_t;
  window: array [stripe_t] of version_t;
  hold: array [slot_t] of array [place_t] of array [beat_t] of id_t;
  replay: replay_t;
  record_owed: boolean;
  owed_id: id_t;

  -- fold lane
  fold_queue: array [0..SLOT_COUNT-1] of id_t;
  fold_count: 0..SLOT_COUNT;
  lane_read: 0..BEATS;
  lane_passed: 0..BEATS;
  sums: array [0..SUM_BEATS-1] of sum_entry_t;
  sum_count: 0..SUM_BEATS;
  sum_reserved: 0..SUM_BEATS;
  write_fragment: fragment_t;
  finish_pending: boolean;
  finish_slot: slot_t;
  finish_id: id_t;
  finish_age: 0..FINISH_AGE + FINISH_DRAIN;

  -- accumulator
  line: array [slot_t] of array [fragment_t] of array [beat_t] of data_t;
  line_used: array [slot_t] of boolean;
  line_owner: array [slot_t] of stripe_t;

  -- top: fold requests, reads, writes
  request_queue: array [0..REQUEST_DEPTH-1] of id_t;
  request_count: 0..REQUEST_DEPTH;
  request_position: 0..WRITES-1;
  stripe_writing: array [stripe_t] of boolean;
  reads: array [0..READ_LIMIT-1] of read_entry_t;
  read_outstanding: 0..READ_LIMIT;
  read_fifo: array [0..READ_ENTRIES-1] of read_entry_t;
  read_count: 0..READ_ENTRIES;
  write_queue: array [0..WRITE_CREDITS-1] of write_entry_t;
  write_count: 0..WRITE_CREDITS;
  write_credit: 0..WRITE_CREDITS;
  memory: array [stripe_t] of array [fragment_t] of array [beat_t] of data_t;

  -- completion queue
  records: array [0..RECORD_CREDITS-1] of record_entry_t;
  record_count: 0..RECORD_CREDITS;
  record_credit: 0..RECORD_CREDITS;
  folds_written: 0..SLOT_COUNT + 1;

  -- ghost state
  expected_reference: array [stripe_t] of version_t;
  decided: array [stripe_t] of data_t;
  accumulated_next: array [stripe_t] of version_t;
  unfolded: array [stripe_t] of array [beat_t] of boolean;
  fold_version: array [stripe_t] of version_t;
  reference: array [id_t] of data_t;
  writes_left: array [id_t] of 0..WRITES;
  recorded_next: array [stripe_t] of version_t;
  fold_wait: 0..FOLD_WAIT_LIMIT;

  -- fold finishes less commit records in A2, per stripe, and the commit
  -- records that a decided packet must still see before its own
  finish_lead: array [stripe_t] of -1..2;
  commits_due: array [id_t] of -1..2;

  -- packets that a cut lets stay unfinished until reset: the cut packet,
  -- whose record is the top's malformed record, and the versions held when
  -- or after it came
  excused: array [id_t] of boolean;

-- helpers

function distance(version: version_t; expected: version_t): distance_t;
begin
  return (version + VERSION_COUNT - expected) % VERSION_COUNT;
end;

function next_version(version: version_t): version_t;
begin
  return (version + 1) % VERSION_COUNT;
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

function outstanding_count(): 0..ID_COUNT;
var
  n: 0..ID_COUNT;
begin
  n := 0;
  for i: id_t do
    if outstanding[i] then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- open only for a parked commit: no place busy but the commit's own
function folding_only(k: slot_t): boolean;
begin
  return slot[k].open & slot[k].folding
       & forall p: place_t do
           !slot[k].place[p].busy | p = slot[k].expected % PLACE_COUNT
         endforall;
end;

function drained(): boolean;
begin
  return !input_valid & !s0.valid & !d1.valid & !d2.valid
       & apply_count = 0 & !a0.valid & !a1.valid & !a2.valid & !replay.active
       & (forall k: slot_t do !slot[k].due & !slot[k].folding endforall)
       & fold_count = 0 & sum_count = 0 & !finish_pending
       & request_count = 0 & read_outstanding = 0 & read_count = 0
       & write_count = 0 & record_count = 0;
end;

-- a held or parked packet whose beats are still entering has written
-- only its first beats to the hold buffer
function beat_written(id: id_t; b: beat_t): boolean;
begin
  return !context[id].live | context[id].outcome = APPLY | context[id].written > b;
end;

-- FAULT 25 puts back release 2.2's fold read wait: for any packet of the
-- slot that D2 is still writing into the hold buffer, at any place
function slot_writing(k: slot_t; b: beat_t): boolean;
begin
  for i: id_t do
    if context[i].live then
      if (context[i].outcome = HOLD | context[i].outcome = PARK) & context[i].slot = k then
        if context[i].written < BEATS & context[i].written <= b then
          return true;
        endif;
      endif;
    endif;
  endfor;
  return false;
end;

-- a packet id that the host may give to a new packet
function id_free(i: id_t): boolean;
begin
  return !outstanding[i] & !context[i].live;
end;

-- the top issues the head request's next read
function read_can_issue(): boolean;
begin
  return request_count > 0 & read_outstanding < READ_LIMIT
       & (request_position != 0
          | !stripe_writing[packet[request_queue[0]].stripe] | FAULT = 7);
end;

procedure clear_stage(var stage: stage_t);
begin
  undefine stage;
  stage.valid := false;
end;

procedure clear_op(var op: op_record_t);
begin
  undefine op;
  op.valid := false;
end;

procedure free_place(k: slot_t; p: place_t);
begin
  slot[k].place[p].busy := false;
  undefine slot[k].place[p].id;
  for b: beat_t do
    undefine hold[k][p][b];
  endfor;
end;

procedure close_slot(k: slot_t);
begin
  slot[k].open := false;
  undefine slot[k].stripe;
  undefine slot[k].expected;
  slot[k].due := false;
  slot[k].replaying := false;
  slot[k].folding := false;
end;

-- a version is applied: a plain update when D2 decides it, a commit when
-- its fold finishes
procedure apply_version(k: slot_t; id: id_t);
var
  s: stripe_t;
begin
  s := packet[id].stripe;
  if packet[id].version != expected_reference[s] then
    error "version applied out of order";
  endif;
  expected_reference[s] := next_version(packet[id].version);
  slot[k].expected := next_version(packet[id].version);
end;

-- a commit at the head of its stripe is parked in its place: the stripe
-- folds and keeps its expected version until the fold finishes
procedure park(k: slot_t; id: id_t);
var
  s: stripe_t;
begin
  s := packet[id].stripe;
  slot[k].folding := true;
  if !context[id].live then
    context[id].live := true;
    context[id].written := BEATS;
  endif;
  context[id].outcome := PARK;
  context[id].slot := k;
  commits_due[id] := finish_lead[s];
  if FAULT = 15 then
    slot[k].expected := next_version(packet[id].version);
  endif;

  assert fold_count < SLOT_COUNT "fold queue overrun";
  fold_queue[fold_count] := id;
  fold_count := fold_count + 1;
  if request_count = REQUEST_DEPTH - 1 then
    cover "a slot has two fold requests in the top" true;
  endif;
  if request_count = REQUEST_DEPTH - 1 & FAULT = 14 then
    error "fold request queue of one entry per slot overrun";
  endif;
  assert request_count < REQUEST_DEPTH "fold request queue overrun";
  request_queue[request_count] := id;
  request_count := request_count + 1;

  decided[s] := (decided[s] + 1) % DATA_COUNT;
  reference[id] := decided[s];
  fold_version[s] := packet[id].version;
  for b: beat_t do
    unfolded[s][b] := true;
  endfor;
end;

-- version E has been applied: E + 1 held becomes due, or is parked when
-- it is a commit; true when it parks
function follow(k: slot_t): boolean;
var
  p: place_t;
  id: id_t;
begin
  p := slot[k].expected % PLACE_COUNT;
  if slot[k].place[p].busy then
    id := slot[k].place[p].id;
    if packet[id].version = slot[k].expected then
      if packet[id].commit then
        park(k, id);
        return true;
      else
        slot[k].due := true;
        if FAULT = 2 then
          slot[k].expected := next_version(slot[k].expected);
        endif;
      endif;
    endif;
  endif;
  return false;
end;

startstate "reset"
begin
  undefine packet;
  for i: id_t do
    outstanding[i] := false;
    undefine context[i];
    context[i].live := false;
  endfor;
  sent := 0;
  input_valid := false;
  undefine input_id;
  undefine input_beat;
  input_cut := false;
  cut_done := false;
  for i: id_t do
    excused[i] := false;
  endfor;

  clear_stage(s0);
  clear_stage(d1);
  clear_stage(d2);
  undefine apply_queue;
  apply_count := 0;
  clear_op(a0);
  clear_op(a1);
  clear_op(a2);
  for k: slot_t do
    undefine slot[k];
    slot[k].open := false;
    slot[k].due := false;
    slot[k].replaying := false;
    slot[k].folding := false;
    for p: place_t do
      slot[k].place[p].busy := false;
    endfor;
    for j: fragment_t do
      for b: beat_t do
        line[k][j][b] := 0;
      endfor;
    endfor;
    line_used[k] := false;
    undefine line_owner[k];
  endfor;
  undefine hold;
  undefine replay;
  replay.active := false;
  record_owed := false;
  undefine owed_id;

  undefine fold_queue;
  fold_count := 0;
  lane_read := 0;
  lane_passed := 0;
  undefine sums;
  sum_count := 0;
  sum_reserved := 0;
  write_fragment := 0;
  finish_pending := false;
  undefine finish_slot;
  undefine finish_id;
  finish_age := 0;
  fold_wait := 0;

  for s: stripe_t do
    window[s] := START_VERSION;
    expected_reference[s] := START_VERSION;
    accumulated_next[s] := START_VERSION;
    recorded_next[s] := START_VERSION;
    finish_lead[s] := 0;
    decided[s] := 0;
    stripe_writing[s] := false;
    for b: beat_t do
      unfolded[s][b] := false;
      for j: fragment_t do
        memory[s][j][b] := 0;
      endfor;
    endfor;
  endfor;
  undefine fold_version;
  undefine reference;
  undefine writes_left;
  undefine commits_due;

  undefine request_queue;
  request_count := 0;
  request_position := 0;
  undefine reads;
  read_outstanding := 0;
  undefine read_fifo;
  read_count := 0;
  undefine write_queue;
  write_count := 0;
  write_credit := WRITE_CREDITS;
  undefine records;
  record_count := 0;
  record_credit := RECORD_CREDITS;
  folds_written := 0;
end;

-- host: the next packet is chosen between cycles

ruleset s: stripe_t; v: version_t; commit: boolean; i: id_t do
  rule "host offers a packet"
    !input_valid & !cut_done & sent < BUDGET & id_free(i)
    & (forall j: id_t do j >= i | !id_free(j) endforall)
    & (distance(v, START_VERSION) <= HOST_AHEAD
       | distance(v, START_VERSION) = VERSION_COUNT - 1 & HOST_AHEAD = 5)
  ==>
  begin
    packet[i].stripe := s;
    packet[i].version := v;
    packet[i].commit := commit;
    outstanding[i] := true;
    sent := sent + 1;
    input_valid := true;
    input_id := i;
    input_beat := 0;
    input_cut := false;
  end;
endruleset;

-- the host cuts the entering packet short after its first beat
rule "host cuts the packet short"
  CUT = 1 & input_valid & input_beat != 0 & !input_cut & !cut_done
==>
begin
  input_cut := true;
end;

-- once the budget is spent, the host sends the version that a stripe with
-- held versions waits for, as a commit, whenever the engine is empty
ruleset k: slot_t; i: id_t do
  rule "host offers the missing version"
    !cut_done & sent = BUDGET & drained() & slot[k].open
    & (exists p: place_t do slot[k].place[p].busy endexists)
    & id_free(i) & (forall j: id_t do j >= i | !id_free(j) endforall)
  ==>
  begin
    packet[i].stripe := slot[k].stripe;
    packet[i].version := slot[k].expected;
    packet[i].commit := true;
    outstanding[i] := true;
    input_valid := true;
    input_id := i;
    input_beat := 0;
    input_cut := false;
  end;
endruleset;

-- one clock cycle; the environment chooses the handshakes
ruleset in_offer: boolean; ar_ready: boolean; r_valid: boolean;
        w_ready: boolean; cpl_ready: boolean do
  rule "clock"
    (in_offer -> input_valid)
    & (ar_ready -> read_can_issue())
    & (r_valid -> read_outstanding > 0 & read_count < READ_ENTRIES)
    & (w_ready -> write_count > 0)
    & (cpl_ready -> record_count > 0 & (!records[0].commit | folds_written > 0))
  ==>
  var
    s: stripe_t;
    k: slot_t;
    found: boolean;
    free: boolean;
    f: slot_t;
    e: version_t;
    d: distance_t;
    p: place_t;
    b: beat_t;
    j: fragment_t;
    id: id_t;
    first: boolean;
    last: boolean;
    waits: boolean;
    window_written: boolean;
    bank_written: boolean;
    written_bank: 0..1;
    bank_read: boolean;
    read_bank: 0..1;
    d2_decided: boolean;
    d2_finished: boolean;
    d2_requested: boolean;
    d2_op: boolean;
    d2_credit: boolean;
    credit_wait: boolean;
    issued: op_record_t;
    queued_before: 0..APPLY_DEPTH;
    own_queued: boolean;
    own_d2: boolean;
    finish_stop: boolean;
    d2_leaves: boolean;
    d1_leaves: boolean;
    s0_leaves: boolean;
    needs_a0: boolean;
    needs_record: boolean;
    fold_ready: boolean;
    fold_pass: boolean;
    fold_stripe: stripe_t;
    claim: boolean;
    held_back: boolean;
    undecided_own: boolean;
    owed_wait: boolean;
    record_wait: boolean;
    rejected: boolean;
    finish_was_pending: boolean;
    finishing: boolean;
    finish_loaded: boolean;
    loaded_slot: slot_t;
    loaded_id: id_t;
    finish_allowed: boolean;
    d1_clear: boolean;
    closes: boolean;
    parked: boolean;
    next_a0: op_record_t;
    value: data_t;
    window_before: array [stripe_t] of version_t;
    slot_before: array [slot_t] of slot_entry_t;
    mid_packet: boolean;
  begin
    window_before := window;
    finish_was_pending := finish_pending;

    -- completion stream; a commit record leaves once the top has counted
    -- its fold's last write
    if cpl_ready then
      id := records[0].id;
      if !outstanding[id] then
        error "record for a packet that is not outstanding";
      endif;
      if records[0].commit then
        if isundefined(writes_left[id]) then
          error "commit record released before its fold read";
        elsif writes_left[id] != 0 then
          error "commit record released before its fold's writes";
        endif;
        undefine writes_left[id];
        folds_written := folds_written - 1;
      endif;
      outstanding[id] := false;
      for i: 0..RECORD_CREDITS-1 do
        if i + 1 < record_count then
          records[i] := records[i+1];
        else
          undefine records[i];
        endif;
      endfor;
      record_count := record_count - 1;
      record_credit := record_credit + 1;
    endif;

    -- memory accepts a fold write
    if w_ready then
      id := write_queue[0].id;
      s := packet[id].stripe;
      if write_queue[0].value != reference[id] then
        error "memory fragment differs from the sum of applied deltas";
      endif;
      memory[s][write_queue[0].fragment][write_queue[0].beat] := write_queue[0].value;
      writes_left[id] := writes_left[id] - 1;
      if write_queue[0].last then
        stripe_writing[s] := false;
        folds_written := folds_written + 1;
        undefine reference[id];
      endif;
      for i: 0..WRITE_CREDITS-1 do
        if i + 1 < write_count then
          write_queue[i] := write_queue[i+1];
        else
          undefine write_queue[i];
        endif;
      endfor;
      write_count := write_count - 1;
      write_credit := write_credit + 1;
    endif;

    -- write-out: one fragment sum per cycle against read data and a
    -- write credit
    if sum_count > 0 & read_count > 0 & write_credit > 0 then
      id := sums[0].id;
      j := write_fragment;
      if read_fifo[0].id != id | read_fifo[0].fragment != j
         | read_fifo[0].beat != sums[0].beat then
        error "read data of another fragment beat";
      endif;
      write_queue[write_count].id := id;
      write_queue[write_count].fragment := j;
      write_queue[write_count].beat := sums[0].beat;
      write_queue[write_count].value := (sums[0].value[j] + read_fifo[0].value) % DATA_COUNT;
      write_queue[write_count].last := sums[0].beat = BEATS - 1 & j = FRAGMENTS - 1;
      write_count := write_count + 1;
      write_credit := write_credit - 1;
      for i: 0..READ_ENTRIES-1 do
        if i + 1 < read_count then
          read_fifo[i] := read_fifo[i+1];
        else
          undefine read_fifo[i];
        endif;
      endfor;
      read_count := read_count - 1;
      if j = FRAGMENTS - 1 then
        for i: 0..SUM_BEATS-1 do
          if i + 1 < sum_count then
            sums[i] := sums[i+1];
          else
            undefine sums[i];
          endif;
        endfor;
        sum_count := sum_count - 1;
        write_fragment := 0;
      else
        write_fragment := j + 1;
      endif;
    elsif sum_count > 0 & read_count = 0 & read_outstanding > 0 then
      cover "write-out waits for read data" true;
    endif;

    -- memory returns the oldest read while the read FIFO has room
    if read_outstanding > 0 & read_count = READ_ENTRIES then
      cover "read data waits for mem_r_ready" true;
    endif;
    if r_valid then
      read_fifo[read_count] := reads[0];
      read_count := read_count + 1;
      for i: 0..READ_LIMIT-1 do
        if i + 1 < read_outstanding then
          reads[i] := reads[i+1];
        else
          undefine reads[i];
        endif;
      endfor;
      read_outstanding := read_outstanding - 1;
    endif;

    -- top: the head fold request issues its next read; a stripe's fold
    -- starts only when its earlier fold's writes are accepted (DR3)
    if request_count > 0 & request_position = 0
       & stripe_writing[packet[request_queue[0]].stripe] then
      cover "fold waits for the earlier fold's writes" true;
    endif;
    if ar_ready then
      id := request_queue[0];
      s := packet[id].stripe;
      b := request_position / FRAGMENTS;
      j := request_position % FRAGMENTS;
      if request_position = 0 then
        for i: id_t do
          if i != id & !isundefined(writes_left[i]) then
            if packet[i].stripe = s & writes_left[i] > 0 then
              error "fold read before the earlier fold's writes were accepted";
            endif;
          endif;
        endfor;
        stripe_writing[s] := true;
        writes_left[id] := WRITES;
      endif;
      reads[read_outstanding].id := id;
      reads[read_outstanding].fragment := j;
      reads[read_outstanding].beat := b;
      reads[read_outstanding].value := memory[s][j][b];
      read_outstanding := read_outstanding + 1;
      if request_position = WRITES - 1 then
        for i: 0..REQUEST_DEPTH-1 do
          if i + 1 < request_count then
            request_queue[i] := request_queue[i+1];
          else
            undefine request_queue[i];
          endif;
        endfor;
        request_count := request_count - 1;
        request_position := 0;
      else
        request_position := request_position + 1;
      endif;
    endif;

    -- A2: accumulator write, fold sums, completion record
    if a2.valid then
      s := packet[a2.id].stripe;
      if a2.op = OP_ACCUMULATE & unfolded[s][a2.beat] then
        if distance(packet[a2.id].version, fold_version[s]) < HALF then
          error "accumulated into sums that are not yet folded";
        endif;
      endif;
      if a2.op != OP_RECORD then
        if line_used[a2.slot] & line_owner[a2.slot] != s then
          error "accumulator line shared by two stripes";
        endif;
        if a2.beat = 0 then
          if packet[a2.id].version != accumulated_next[s] then
            error "accumulated out of version order";
          endif;
        endif;
        if a2.beat = BEATS - 1 then
          accumulated_next[s] := next_version(packet[a2.id].version);
        endif;
      endif;
      if a2.op = OP_ACCUMULATE then
        for i: fragment_t do
          line[a2.slot][i][a2.beat] := (line[a2.slot][i][a2.beat] + 1) % DATA_COUNT;
        endfor;
        line_used[a2.slot] := true;
        line_owner[a2.slot] := s;
      elsif a2.op = OP_FOLD then
        assert sum_count < SUM_BEATS & sum_reserved > 0 "sum buffer overrun";
        sums[sum_count].id := a2.id;
        sums[sum_count].beat := a2.beat;
        for i: fragment_t do
          sums[sum_count].value[i] := (line[a2.slot][i][a2.beat] + 1) % DATA_COUNT;
          line[a2.slot][i][a2.beat] := 0;
        endfor;
        sum_count := sum_count + 1;
        sum_reserved := sum_reserved - 1;
        unfolded[s][a2.beat] := false;
        if a2.last then
          undefine fold_version[s];
        endif;
        if a2.beat = BEATS - 1 then
          line_used[a2.slot] := false;
          undefine line_owner[a2.slot];
        else
          line_used[a2.slot] := true;
          line_owner[a2.slot] := s;
        endif;
      endif;
      if a2.last then
        if a2.op != OP_RECORD then
          if packet[a2.id].version != recorded_next[s] then
            error "records of a stripe out of version order";
          endif;
          recorded_next[s] := next_version(packet[a2.id].version);
        endif;

        -- a record comes after exactly the commit records of its stripe
        -- whose folds had finished when it was decided
        if commits_due[a2.id] != 0 then
          error "record on the wrong side of its stripe's commit";
        endif;
        undefine commits_due[a2.id];
        if a2.op = OP_FOLD then
          for i: id_t do
            if !isundefined(commits_due[i]) then
              if packet[i].stripe = s then
                if commits_due[i] = -1 then
                  error "record on the wrong side of its stripe's commit";
                endif;
                commits_due[i] := commits_due[i] - 1;
              endif;
            endif;
          endfor;
          finish_lead[s] := finish_lead[s] - 1;
        endif;
        assert record_count < RECORD_CREDITS "completion queue overrun";
        records[record_count].id := a2.id;
        records[record_count].commit := a2.op = OP_FOLD;
        record_count := record_count + 1;
        undefine context[a2.id];
        context[a2.id].live := false;
      endif;
    endif;

    -- fold lane pass: ready with its delta, room for its sums, and for the
    -- last pass a completion credit and a free finish register
    if FAULT = 13 then
      finishing := lane_passed = 0;
    else
      finishing := lane_passed = BEATS - 1;
    endif;
    fold_ready := fold_count > 0 & lane_read > lane_passed
                & sum_count + sum_reserved < SUM_BEATS
                & (lane_passed != BEATS - 1 | record_credit > 0)
                & (!finishing | !finish_was_pending);

    -- a last pass that is ready, taken or not, claims its stripe, and D2
    -- keeps a first beat of the stripe undecided until the fold's finish
    claim := fold_ready & lane_passed = BEATS - 1;
    if fold_count > 0 then
      fold_stripe := packet[fold_queue[0]].stripe;
    endif;

    -- D2: acts once, in the first cycle of a beat, then waits for what it
    -- needs to leave; a first beat that needs a slot while some open slot
    -- only folds waits undecided
    slot_before := slot;
    window_written := false;
    bank_written := false;
    written_bank := 0;
    d2_decided := false;
    d2_finished := false;
    d2_requested := false;
    d2_op := false;
    d2_leaves := false;
    needs_record := false;
    rejected := false;
    held_back := false;
    undecided_own := false;
    if d2.valid & !d2.replay & d2.beat = 0 & !d2.acted then
      s := packet[d2.id].stripe;
      held_back := (claim & fold_stripe = s)
                 | (finish_was_pending & packet[finish_id].stripe = s);
      if FAULT = 20 then
        held_back := false;
      endif;
      undecided_own := !held_back & fold_count > 0 & fold_stripe = s;
    endif;
    if d2.valid & d2.cut then
      -- a cut beat leaves at once with no pass, record or hold write. The
      -- top's malformed record stands for its packet, so it ends a wait
      -- for that packet's record; a held or parked version that it cut
      -- keeps its hold write open
      id := d2.id;
      if record_owed & FAULT != 24 then
        if owed_id = id then
          if fold_count > 0 & lane_passed = BEATS - 1 then
            cover "cut beat ends a last pass's wait for a record" true;
          endif;
          record_owed := false;
          undefine owed_id;
        endif;
      endif;
      undefine commits_due[id];
      d2.acted := true;
      d2_leaves := true;
    elsif d2.valid then
      id := d2.id;
      s := packet[id].stripe;
      first := d2.beat = 0;
      last := d2.beat = BEATS - 1;

      if !d2.acted then
        waits := false;
        if d2.replay then
          if first then
            d2_decided := true;
            found := false;
            for i: slot_t do
              if slot[i].open then
                if slot[i].stripe = s then
                  found := true;
                  k := i;
                endif;
              endif;
            endfor;
            assert found & slot[k].replaying "replay without its slot";
            context[id].live := true;
            context[id].outcome := APPLY;
            context[id].slot := k;
            apply_version(k, id);
            decided[s] := (decided[s] + 1) % DATA_COUNT;
            slot[k].replaying := false;
            commits_due[id] := finish_lead[s];
          endif;
        elsif first then
          -- tags compared against the table as left by every earlier decision
          found := false;
          free := false;
          for i: slot_t do
            if slot[i].open then
              if slot[i].stripe = s then
                found := true;
                k := i;
              endif;
            elsif !free then
              free := true;
              f := i;
            endif;
          endfor;
          if found then
            e := slot[k].expected;
          else
            assert d2.window_read "first beat decided without a window read";
            e := d2.window_value;
            if e != expected_reference[s] then
              error "decision took a stale window entry";
            endif;
          endif;
          d := distance(packet[id].version, e);
          p := packet[id].version % PLACE_COUNT;
          if held_back then
            if claim then
              cover "first beat waits behind its fold's last pass" true;
            else
              cover "first beat waits for its fold's finish" true;
            endif;
            waits := true;
          elsif d >= HALF | d > DEPTH then
            context[id].outcome := REJECT;
          elsif found & slot[k].place[p].busy & packet[slot[k].place[p].id].version = packet[id].version then
            cover "copy of a held version" true;
            context[id].outcome := REJECT;
          elsif found & slot[k].replaying & packet[id].version = slot[k].expected then
            context[id].outcome := REJECT;
          elsif found & slot[k].folding & d = 0 & FAULT != 12 then
            cover "copy of a commit whose place the fold lane has read" true;
            context[id].outcome := REJECT;
          elsif !found & !free
                & (exists i: slot_t do folding_only(i) endexists | FAULT = 8) then
            cover "first beat waits for a folding slot to close" true;
            waits := true;
          elsif !found & !free then
            cover "table full" true;
            context[id].outcome := REJECT;
          else
            if !found then
              slot[f].open := true;
              slot[f].stripe := s;
              slot[f].expected := e;
              slot[f].due := false;
              slot[f].replaying := false;
              slot[f].folding := false;
              k := f;
            endif;
            context[id].slot := k;
            context[id].written := 0;
            if d = 0 & !packet[id].commit then
              context[id].outcome := APPLY;
              apply_version(k, id);
              decided[s] := (decided[s] + 1) % DATA_COUNT;
            else
              if slot[k].place[p].busy then
                error "hold place taken by another version";
              endif;
              slot[k].place[p].busy := true;
              slot[k].place[p].id := id;
              if d = 0 then
                context[id].live := true;
                park(k, id);
                d2_requested := true;
              else
                if slot[k].folding then
                  cover "version held while its stripe folds" true;
                endif;
                context[id].outcome := HOLD;
                if cut_done then
                  excused[id] := true;
                endif;
              endif;
            endif;
          endif;
          if !waits then
            context[id].live := true;
            d2_decided := true;
            if context[id].outcome = APPLY | context[id].outcome = REJECT then
              commits_due[id] := finish_lead[s];
            endif;
            rejected := context[id].outcome = REJECT;
          endif;
        endif;

        if !waits then
          d2.acted := true;

          -- hold buffer write of a held or parked beat
          if context[id].outcome = HOLD | context[id].outcome = PARK then
            k := context[id].slot;
            p := packet[id].version % PLACE_COUNT;
            if !slot[k].place[p].busy | slot[k].place[p].id != id then
              error "hold write to a place that this packet does not own";
            endif;
            hold[k][p][d2.beat] := id;
            context[id].written := d2.beat + 1;
            bank_written := true;
            written_bank := d2.beat % 2;
          endif;

          -- last beat of an applied version: the next one becomes due or
          -- is parked
          if last & context[id].outcome = APPLY then
            d2_finished := true;
            parked := follow(context[id].slot);
            if parked then
              cover "held commit parked after a D2 finish" true;
              d2_requested := true;
            endif;
          endif;
        endif;
      endif;

      if d2.acted then
        needs_a0 := context[id].outcome = APPLY | last & context[id].outcome = REJECT;
        needs_record := last & (context[id].outcome = APPLY | context[id].outcome = REJECT);
        if needs_a0 then
          d2_op := true;
        else
          d2_leaves := true;
        endif;
      endif;
    endif;

    -- own slot wait: passes and records of the fold's stripe that D2
    -- issued before the commit, in the apply queue or still in D2
    own_queued := false;
    own_d2 := false;
    owed_wait := false;
    record_wait := false;
    if fold_count > 0 then
      fold_stripe := packet[fold_queue[0]].stripe;
      for i: 0..APPLY_DEPTH-1 do
        if i < apply_count then
          if packet[apply_queue[i].id].stripe = fold_stripe then
            own_queued := true;
          endif;
        endif;
      endfor;
      if d2_op then
        if packet[d2.id].stripe = fold_stripe
           & (FAULT != 19 | !needs_record | record_credit > 0) then
          own_d2 := true;
        endif;
      endif;

      -- the last pass carries the commit's record, so it also waits while
      -- a rejected packet of its stripe has its record still to leave D2,
      -- and while D2 decides a first beat of its stripe. The second wait
      -- never stops a pass here, because a ready last pass has already
      -- claimed that beat. The RTL takes a pass one cycle after it decides
      -- to, and needs the wait for that cycle.
      if lane_passed = BEATS - 1 then
        owed_wait := record_owed & FAULT != 21;
        if owed_wait then
          owed_wait := packet[owed_id].stripe = fold_stripe;
        endif;
        record_wait := owed_wait | undecided_own;
      endif;
    endif;
    if FAULT = 16 | FAULT = 17 then
      own_d2 := false;
    endif;
    if FAULT = 17 then
      own_queued := false;
    endif;
    if fold_ready & own_queued then
      cover "fold pass waits for its slot's pass in the apply queue" true;
    endif;
    if fold_ready & own_d2 then
      cover "fold pass waits for the version before it in D2" true;
    endif;
    if fold_ready & owed_wait then
      cover "last fold pass waits for a rejected packet's record" true;
    endif;

    -- A0 takes the fold lane's pass, else the queue head, else D2's
    -- operation straight; the queue and D2 go first while a finish waits
    d2_credit := d2_op & (!needs_record | record_credit > 0);
    if finish_was_pending then
      -- the own slot wait holds here too: a pass of the slot that waits in
      -- D2 for its credit leaves the queue empty and D2 with nothing to issue
      fold_pass := fold_ready & apply_count = 0 & !d2_credit & !own_d2
                 & !record_wait;
      if fold_ready & !fold_pass then
        cover "apply queue and D2 go first while a finish waits" true;
      endif;
    else
      fold_pass := fold_ready & !own_queued & !own_d2
                 & !record_wait;
      if fold_pass & (apply_count > 0 | d2_credit) then
        cover "fold lane takes A0 ahead of the apply queue" true;
      endif;
    endif;

    clear_op(next_a0);
    finish_loaded := false;
    queued_before := apply_count;
    if fold_pass then
      id := fold_queue[0];
      b := lane_passed;
      last := b = BEATS - 1;
      next_a0.valid := true;
      next_a0.op := OP_FOLD;
      next_a0.id := id;
      next_a0.slot := context[id].slot;
      next_a0.beat := b;
      next_a0.last := last;
      lane_passed := lane_passed + 1;
      sum_reserved := sum_reserved + 1;
      if finishing then
        finish_loaded := true;
        loaded_slot := context[id].slot;
        loaded_id := id;
      endif;
      if last then
        record_credit := record_credit - 1;
        for i: 0..SLOT_COUNT-1 do
          if i + 1 < fold_count then
            fold_queue[i] := fold_queue[i+1];
          else
            undefine fold_queue[i];
          endif;
        endfor;
        fold_count := fold_count - 1;
        lane_read := 0;
        lane_passed := 0;
      endif;
    elsif apply_count > 0 then
      next_a0 := apply_queue[0];
      for i: 0..APPLY_DEPTH-1 do
        if i + 1 < apply_count then
          apply_queue[i] := apply_queue[i+1];
        else
          undefine apply_queue[i];
        endif;
      endfor;
      apply_count := apply_count - 1;
    endif;

    -- D2 issues with its completion credit while the queue has room, into
    -- A0 straight when the queue is empty and A0 is free
    if d2_op & (!needs_record | record_credit > 0) & queued_before < APPLY_DEPTH then
      d2_leaves := true;
      clear_op(issued);
      issued.valid := true;
      if context[d2.id].outcome = APPLY then
        issued.op := OP_ACCUMULATE;
        issued.slot := context[d2.id].slot;
      else
        issued.op := OP_RECORD;
      endif;
      issued.id := d2.id;
      issued.beat := d2.beat;
      issued.last := d2.beat = BEATS - 1;
      if needs_record then
        record_credit := record_credit - 1;
      endif;
      if next_a0.valid then
        apply_queue[apply_count] := issued;
        apply_count := apply_count + 1;
        if apply_count = APPLY_DEPTH then
          cover "apply queue full" true;
        endif;
      else
        next_a0 := issued;
      endif;
    elsif d2_op & queued_before = APPLY_DEPTH then
      cover "D2 waits for room in the apply queue" true;
    endif;
    credit_wait := d2_op & !d2_leaves & needs_record & record_credit = 0;

    -- a rejected packet owes its record from its decision until the record
    -- leaves D2 with its last beat
    if d2_leaves & needs_record then
      record_owed := false;
      undefine owed_id;
    elsif rejected then
      record_owed := true;
      owed_id := d2.id;
    endif;
    if d2_leaves & !d2.cut then
      if d2.beat = BEATS - 1 & context[d2.id].outcome = HOLD then
        undefine context[d2.id];
        context[d2.id].live := false;
      endif;
    endif;

    -- ghost: cycles that a ready fold pass has waited for A0, counted
    -- again after D2 has waited for a completion credit or while a
    -- rejected packet of the stripe owes its record
    if fold_ready & !fold_pass then
      if credit_wait | owed_wait then
        fold_wait := 0;
      elsif fold_wait = FOLD_WAIT_LIMIT then
        error "ready fold pass waited too long for A0";
      else
        fold_wait := fold_wait + 1;
      endif;
    else
      fold_wait := 0;
    endif;

    -- fold finish: applied from its register in a cycle where D2 takes no
    -- decision, finishes no version and requests no fold
    finish_stop := finish_pending & finish_age >= FINISH_AGE & FAULT != 18;
    if finish_pending then
      k := finish_slot;
      finish_allowed := !d2_decided & !d2_finished & !d2_requested;
      if FAULT = 9 then
        d1_clear := !d1.valid | d2_leaves | !d2.valid;
        finish_allowed := finish_allowed & d1_clear;
      endif;
      if !finish_allowed then
        cover "fold finish waits in its register" true;

        -- age; a wait for a completion credit in D2 starts the drain again
        if credit_wait & finish_age > FINISH_AGE then
          finish_age := FINISH_AGE;
        elsif finish_age = FINISH_AGE + FINISH_DRAIN then
          error "fold finish waited longer than its bound";
        else
          finish_age := finish_age + 1;
        endif;
      else
        -- decided from the slot as it stood at the start of the cycle
        s := slot_before[k].stripe;
        apply_version(k, finish_id);
        finish_lead[s] := finish_lead[s] + 1;
        slot[k].folding := false;
        finish_pending := false;
        undefine finish_slot;
        undefine finish_id;
        finish_age := 0;
        e := slot[k].expected;
        p := e % PLACE_COUNT;
        closes := !(exists q: place_t do slot_before[k].place[q].busy endexists);
        if slot_before[k].place[p].busy then
          id := slot_before[k].place[p].id;
          if packet[id].version = e then
            if packet[id].commit then
              cover "held commit parked after a fold" true;
              park(k, id);
            else
              cover "held update due after a fold" true;
              slot[k].due := true;
              if FAULT = 2 then
                slot[k].expected := next_version(e);
              endif;
            endif;
          endif;
        elsif closes then
          window[s] := e;
          window_written := true;
          close_slot(k);

          -- a first beat of the stripe that has read the window in D1, or
          -- waits undecided in D2, takes the entry that the close writes
          if d1.valid & !d1.replay & d1.beat = 0 & d1.window_read & FAULT != 23 then
            if packet[d1.id].stripe = s then
              d1.window_value := e;
            endif;
          endif;
          if d2.valid & !d2.replay & d2.beat = 0 & !d2.acted & FAULT != 22 then
            if packet[d2.id].stripe = s then
              cover "first beat in D2 takes the window entry of a close" true;
              d2.window_value := e;
            endif;
          endif;
        endif;
      endif;
    endif;
    if finish_loaded then
      finish_pending := true;
      finish_slot := loaded_slot;
      finish_id := loaded_id;
      finish_age := 0;
    endif;

    -- fold lane reads the head commit's beats into the delta buffer; a D2
    -- write wins the bank
    bank_read := false;
    read_bank := 0;
    if fold_count > 0 & lane_read < BEATS & lane_read - lane_passed < DELTA_ENTRIES then
      id := fold_queue[0];
      k := context[id].slot;
      p := packet[id].version % PLACE_COUNT;
      b := lane_read;
      if (!beat_written(id, b) | FAULT = 25 & slot_writing(k, b)) & FAULT != 10 then
        cover "fold read waits for the commit's hold write" true;
      elsif bank_written & written_bank = b % 2 then
        cover "fold read loses its bank to a D2 write" true;
      else
        if !slot[k].place[p].busy | slot[k].place[p].id != id then
          error "fold read of a place that does not hold its commit";
        endif;
        if isundefined(hold[k][p][b]) then
          error "fold read of a hold beat that was never written";
        endif;
        if hold[k][p][b] != id then
          error "hold data not expected";
        endif;
        bank_read := true;
        read_bank := b % 2;
        lane_read := lane_read + 1;
        if lane_read = BEATS then
          free_place(k, p);
        endif;
      endif;
    endif;

    -- D1: a first ingress beat reads the window macro, unless a close took
    -- the port in this cycle
    if d1.valid & !d1.replay & d1.beat = 0 & !d1.window_read then
      if !window_written then
        d1.window_read := true;
        d1.window_value := window[packet[d1.id].stripe];
      elsif FAULT = 3 then
        d1.window_read := true;
        d1.window_value := window_before[packet[d1.id].stripe];
      else
        cover "first beat waits for the window port" true;
      endif;
    endif;
    d1_leaves := d1.valid & (d2_leaves | !d2.valid)
               & (d1.replay | d1.beat != 0 | d1.window_read);

    -- S0 leaves whenever D1 has room, unless a finish has waited its age
    s0_leaves := s0.valid & (d1_leaves | !d1.valid) & !finish_stop;
    if s0.valid & (d1_leaves | !d1.valid) & finish_stop then
      cover "aged finish stops S0" true;
    endif;

    -- move the pipeline
    a2 := a1;
    a1 := a0;
    a0 := next_a0;
    if d2_leaves | !d2.valid then
      if d1_leaves then
        d2 := d1;
        d2.acted := false;
      else
        clear_stage(d2);
      endif;
    endif;
    if d1_leaves | !d1.valid then
      if s0_leaves then
        d1 := s0;
      else
        clear_stage(d1);
      endif;
    endif;

    -- S0 entry: a replay beat first, else an ingress beat
    -- a replay waits for the ingress packet that has begun to enter, so
    -- that a packet held behind the replayed version has all its beats
    -- written before its own replay can read them
    -- after a cut S0 stays inside the cut packet until reset
    mid_packet := (input_valid & input_beat != 0 | cut_done) & FAULT != 5;
    if s0_leaves | !s0.valid then
      clear_stage(s0);
      if !replay.active & !mid_packet then
        for i: slot_t do
          if !replay.active & slot[i].due then
            if FAULT = 2 then
              p := (slot[i].expected + VERSION_COUNT - 1) % PLACE_COUNT;
            else
              p := slot[i].expected % PLACE_COUNT;
            endif;
            replay.active := true;
            replay.slot := i;
            replay.id := slot[i].place[p].id;
            replay.beat := 0;
            slot[i].due := false;
            if d1.valid & !d1.replay then
              cover "ingress beat in D1 when a replay starts" true;
            endif;
          endif;
        endfor;
      endif;
      if replay.active then
        k := replay.slot;
        id := replay.id;
        p := packet[id].version % PLACE_COUNT;
        b := replay.beat;
        if !beat_written(id, b) then
          cover "replay read waits for its beat to be written" true;
        elsif bank_written & written_bank = b % 2 then
          cover "replay read waits for a hold write" true;
        elsif bank_read & read_bank = b % 2 then
          cover "replay read waits for a fold read" true;
        endif;
        if (!(bank_written & written_bank = b % 2 | bank_read & read_bank = b % 2)
            | FAULT = 4)
           & (beat_written(id, b) | FAULT = 11) then
          if bank_written & written_bank = b % 2 then
            error "hold data not expected";
          endif;
          if !slot[k].place[p].busy | slot[k].place[p].id != id then
            error "replay of a place that does not hold its version";
          endif;
          if packet[id].commit then
            error "held commit replayed instead of parked";
          endif;
          if isundefined(hold[k][p][b]) then
            error "replay read of a hold beat that was never written";
          endif;
          if hold[k][p][b] != id then
            error "hold data not expected";
          endif;
          s0.valid := true;
          s0.replay := true;
          s0.id := id;
          s0.beat := b;
          s0.acted := false;
          s0.window_read := false;
          s0.cut := false;
          if b = 0 then
            slot[k].replaying := true;
          endif;
          if b = BEATS - 1 then
            free_place(k, p);
            undefine replay;
            replay.active := false;
          else
            replay.beat := b + 1;
          endif;
        endif;
      elsif in_offer & (mid_packet | !(exists i: slot_t do slot[i].due endexists)) then
        s0.valid := true;
        s0.replay := false;
        s0.id := input_id;
        s0.beat := input_beat;
        s0.acted := false;
        s0.window_read := false;
        s0.cut := input_cut;
        if input_cut then
          -- the host has the malformed record; the versions held now
          -- may stay unfinished
          cut_done := true;
          outstanding[input_id] := false;
          excused[input_id] := true;
          for k2: slot_t do
            for p2: place_t do
              if slot[k2].place[p2].busy then
                id := slot[k2].place[p2].id;
                if !context[id].live then
                  excused[id] := true;
                elsif context[id].outcome = HOLD then
                  excused[id] := true;
                endif;
              endif;
            endfor;
          endfor;
          input_valid := false;
          input_cut := false;
          undefine input_id;
          undefine input_beat;
        elsif input_beat = BEATS - 1 then
          input_valid := false;
          undefine input_id;
          undefine input_beat;
        else
          input_beat := input_beat + 1;
        endif;
      endif;
    endif;
  end;
endruleset;

-- properties

invariant "a slot belongs to one stripe"
  forall a: slot_t do forall b: slot_t do
    a = b | !slot[a].open | !slot[b].open | slot[a].stripe != slot[b].stripe
  endforall endforall;

invariant "a busy place holds a version of its place"
  forall k: slot_t do forall p: place_t do
    !slot[k].place[p].busy
    | slot[k].open & packet[slot[k].place[p].id].version % PLACE_COUNT = p
      & packet[slot[k].place[p].id].stripe = slot[k].stripe
  endforall endforall;

liveness "all accepted work completes"
  CHECK_LIVENESS = 0 | !cut_done & drained() & outstanding_count() = held_count()
  | cut_done & forall i: id_t do !outstanding[i] | excused[i] endforall;

-- after a cut the missing version never arrives
liveness "held versions drain once the missing version arrives"
  CHECK_LIVENESS = 0 | cut_done | drained() & held_count() = 0 & outstanding_count() = 0;
