const
  STRIPE_COUNT: 2;
  SLOT_COUNT: 2;
  VERSION_COUNT: 8;
  HALF: 4;
  DEPTH: 3;
  PLACE_COUNT: 4;
  BEATS: 2;
  DATA_COUNT: 4;
  START_VERSION: 6;
  BUDGET: 3;
  ID_COUNT: 4;
  RECORD_CREDITS: 2;
  WRITE_CREDITS: 2;
  READ_ENTRIES: 2;
  FOLD_DEPTH: 2;

  -- 0 is the specified pipeline, others put back one known fault
  FAULT: 0;

type
  stripe_t: scalarset(STRIPE_COUNT);
  slot_t: 0..SLOT_COUNT-1;
  version_t: 0..VERSION_COUNT-1;
  distance_t: 0..VERSION_COUNT-1;
  place_t: 0..PLACE_COUNT-1;
  beat_t: 0..BEATS-1;
  data_t: 0..DATA_COUNT-1;
  id_t: 0..ID_COUNT-1;

  outcome_t: enum { APPLY, HOLD, REJECT };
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
  end;

  context_t: record
    live: boolean;
    outcome: outcome_t;
    slot: slot_t;
  end;

  op_record_t: record
    valid: boolean;
    op: op_t;
    id: id_t;
    slot: slot_t;
    beat: beat_t;
    last: boolean;
    read_value: data_t;
    reference: data_t;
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
    place: array [place_t] of place_entry_t;
  end;

  replay_t: record
    active: boolean;
    slot: slot_t;
    id: id_t;
    beat: beat_t;
  end;

  read_entry_t: record
    stripe: stripe_t;
    beat: beat_t;
    filled: boolean;
    value: data_t;
  end;

  write_entry_t: record
    stripe: stripe_t;
    beat: beat_t;
    value: data_t;
    reference: data_t;
  end;

  record_entry_t: record
    id: id_t;
    writes_ahead: 0..WRITE_CREDITS;
  end;

var
  -- host and input
  packet: array [id_t] of packet_t;
  outstanding: array [id_t] of boolean;
  sent: 0..BUDGET;
  input_valid: boolean;
  input_id: id_t;
  input_beat: beat_t;

  -- ordering pipeline
  s0: stage_t;
  d1: stage_t;
  d2: stage_t;
  a0: op_record_t;
  a1: op_record_t;
  a2: op_record_t;
  context: array [id_t] of context_t;
  slot: array [slot_t] of slot_entry_t;
  window: array [stripe_t] of version_t;
  hold: array [slot_t] of array [place_t] of array [beat_t] of id_t;
  replay: replay_t;

  -- accumulator
  line: array [slot_t] of array [beat_t] of data_t;
  line_used: array [slot_t] of boolean;
  line_owner: array [slot_t] of stripe_t;

  -- memory stage, memory, credits
  fold_queue: array [0..FOLD_DEPTH-1] of stripe_t;
  fold_count: 0..FOLD_DEPTH;
  fold_reading: boolean;
  fold_stripe: stripe_t;
  fold_beat: beat_t;
  writes_due: 0..FOLD_DEPTH*BEATS;
  read_fifo: array [0..READ_ENTRIES-1] of read_entry_t;
  read_count: 0..READ_ENTRIES;
  write_queue: array [0..WRITE_CREDITS-1] of write_entry_t;
  write_count: 0..WRITE_CREDITS;
  write_credit: 0..WRITE_CREDITS;
  memory: array [stripe_t] of array [beat_t] of data_t;

  -- completion queue
  records: array [0..RECORD_CREDITS-1] of record_entry_t;
  record_count: 0..RECORD_CREDITS;
  record_credit: 0..RECORD_CREDITS;

  -- ghost state
  expected_reference: array [stripe_t] of version_t;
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

function drained(): boolean;
begin
  return !input_valid & !s0.valid & !d1.valid & !d2.valid
       & !a0.valid & !a1.valid & !a2.valid & !replay.active
       & (forall k: slot_t do !slot[k].due endforall)
       & fold_count = 0 & !fold_reading & writes_due = 0 & read_count = 0
       & write_count = 0 & record_count = 0;
end;

-- a packet id that the host may give to a new packet
function id_free(i: id_t): boolean;
begin
  return !outstanding[i] & !context[i].live;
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
end;

-- an apply decision, from an ingress first beat or a replay first beat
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
  decided[s] := (decided[s] + 1) % DATA_COUNT;
  if packet[id].commit then
    assert fold_count < FOLD_DEPTH "fold queue overrun";
    fold_queue[fold_count] := s;
    fold_count := fold_count + 1;
  endif;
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

  clear_stage(s0);
  clear_stage(d1);
  clear_stage(d2);
  clear_op(a0);
  clear_op(a1);
  clear_op(a2);
  for k: slot_t do
    undefine slot[k];
    slot[k].open := false;
    slot[k].due := false;
    slot[k].replaying := false;
    for p: place_t do
      slot[k].place[p].busy := false;
    endfor;
    for b: beat_t do
      line[k][b] := 0;
    endfor;
    line_used[k] := false;
    undefine line_owner[k];
  endfor;
  undefine hold;
  undefine replay;
  replay.active := false;

  for s: stripe_t do
    window[s] := START_VERSION;
    expected_reference[s] := START_VERSION;
    accumulated_next[s] := START_VERSION;
    decided[s] := 0;
    for b: beat_t do
      memory[s][b] := 0;
    endfor;
  endfor;

  undefine fold_queue;
  fold_count := 0;
  fold_reading := false;
  undefine fold_stripe;
  undefine fold_beat;
  writes_due := 0;
  undefine read_fifo;
  read_count := 0;
  undefine write_queue;
  write_count := 0;
  write_credit := WRITE_CREDITS;
  undefine records;
  record_count := 0;
  record_credit := RECORD_CREDITS;
end;

-- host: the next packet is chosen between cycles

ruleset s: stripe_t; v: version_t; commit: boolean; i: id_t do
  rule "host offers a packet"
    !input_valid & sent < BUDGET & id_free(i)
    & (forall j: id_t do j >= i | !id_free(j) endforall)
    & (distance(v, START_VERSION) <= 5 | distance(v, START_VERSION) = VERSION_COUNT - 1)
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
  end;
endruleset;

-- once the budget is spent, the host sends the version that a stripe with
-- held versions waits for, as a commit, whenever the engine is empty
ruleset k: slot_t; i: id_t do
  rule "host offers the missing version"
    sent = BUDGET & drained() & slot[k].open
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
  end;
endruleset;

-- one clock cycle; the environment chooses the handshakes
ruleset in_offer: boolean; read_ready: boolean; write_ready: boolean; cpl_ready: boolean do
  rule "clock"
    (in_offer -> input_valid)
    & (read_ready -> exists r: 0..READ_ENTRIES-1 do r < read_count & !read_fifo[r].filled endexists)
    & (write_ready -> write_count > 0)
    & (cpl_ready -> record_count > 0 & records[0].writes_ahead = 0)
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
    id: id_t;
    first: boolean;
    last: boolean;
    window_written: boolean;
    bank_written: boolean;
    written_bank: 0..1;
    d2_leaves: boolean;
    d1_leaves: boolean;
    s0_leaves: boolean;
    needs_fold: boolean;
    needs_record: boolean;
    next_a0: op_record_t;
    value: data_t;
    any_held: boolean;
    placed: boolean;
    window_before: array [stripe_t] of version_t;
    mid_packet: boolean;
  begin
    window_before := window;

    -- completion stream
    if cpl_ready then
      if !outstanding[records[0].id] then
        error "record for a packet that is not outstanding";
      endif;
      outstanding[records[0].id] := false;
      for i: 0..RECORD_CREDITS-2 do
        if i + 1 < record_count then
          records[i] := records[i+1];
        else
          undefine records[i];
        endif;
      endfor;
      undefine records[RECORD_CREDITS-1];
      record_count := record_count - 1;
      record_credit := record_credit + 1;
    endif;

    -- memory accepts a fold write
    if write_ready then
      if write_queue[0].value != write_queue[0].reference then
        error "memory fragment differs from the sum of applied deltas";
      endif;
      memory[write_queue[0].stripe][write_queue[0].beat] := write_queue[0].value;
      for i: 0..WRITE_CREDITS-2 do
        if i + 1 < write_count then
          write_queue[i] := write_queue[i+1];
        else
          undefine write_queue[i];
        endif;
      endfor;
      undefine write_queue[WRITE_CREDITS-1];
      write_count := write_count - 1;
      write_credit := write_credit + 1;
      writes_due := writes_due - 1;
      for i: 0..RECORD_CREDITS-1 do
        if i < record_count then
          if records[i].writes_ahead > 0 then
            records[i].writes_ahead := records[i].writes_ahead - 1;
          endif;
        endif;
      endfor;
    endif;

    -- memory returns the oldest outstanding read
    if read_ready then
      placed := false;
      for i: 0..READ_ENTRIES-1 do
        if !placed & i < read_count then
          if !read_fifo[i].filled then
            read_fifo[i].filled := true;
            read_fifo[i].value := memory[read_fifo[i].stripe][read_fifo[i].beat];
            placed := true;
          endif;
        endif;
      endfor;
    endif;

    -- A2: accumulator write, fold write data, completion record
    if a2.valid then
      s := packet[a2.id].stripe;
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
        line[a2.slot][a2.beat] := (line[a2.slot][a2.beat] + 1) % DATA_COUNT;
        line_used[a2.slot] := true;
        line_owner[a2.slot] := s;
      elsif a2.op = OP_FOLD then
        value := (line[a2.slot][a2.beat] + 1 + a2.read_value) % DATA_COUNT;
        line[a2.slot][a2.beat] := 0;
        if a2.beat = BEATS - 1 then
          line_used[a2.slot] := false;
          undefine line_owner[a2.slot];
        else
          line_used[a2.slot] := true;
          line_owner[a2.slot] := s;
        endif;
        assert write_count < WRITE_CREDITS "write queue overrun";
        write_queue[write_count].stripe := s;
        write_queue[write_count].beat := a2.beat;
        write_queue[write_count].value := value;
        write_queue[write_count].reference := a2.reference;
        write_count := write_count + 1;
      endif;
      if a2.last then
        assert record_count < RECORD_CREDITS "completion queue overrun";
        records[record_count].id := a2.id;
        if a2.op = OP_FOLD then
          records[record_count].writes_ahead := write_count;
        else
          records[record_count].writes_ahead := 0;
        endif;
        record_count := record_count + 1;
        context[a2.id].live := false;
        undefine context[a2.id].outcome;
        undefine context[a2.id].slot;
      endif;
    endif;

    -- D2: acts once, in the first cycle of a beat, then waits for what it
    -- needs to leave
    window_written := false;
    bank_written := false;
    written_bank := 0;
    d2_leaves := false;
    clear_op(next_a0);
    if d2.valid then
      id := d2.id;
      s := packet[id].stripe;
      first := d2.beat = 0;
      last := d2.beat = BEATS - 1;

      if !d2.acted then
        d2.acted := true;
        if d2.replay then
          if first then
            apply_version(context[id].slot, id);
            slot[context[id].slot].replaying := false;
          endif;
        elsif first then
          -- tags compared against the table as left by every earlier decision
          found := false;
          free := false;
          for j: slot_t do
            if slot[j].open then
              if slot[j].stripe = s then
                found := true;
                k := j;
              endif;
            elsif !free then
              free := true;
              f := j;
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
          context[id].live := true;
          if d >= HALF | d > DEPTH then
            context[id].outcome := REJECT;
          elsif found & slot[k].place[p].busy & packet[slot[k].place[p].id].version = packet[id].version then
            cover "copy of a held version" true;
            context[id].outcome := REJECT;
          elsif found & slot[k].replaying & packet[id].version = slot[k].expected then
            context[id].outcome := REJECT;
          elsif !found & !free then
            context[id].outcome := REJECT;
          else
            if !found then
              slot[f].open := true;
              slot[f].stripe := s;
              slot[f].expected := e;
              slot[f].due := false;
              slot[f].replaying := false;
              k := f;
            endif;
            context[id].slot := k;
            if d = 0 then
              context[id].outcome := APPLY;
              apply_version(k, id);
            else
              if slot[k].place[p].busy then
                error "hold place taken by another version";
              endif;
              context[id].outcome := HOLD;
              slot[k].place[p].busy := true;
              slot[k].place[p].id := id;
            endif;
          endif;
        endif;

        -- hold buffer write of a held beat
        if context[id].outcome = HOLD then
          k := context[id].slot;
          p := packet[id].version % PLACE_COUNT;
          if !slot[k].place[p].busy | slot[k].place[p].id != id then
            error "hold write to a place that this packet does not own";
          endif;
          hold[k][p][d2.beat] := id;
          bank_written := true;
          written_bank := packet[id].version % 2;
        endif;

        -- last beat of an applied version: replay the next one or close
        if last & context[id].outcome = APPLY then
          k := context[id].slot;
          p := slot[k].expected % PLACE_COUNT;
          if slot[k].place[p].busy & packet[slot[k].place[p].id].version = slot[k].expected then
            slot[k].due := true;
            if FAULT = 2 then
              slot[k].expected := next_version(slot[k].expected);
            endif;
          else
            any_held := exists q: place_t do slot[k].place[q].busy endexists;
            if packet[id].commit & !any_held then
              window[s] := slot[k].expected;
              window_written := true;
              close_slot(k);
            endif;
          endif;
        endif;
      endif;

      -- resources to leave D2
      needs_fold := context[id].outcome = APPLY & packet[id].commit;
      needs_record := last & context[id].outcome != HOLD;
      if (!needs_fold | read_count > 0 & read_fifo[0].filled & write_credit > 0)
         & (!needs_record | record_credit > 0) then
        d2_leaves := true;
        if needs_fold then
          if read_fifo[0].stripe != s | read_fifo[0].beat != d2.beat then
            error "read data of another fragment beat";
          endif;
          next_a0.valid := true;
          next_a0.op := OP_FOLD;
          next_a0.read_value := read_fifo[0].value;
          next_a0.reference := decided[s];
          for i: 0..READ_ENTRIES-2 do
            if i + 1 < read_count then
              read_fifo[i] := read_fifo[i+1];
            else
              undefine read_fifo[i];
            endif;
          endfor;
          undefine read_fifo[READ_ENTRIES-1];
          read_count := read_count - 1;
          write_credit := write_credit - 1;
        elsif context[id].outcome = APPLY then
          next_a0.valid := true;
          next_a0.op := OP_ACCUMULATE;
        elsif needs_record then
          next_a0.valid := true;
          next_a0.op := OP_RECORD;
        endif;
        if next_a0.valid then
          next_a0.id := id;
          next_a0.beat := d2.beat;
          next_a0.last := last;
          if next_a0.op != OP_RECORD then
            next_a0.slot := context[id].slot;
          endif;
        endif;
        if needs_record then
          record_credit := record_credit - 1;
        endif;
        if last & context[id].outcome = HOLD then
          undefine context[id];
          context[id].live := false;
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

    -- S0 leaves whenever D1 has room
    s0_leaves := s0.valid & (d1_leaves | !d1.valid);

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
    mid_packet := input_valid & input_beat != 0 & FAULT != 5;
    if s0_leaves | !s0.valid then
      clear_stage(s0);
      if !replay.active & !mid_packet then
        for j: slot_t do
          if !replay.active & slot[j].due then
            if FAULT = 2 then
              p := (slot[j].expected + VERSION_COUNT - 1) % PLACE_COUNT;
            else
              p := slot[j].expected % PLACE_COUNT;
            endif;
            replay.active := true;
            replay.slot := j;
            replay.id := slot[j].place[p].id;
            replay.beat := 0;
            slot[j].due := false;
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
        if bank_written & written_bank = packet[id].version % 2 then
          cover "replay read waits for a hold write" true;
        endif;
        if !(bank_written & written_bank = packet[id].version % 2) | FAULT = 4 then
          if bank_written & written_bank = packet[id].version % 2 then
            error "hold data not expected";
          endif;
          if !slot[k].place[p].busy | slot[k].place[p].id != id then
            error "replay of a place that does not hold its version";
          endif;
          if isundefined(hold[k][p][replay.beat]) then
            error "replay read of a hold beat that was never written";
          endif;
          if hold[k][p][replay.beat] != id then
            error "hold data not expected";
          endif;
          s0.valid := true;
          s0.replay := true;
          s0.id := id;
          s0.beat := replay.beat;
          s0.acted := false;
          s0.window_read := false;
          if replay.beat = 0 then
            slot[k].replaying := true;
            context[id].live := true;
            context[id].outcome := APPLY;
            context[id].slot := k;
          endif;
          if replay.beat = BEATS - 1 then
            free_place(k, p);
            undefine replay;
            replay.active := false;
          else
            replay.beat := replay.beat + 1;
          endif;
        endif;
      elsif in_offer & (mid_packet | !(exists j: slot_t do slot[j].due endexists)) then
        s0.valid := true;
        s0.replay := false;
        s0.id := input_id;
        s0.beat := input_beat;
        s0.acted := false;
        s0.window_read := false;
        if input_beat = BEATS - 1 then
          input_valid := false;
          undefine input_id;
          undefine input_beat;
        else
          input_beat := input_beat + 1;
        endif;
      endif;
    endif;

    -- memory stage: a fold reads only after every earlier fold write is
    -- accepted, against free read FIFO entries
    if fold_reading then
      if read_count < READ_ENTRIES then
        read_fifo[read_count].stripe := fold_stripe;
        read_fifo[read_count].beat := fold_beat;
        read_fifo[read_count].filled := false;
        read_count := read_count + 1;
        if fold_beat = BEATS - 1 then
          fold_reading := false;
          undefine fold_stripe;
          undefine fold_beat;
        else
          fold_beat := fold_beat + 1;
        endif;
      endif;
    elsif fold_count > 0 & writes_due = 0 then
      fold_reading := true;
      fold_stripe := fold_queue[0];
      fold_beat := 0;
      writes_due := BEATS;
      for i: 0..FOLD_DEPTH-2 do
        if i + 1 < fold_count then
          fold_queue[i] := fold_queue[i+1];
        else
          undefine fold_queue[i];
        endif;
      endfor;
      undefine fold_queue[FOLD_DEPTH-1];
      fold_count := fold_count - 1;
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
  drained() & outstanding_count() = held_count();

liveness "held versions drain once the missing version arrives"
  drained() & held_count() = 0 & outstanding_count() = 0;
