module eca_order #(
  parameter int NUM_COLUMNS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // ingress head
  input  logic         head_valid,
  input  logic         head_last,
  input  logic [63:0]  head_header,
  input  logic [127:0] head_data,
  output logic         head_take,
  input  logic         stay_valid,
  input  logic [63:0]  stay_header,
  input  logic         taken_valid,
  input  logic [63:0]  taken_header,
  output logic         credit_grant,
  input  logic         cpl_credit,
  // hold buffer
  output logic         hold_write_valid,
  output logic         hold_write_bank,
  output logic [7:0]   hold_write_addr,
  output logic [127:0] hold_write_data,
  output logic         hold_read_request,
  output logic         hold_read_bank,
  output logic [7:0]   hold_read_addr,
  input  logic         hold_read_grant,
  input  logic [127:0] hold_read_data,
  // accumulators
  output logic         init_busy,
  output logic [6:0]   init_addr,
  output logic         pass_valid,
  output logic [3:0]   pass_slot,
  output logic [2:0]   pass_beat,
  output logic [3:0]   pass_mask,
  output logic [1:0]   pass_base,
  output logic [3:0]   pass_source,
  output logic         a0_valid,
  output logic [3:0]   a0_slot,
  output logic [2:0]   a0_beat,
  output logic [3:0]   a0_mask,
  output logic         a0_fold,
  output logic [1:0]   a0_base,
  output logic [39:0]  a0_tag,
  output logic [127:0] a0_data,
  output logic [3:0]   a0_source,
  output logic         a0_record,
  output logic         a0_config,
  output logic         a0_commit,
  output logic [3:0]   a0_status,
  output logic [15:0]  a0_version,
  output logic [3:0]   a0_opcode,
  output logic [15:0]  a0_index,
  output logic [31:0]  a0_value,
  input  logic         writes_returned,
  output logic [31:0]  base_value,
  output logic [1:0]   fold_last,
  output logic         double_pass,
  // fold lane
  output logic         fold_push,
  output logic [3:0]   fold_push_slot,
  output logic         hold_open,
  output logic [3:0]   hold_slot,
  output logic [2:0]   hold_count,
  input  logic [3:0]   lane_read_slot,
  output logic [1:0]   lane_read_place,
  input  logic         lane_freed,
  input  logic         lane_take,
  input  logic [3:0]   lane_slot,
  input  logic [3:0]   lane_next_slot,
  input  logic [2:0]   lane_beat,
  input  logic         lane_second,
  input  logic         lane_last,
  input  logic [127:0] lane_data,
  input  logic         lane_idle,
  output logic         lane_credit,
  output logic         finish_waits,
  output logic         lane_slot_queued,
  output logic         lane_record_wait,
  output logic         lane_record_owed,
  input  logic         lane_claim,
  // coefficient table
  output logic         table_write,
  output logic [1:0]   table_group,
  output logic [127:0] table_data,
  output logic [3:0]   row_select,
  input  logic [31:0]  row_value,
  // toward the output pins
  output logic         fold_request,
  output logic [39:0]  fold_tag,
  output logic [2:0]   fold_frags,
  output logic [15:0]  lockstep,
  output logic         idle,
  // memory test of the window macro
  input  logic         bist_active,
  input  logic         bist_valid,
  input  logic         bist_write,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_select,
  output logic         bist_fail,
  output logic         bist_done,
  output logic         bist_failed
);

  import eca_pkg::*;

  localparam logic [1:0] ACT_APPLY = 2'd0;
  localparam logic [1:0] ACT_HOLD = 2'd1;
  localparam logic [1:0] ACT_REJECT = 2'd2;
  localparam logic [1:0] ACT_PARK = 2'd3;

  // where a beat's late field is: in its stage register, arriving next
  // cycle, or in the macro read register this cycle
  localparam logic [1:0] LATE_READY = 2'd0;
  localparam logic [1:0] LATE_PENDING = 2'd1;
  localparam logic [1:0] LATE_IN_REG = 2'd2;

  // configuration registers
  logic [31:0] window_base;
  logic [1:0]  window_depth;
  logic [2:0]  local_frags;

  assign base_value = window_base;

  // initialisation walk
  logic [8:0] init_count;

  assign init_busy = ~init_count[8];
  assign init_addr = init_count[6:0];
  assign credit_grant = init_count == 9'd255;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_count <= '0;
    end else if (init_busy) begin
      init_count <= init_count + 9'd1;
    end
  end

  // slot table
  logic        slot_valid [16];
  logic [39:0] slot_tag [16];
  logic [15:0] slot_expected [16];
  logic [3:0]  slot_busy [16];
  logic        slot_due [16];
  logic        slot_folding [16];
  logic [3:0]  slot_source [16][4];
  logic [3:0]  slot_commit [16];
  logic [15:0] valid_vector;
  logic [15:0] due_vector;
  logic [15:0] folding_vector;
  logic [15:0] waitable_vector;

  // a slot that is open only for its fold closes when the fold finishes
  always_comb begin
    for (int s = 0; s < 16; s++) begin
      valid_vector[s] = slot_valid[s];
      due_vector[s] = slot_due[s];
      folding_vector[s] = slot_folding[s];
      waitable_vector[s] = slot_folding[s] & ~slot_due[s]
                           & ((slot_busy[s] & ~(4'd1 << slot_expected[s][1:0])) == '0);
    end
  end

  // replay entry
  logic        replay_active;
  logic [3:0]  replay_taken;
  logic [3:0]  replay_slot;
  logic [1:0]  replay_place;
  logic [15:0] replay_version;
  logic [3:0]  replay_source;
  logic [39:0] replay_tag;
  logic        replay_read_q;
  logic [2:0]  replay_read_beat;

  // ingress packet position and window port
  logic [2:0]  in_beat;
  logic        mid_packet;
  logic        window_read_q;
  logic [63:0] window_rd;

  assign mid_packet = in_beat != '0;

  // stage registers
  logic         d1_valid;
  logic         d1_replay;
  logic         d1_first;
  logic         d1_last;
  logic [2:0]   d1_beat;
  logic [63:0]  d1_header;
  logic [127:0] d1_data;
  logic [3:0]   d1_slot;
  logic [7:0]   d1_window_addr;
  logic [1:0]   d1_late;
  logic [15:0]  d1_window;
  logic         d2_valid;
  logic         d2_replay;
  logic         d2_first;
  logic         d2_last;
  logic [2:0]   d2_beat;
  logic [63:0]  d2_header;
  logic [127:0] d2_data;
  logic [3:0]   d2_slot;
  logic [15:0]  d2_match;
  logic         d2_outside;
  logic [1:0]   d2_late;
  logic [15:0]  d2_window;
  logic [7:0]   d2_window_addr;
  logic         d2_acted;
  logic         d2_pass;

  // packet context of the ingress packet in D2
  logic [1:0]  context_action;
  logic [3:0]  context_status;
  logic [3:0]  context_slot;
  logic        context_accept;

  // completion credits
  logic       cpl_credit_q;
  logic [3:0] cpl_credits;

  // S0: a replay beat first, else the ingress head
  logic [3:0] head_opcode;
  logic       head_first;
  logic       head_needs_window;
  logic [7:0] head_window_addr;
  logic       window_ok;
  logic       ingress_open;
  logic       d1_advance;
  logic       d1_accept;
  logic       take_replay;
  logic       take_ingress;
  logic       finish_late;

  assign head_opcode = head_header[63:60];
  assign head_first = ~mid_packet;
  assign head_window_addr = (head_opcode == OP_CFG_READ) ? head_header[47:40] : head_header[7:0];

  // the window was read for exactly this head unless the port was taken
  assign window_ok = ~head_needs_window | window_read_q;

  // a due replay takes S0 before the next ingress packet starts
  assign ingress_open = ~init_busy & (mid_packet | (~(|due_vector) & ~replay_active));

  assign d1_accept = ~d1_valid | d1_advance;
  assign take_replay = replay_read_q & d1_accept & ~finish_late;
  assign take_ingress = ~replay_read_q & head_valid & ingress_open & window_ok & d1_accept & ~finish_late;
  assign head_take = take_ingress;

  // a cut beat ends the ingress packet in D2 only: S0 stays inside the
  // packet until reset, so that no replay starts after it
  logic head_cut;

  assign head_cut = mid_packet & (head_opcode == OP_CUT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_beat <= '0;
    end else if (take_ingress && !head_cut) begin
      in_beat <= head_last ? 3'd0 : in_beat + 3'd1;
    end
  end

  // D2 decision inputs
  logic [3:0]  d2_opcode;
  logic [15:0] d2_version;
  logic [3:0]  d2_source;
  logic [39:0] d2_tag;
  logic [15:0] d2_index;
  logic [1:0]  d2_place;
  logic        d2_update;
  logic        d2_commit;
  logic        d2_cfg_write;
  logic        d2_cfg_read;
  logic        d2_config;
  logic        d2_cut;
  logic [15:0] d2_window_value;
  logic [127:0] d2_data_value;

  assign d2_opcode = d2_header[63:60];
  assign d2_version = d2_header[55:40];
  assign d2_source = d2_header[59:56];
  assign d2_tag = d2_header[39:0];
  assign d2_index = d2_header[55:40];
  assign d2_place = d2_version[1:0];
  assign d2_update = (d2_opcode == OP_UPDATE) | (d2_opcode == OP_COMMIT);
  assign d2_commit = d2_opcode == OP_COMMIT;
  assign d2_cfg_write = d2_opcode == OP_CFG_WRITE;
  assign d2_cfg_read = d2_opcode == OP_CFG_READ;
  assign d2_config = d2_cfg_write | d2_cfg_read;
  assign d2_cut = ~d2_replay & ~d2_first & (d2_opcode == OP_CUT);
  assign d2_window_value = ((d2_late == LATE_IN_REG) & ~d2_replay) ? window_rd[15:0] : d2_window;
  assign d2_data_value = ((d2_late == LATE_IN_REG) & d2_replay) ? hold_read_data : d2_data;

  // expected version from the slot of the tag, else the window entry
  logic        hit;
  logic [3:0]  hit_slot;
  logic [15:0] slot_version;
  logic        place_busy;
  logic        hit_folding;
  logic [15:0] expected;
  logic [15:0] distance;
  logic [3:0]  free_slot;
  logic        table_full;

  always_comb begin
    hit_slot = '0;
    slot_version = '0;
    place_busy = 1'b0;
    for (int s = 0; s < 16; s++) begin
      if (d2_match[s]) begin
        hit_slot = hit_slot | 4'(s);
      end
      slot_version = slot_version | (slot_expected[s] & {16{d2_match[s]}});
      place_busy = place_busy | (d2_match[s] & slot_busy[s][d2_place]);
    end
  end

  assign hit_folding = |(d2_match & folding_vector);

  always_comb begin
    free_slot = '0;
    for (int s = 15; s >= 0; s--) begin
      if (!slot_valid[s]) begin
        free_slot = 4'(s);
      end
    end
  end

  assign hit = |d2_match;
  assign table_full = &valid_vector;
  assign expected = hit ? slot_version : d2_window_value;
  assign distance = d2_version - expected;

  // decision checks, in their normative order
  logic [1:0] decide_action;
  logic [3:0] decide_status;
  logic [3:0] decide_slot;

  always_comb begin
    decide_action = ACT_REJECT;
    if (!d2_update) begin
      decide_status = ST_MALFORMED;
    end else if (d2_outside) begin
      decide_status = ST_OUTSIDE_WINDOW;
    end else if (distance[15]) begin
      decide_status = ST_STALE;
    end else if ((distance[14:2] != '0) || (distance[1:0] > window_depth)) begin
      decide_status = ST_BEYOND_WINDOW;
    end else if (place_busy || (hit_folding && (distance[1:0] == 2'd0))) begin
      decide_status = ST_DUPLICATE;
    end else if (!hit && table_full) begin
      decide_status = ST_TABLE_FULL;
    end else if (distance[1:0] != 2'd0) begin
      decide_status = ST_APPLIED;
      decide_action = ACT_HOLD;
    end else begin
      decide_status = ST_APPLIED;
      decide_action = d2_commit ? ACT_PARK : ACT_APPLY;
    end
  end

  assign decide_slot = hit ? hit_slot : free_slot;

  // configuration packets: bad register first, then busy
  logic        cfg_known;
  logic        cfg_writable;
  logic        cfg_readable;
  logic        cfg_range_ok;
  logic        cfg_bad;
  logic        cfg_accept;
  logic [3:0]  cfg_status;
  logic [31:0] cfg_value;
  logic [63:0] cfg_data;

  assign cfg_data = d2_data[63:0];

  always_comb begin
    cfg_known = 1'b1;
    cfg_writable = 1'b0;
    cfg_readable = 1'b1;
    cfg_range_ok = 1'b1;
    cfg_value = '0;
    if (d2_index == REG_COEF_TABLE) begin
      cfg_writable = 1'b1;
      cfg_readable = 1'b0;
    end else if (d2_index == REG_WINDOW_BASE) begin
      cfg_writable = 1'b1;
      cfg_value = window_base;
    end else if (d2_index == REG_WINDOW_DEPTH) begin
      cfg_writable = 1'b1;
      cfg_range_ok = cfg_data[1:0] != 2'd0;
      cfg_value = {30'd0, window_depth};
    end else if (d2_index == REG_LOCAL_FRAGMENTS) begin
      cfg_writable = 1'b1;
      cfg_range_ok = (cfg_data[2:0] != 3'd0) && (cfg_data[2:0] <= 3'd4);
      cfg_value = {29'd0, local_frags};
    end else if (d2_index[15:2] == REG_FRAG_BASE_LO[15:2]) begin
      cfg_writable = 1'b1;
    end else if (d2_index[15:2] == REG_FRAG_BASE_HI[15:2]) begin
      cfg_writable = 1'b0;
    end else if (d2_index == REG_MBIST_START) begin
      cfg_writable = 1'b1;
      cfg_readable = 1'b0;
      cfg_range_ok = cfg_data[43:0] != '0;
    end else if (d2_index == REG_STATUS) begin
      cfg_writable = 1'b0;
    end else if (d2_index[15:4] == REG_COEF_ROW[15:4]) begin
      cfg_writable = 1'b0;
      cfg_value = row_value;
    end else if (d2_index[15:8] == REG_WINDOW_ENTRY[15:8]) begin
      cfg_writable = 1'b1;
      cfg_value = {16'd0, expected};
    end else if ((d2_index[15:8] == REG_MBIST_RESULT[15:8]) && (d2_index[7:0] < 8'(NUM_MACROS))) begin
      cfg_writable = 1'b0;
    end else begin
      cfg_known = 1'b0;
    end
  end

  // top-held registers read as 0 here, and the top fills in the value
  assign cfg_bad = ~cfg_known
                   | (d2_cfg_write & (~cfg_writable | ~cfg_range_ok))
                   | (d2_cfg_read & ~cfg_readable);
  assign cfg_accept = d2_cfg_write & ~cfg_bad & idle;
  assign cfg_status = cfg_bad ? ST_BAD_REGISTER : (d2_cfg_write & ~idle) ? ST_BUSY : ST_APPLIED;
  assign row_select = d2_index[3:0];

  // passes of the beat in D2
  logic       decide_now;
  logic [1:0] action;
  logic       apply_beat;
  logic       double_beat;
  logic       last_pass;
  logic       hold_pass;
  logic       record_pass;
  logic       record_reserve;
  logic       needs_a0;
  logic       slot_wait;
  logic       queue_empty;
  logic       queue_full;
  logic       credit_free;
  logic       issue;
  logic       act;
  logic       park;
  logic       d2_leave;
  logic [3:0] beat_slot;

  assign decide_now = d2_valid & d2_first & ~d2_acted;
  assign action = d2_replay ? ACT_APPLY : (decide_now ? decide_action : context_action);
  assign apply_beat = d2_update & (action == ACT_APPLY);

  // pass counts and the use of A0 come from registers only, so an
  // undecided plain first beat counts as applied
  assign double_beat = d2_update & ~d2_commit & double_pass
                       & (d2_replay | d2_first | (context_action == ACT_APPLY));
  assign last_pass = ~double_beat | d2_pass;

  assign hold_pass = d2_update & ~d2_replay & ((action == ACT_HOLD) | (action == ACT_PARK)) & ~d2_pass;
  // a cut beat carries no pass and no record: it only leaves D2
  assign record_pass = d2_last & last_pass & ~d2_cut
                       & (~d2_update | d2_replay | (action == ACT_APPLY) | (action == ACT_REJECT));
  assign record_reserve = d2_last & last_pass & ~d2_cut
                          & (~d2_update | d2_replay | d2_first
                             | (context_action == ACT_APPLY) | (context_action == ACT_REJECT));

  always_comb begin
    if (d2_cut) begin
      needs_a0 = 1'b0;
    end else if (d2_replay || !d2_update) begin
      needs_a0 = 1'b1;
    end else if (decide_now) begin
      needs_a0 = ~d2_commit | d2_last;
    end else begin
      needs_a0 = (context_action == ACT_APPLY) | (d2_last & (context_action == ACT_REJECT));
    end
  end

  // a new stripe waits undecided while every slot is open and one of them
  // only for its fold
  assign slot_wait = decide_now & d2_update & ~d2_outside & ~hit & table_full & (|waitable_vector);

  // a first beat of a stripe whose fold has claimed its last pass waits
  // undecided until the fold has finished, so that the commit takes effect
  // between two decisions of its stripe
  logic fold_hold;

  assign fold_hold = decide_now & ~d2_replay & ~d2_config
                     & ((lane_claim & (d2_tag[7:0] == slot_tag[lane_slot][7:0]))
                        | (finish_full & (d2_tag[7:0] == slot_tag[finish_slot_q][7:0])));

  // D2 waits for A0 only on a full apply queue that moves no entry this
  // cycle; configuration packets wait for an empty queue and a free A0,
  // because the queue keeps none of their fields
  assign credit_free = cpl_credits > 4'(lane_take & lane_last);
  assign issue = d2_valid & ~slot_wait & ~fold_hold
                 & ~(needs_a0 & queue_full & lane_take)
                 & ~(d2_config & (~queue_empty | lane_take))
                 & (~record_reserve | credit_free);
  assign act = decide_now & issue;
  assign park = act & d2_update & ~d2_replay & (decide_action == ACT_PARK);
  assign d2_leave = issue & last_pass;
  assign d1_advance = d1_valid & (~d2_valid | d2_leave);
  assign beat_slot = d2_replay ? d2_slot : (decide_now ? decide_slot : context_slot);

  // finish of a version, by D2 or by a fold: the next held version becomes
  // due or is parked, and a fold with nothing held closes the slot
  logic        d2_finish;
  logic [3:0]  d2_finish_slot;
  logic        fold_finish;
  logic [15:0] fold_expected;
  logic        version_finish;
  logic [3:0]  finish_slot;
  logic [15:0] finish_expected;
  logic        next_held;
  logic        next_commit;
  logic        park_held;
  logic        close;
  logic        finish_full;
  logic [3:0]  finish_slot_q;

  assign d2_finish = d2_leave & d2_last & apply_beat;
  assign d2_finish_slot = d2_replay ? d2_slot : context_slot;
  assign version_finish = d2_finish | fold_finish;
  assign finish_slot = fold_finish ? finish_slot_q : d2_finish_slot;
  assign finish_expected = fold_finish ? fold_expected : slot_expected[d2_finish_slot];
  assign next_held = slot_busy[finish_slot][finish_expected[1:0]];
  assign next_commit = slot_commit[finish_slot][finish_expected[1:0]];
  assign park_held = version_finish & next_held & next_commit;
  assign close = fold_finish & (slot_busy[finish_slot_q] == '0);

  // a fold finish waits in its register while D2 changes slot state; a
  // first beat that waits in D1 or D2 across a close takes the written
  // window entry
  assign fold_finish = finish_full & ~act & ~d2_finish;
  assign fold_expected = slot_expected[finish_slot_q] + 16'd1;
  assign finish_waits = finish_full & ~fold_finish;

  // a finish that has waited 8 cycles stops S0 until it is taken
  logic [2:0] finish_age;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish_age <= '0;
      finish_late <= 1'b0;
    end else begin
      finish_age <= finish_waits ? finish_age + 3'd1 : 3'd0;
      finish_late <= finish_waits & (finish_late | (finish_age == 3'd7));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish_full <= 1'b0;
    end else if (lane_take && lane_last) begin
      finish_full <= 1'b1;
    end else if (fold_finish) begin
      finish_full <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (lane_take && lane_last) begin
      finish_slot_q <= lane_slot;
    end
  end

  // fold queue push and request
  assign fold_push = park | park_held;
  assign fold_push_slot = park ? decide_slot : finish_slot;

  // window port: the walk, then D2 writes, then the read for the next head
  logic        window_write;
  logic [7:0]  window_write_addr;
  logic [15:0] window_write_data;
  logic        window_write_q;
  logic [7:0]  window_write_addr_q;
  logic [15:0] window_write_data_q;
  logic        cfg_entry_write;
  logic [7:0]  stay_window_addr;
  logic [7:0]  taken_window_addr;
  logic        next_valid;
  logic [7:0]  next_window_addr;
  logic        window_ce;
  logic        window_we;
  logic [7:0]  window_addr;
  logic [63:0] window_wdata;

  assign cfg_entry_write = act & d2_cfg_write & cfg_accept & (d2_index[15:8] == REG_WINDOW_ENTRY[15:8]);
  assign window_write = close | cfg_entry_write;
  assign window_write_addr = close ? slot_tag[finish_slot_q][7:0] : d2_index[7:0];
  assign window_write_data = close ? fold_expected : cfg_data[15:0];
  assign stay_window_addr = (stay_header[63:60] == OP_CFG_READ) ? stay_header[47:40] : stay_header[7:0];
  assign taken_window_addr = (taken_header[63:60] == OP_CFG_READ) ? taken_header[47:40] : taken_header[7:0];
  assign next_valid = take_ingress ? taken_valid : stay_valid;
  assign next_window_addr = take_ingress ? taken_window_addr : stay_window_addr;

  // whether the next head needs the window, kept in a register so that the
  // take does not wait on the FIFO read
  function automatic logic window_reader(logic [63:0] header);
    return (header[63:60] == OP_UPDATE) | (header[63:60] == OP_COMMIT)
           | ((header[63:60] == OP_CFG_READ) & (header[55:48] == 8'h01));
  endfunction

  logic stay_needs_window;
  logic taken_needs_window;

  assign stay_needs_window = head_first & window_reader(stay_header);
  assign taken_needs_window = (head_last | (in_beat == 3'd7)) & window_reader(taken_header);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_needs_window <= 1'b0;
    end else begin
      head_needs_window <= take_ingress ? taken_needs_window : stay_needs_window;
    end
  end

  // a D2 write reaches the port one cycle later, from a register; the reads
  // it overtakes are corrected in D1 and D2 below
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_write_q <= 1'b0;
    end else begin
      window_write_q <= window_write;
    end
  end

  always_ff @(posedge clk) begin
    window_write_addr_q <= window_write_addr;
    window_write_data_q <= window_write_data;
  end

  always_comb begin
    if (init_busy) begin
      window_ce = 1'b1;
      window_we = 1'b1;
      window_addr = init_count[7:0];
      window_wdata = '0;
    end else if (window_write_q) begin
      window_ce = 1'b1;
      window_we = 1'b1;
      window_addr = window_write_addr_q;
      window_wdata = {48'd0, window_write_data_q};
    end else begin
      window_ce = next_valid;
      window_we = 1'b0;
      window_addr = next_window_addr;
      window_wdata = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_read_q <= 1'b0;
    end else begin
      window_read_q <= window_ce & ~window_we & ~bist_active;
    end
  end

  logic       window_macro_ce;
  logic       window_macro_we;
  logic [7:0] window_macro_addr;
  logic [7:0] window_macro_waddr;
  logic [63:0] window_macro_wdata;

  eca_bist_collar #(
    .WIDTH     (64),
    .ADDR_BITS (8),
    .TWO_PORT  (1'b0)
  ) u_collar (
    .clk         (clk),
    .rst_n       (rst_n),
    .bist_active (bist_active),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_select (bist_select),
    .func_ce     (window_ce),
    .func_we     (window_we),
    .func_addr   (window_addr),
    .func_waddr  (window_addr),
    .func_wdata  (window_wdata),
    .macro_ce    (window_macro_ce),
    .macro_we    (window_macro_we),
    .macro_addr  (window_macro_addr),
    .macro_waddr (window_macro_waddr),
    .macro_wdata (window_macro_wdata),
    .rd_data     (window_rd),
    .fail        (bist_fail),
    .done        (bist_done),
    .failed      (bist_failed)
  );

  eca_sram_256x64 u_window (
    .clk       (clk),
    .rst_n     (rst_n),
    .req_ce    (window_macro_ce),
    .req_we    (window_macro_we),
    .req_addr  (window_macro_addr),
    .req_wdata (window_macro_wdata),
    .rd_data   (window_rd)
  );

  // D1: tag compare against the slots, corrected by this cycle's D2 changes
  logic [3:0]  d1_opcode;
  logic        d1_config;
  logic [39:0] d1_tag;
  logic [15:0] d1_match;
  logic        d1_same_tag;
  logic        d1_outside;
  logic        base_write;
  logic        allocate;
  logic [15:0] d1_match_next;

  assign d1_opcode = d1_header[63:60];
  assign d1_config = (d1_opcode == OP_CFG_WRITE) | (d1_opcode == OP_CFG_READ);
  assign d1_tag = d1_config ? {window_base, d1_header[47:40]} : d1_header[39:0];
  assign d1_same_tag = d1_tag == d2_tag;
  assign base_write = act & d2_cfg_write & cfg_accept & (d2_index == REG_WINDOW_BASE);
  assign allocate = act & d2_update & ~d2_replay & ~hit & (decide_action != ACT_REJECT);

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      d1_match[s] = slot_valid[s] & (slot_tag[s] == d1_tag);
      d1_match_next[s] = (d1_match[s] & ~(close & (finish_slot_q == 4'(s))))
                         | (allocate & (decide_slot == 4'(s)) & d1_same_tag);
    end
  end

  assign d1_outside = base_write ? (d1_header[39:8] != cfg_data[31:0]) : (d1_header[39:8] != window_base);

  // S0 fields of a replay beat
  logic [63:0] replay_header;

  assign replay_header = {OP_UPDATE, replay_source, replay_version, replay_tag};

  // stage moves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d1_valid <= 1'b0;
      d2_valid <= 1'b0;
      d2_acted <= 1'b0;
      d2_pass <= 1'b0;
    end else begin
      if (d1_accept) begin
        d1_valid <= take_replay | take_ingress;
      end
      if (d1_advance) begin
        d2_valid <= 1'b1;
        d2_acted <= 1'b0;
        d2_pass <= 1'b0;
      end else begin
        if (d2_leave) begin
          d2_valid <= 1'b0;
        end
        if (act) begin
          d2_acted <= 1'b1;
        end
        if (issue && !last_pass) begin
          d2_pass <= 1'b1;
        end
      end
    end
  end

  // late fields: the window entry of a first beat and the hold data of a
  // replay beat reach their read register while the beat is in D1 or D2
  always_ff @(posedge clk) begin
    if (take_replay || take_ingress) begin
      d1_replay <= take_replay;
      d1_beat <= take_replay ? replay_read_beat : in_beat;
      d1_first <= take_replay ? (replay_read_beat == 3'd0) : head_first;
      d1_last <= take_replay ? (replay_read_beat == 3'd7) : head_last;
      d1_header <= take_replay ? replay_header : head_header;
      d1_slot <= replay_slot;
      d1_window_addr <= head_window_addr;
      if (take_replay) begin
        d1_late <= LATE_PENDING;
      end else if (window_write && head_needs_window && (head_window_addr == window_write_addr)) begin
        d1_late <= LATE_READY;
        d1_window <= window_write_data;
      end else if (window_write_q && head_needs_window && (head_window_addr == window_write_addr_q)) begin
        d1_late <= LATE_READY;
        d1_window <= window_write_data_q;
      end else begin
        d1_late <= head_needs_window ? LATE_PENDING : LATE_READY;
      end
      d1_data <= head_data;
    end else if (!d1_replay && window_write && (d1_window_addr == window_write_addr)) begin
      d1_late <= LATE_READY;
      d1_window <= window_write_data;
    end else if (d1_late == LATE_PENDING) begin
      d1_late <= LATE_IN_REG;
    end else if (d1_late == LATE_IN_REG) begin
      d1_late <= LATE_READY;
      if (d1_replay) begin
        d1_data <= hold_read_data;
      end else begin
        d1_window <= window_rd[15:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (d1_advance) begin
      d2_replay <= d1_replay;
      d2_first <= d1_first;
      d2_last <= d1_last;
      d2_beat <= d1_beat;
      d2_header <= d1_header;
      d2_slot <= d1_slot;
      d2_window_addr <= d1_window_addr;
      d2_match <= d1_match_next;
      d2_outside <= d1_outside;
      d2_data <= ((d1_late == LATE_IN_REG) && d1_replay) ? hold_read_data : d1_data;
      if (!d1_replay && window_write && (d1_window_addr == window_write_addr)) begin
        d2_late <= LATE_READY;
        d2_window <= window_write_data;
      end else if (d1_late == LATE_PENDING) begin
        d2_late <= LATE_IN_REG;
      end else begin
        d2_late <= LATE_READY;
        d2_window <= ((d1_late == LATE_IN_REG) && !d1_replay) ? window_rd[15:0] : d1_window;
      end
    end else begin
      for (int s = 0; s < 16; s++) begin
        if (close && (finish_slot_q == 4'(s))) begin
          d2_match[s] <= 1'b0;
        end
      end
      if (!d2_replay && window_write && (d2_window_addr == window_write_addr)) begin
        d2_late <= LATE_READY;
        d2_window <= window_write_data;
      end else if (d2_late == LATE_IN_REG) begin
        d2_late <= LATE_READY;
        d2_data <= d2_data_value;
        d2_window <= d2_window_value;
      end
    end
  end

  // packet context
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_action <= ACT_REJECT;
      context_status <= ST_MALFORMED;
      context_slot <= '0;
      context_accept <= 1'b0;
    end else if (act && !d2_replay) begin
      context_action <= decide_action;
      context_status <= d2_config ? cfg_status : decide_status;
      context_slot <= decide_slot;
      context_accept <= cfg_accept;
    end
  end

  // configuration writes; the pass counts of L are kept ready in registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_base <= '0;
      window_depth <= 2'd3;
      local_frags <= 3'd4;
      double_pass <= 3'd4 > 3'(NUM_COLUMNS);
      fold_last <= 2'd3;
    end else if (act && d2_cfg_write && cfg_accept) begin
      if (d2_index == REG_WINDOW_BASE) begin
        window_base <= cfg_data[31:0];
      end
      if (d2_index == REG_WINDOW_DEPTH) begin
        window_depth <= cfg_data[1:0];
      end
      if (d2_index == REG_LOCAL_FRAGMENTS) begin
        local_frags <= cfg_data[2:0];
        double_pass <= cfg_data[2:0] > 3'(NUM_COLUMNS);
        fold_last <= cfg_data[1:0] - 2'd1;
      end
    end
  end

  assign table_write = issue & d2_cfg_write & (d2_index == REG_COEF_TABLE)
                       & (decide_now ? cfg_accept : context_accept);
  assign table_group = d2_beat[1:0];
  assign table_data = d2_data;

  // replay entry: start on a due slot between ingress packets
  logic [3:0] due_slot;
  logic [3:0] replay_next;
  logic       replay_start;

  always_comb begin
    due_slot = '0;
    for (int s = 15; s >= 0; s--) begin
      if (slot_due[s]) begin
        due_slot = 4'(s);
      end
    end
  end

  assign replay_start = ~replay_active & (|due_vector) & ~mid_packet & ~init_busy;
  assign replay_next = replay_taken + 4'(take_replay);
  assign hold_read_request = replay_active & ~replay_next[3];
  assign hold_read_bank = replay_next[0];
  assign hold_read_addr = {replay_slot, replay_place, replay_next[2:1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_active <= 1'b0;
      replay_taken <= '0;
      replay_read_q <= 1'b0;
    end else begin
      replay_read_q <= hold_read_request & hold_read_grant;
      if (replay_start) begin
        replay_active <= 1'b1;
        replay_taken <= '0;
      end else if (replay_active) begin
        replay_taken <= replay_next;
        if (replay_next[3]) begin
          replay_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    replay_read_beat <= replay_next[2:0];
    if (replay_start) begin
      replay_slot <= due_slot;
      replay_place <= slot_expected[due_slot][1:0];
      replay_version <= slot_expected[due_slot];
      replay_source <= slot_source[due_slot][slot_expected[due_slot][1:0]];
      replay_tag <= slot_tag[due_slot];
    end
  end

  // ingress packet being written to the hold buffer; the fold lane reads a
  // beat of its version only after D2 has written it. A packet cut short
  // stays open until reset, so no fold reads its missing beats, and a
  // version held at another place of the slot never stops a fold's reads.
  logic       hold_writing;
  logic [1:0] hold_place;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_writing <= 1'b0;
    end else if (issue && d2_last && !d2_cut) begin
      hold_writing <= 1'b0;
    end else if (act && hold_pass) begin
      hold_writing <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (act && hold_pass) begin
      hold_place <= d2_place;
    end
  end

  assign hold_open = hold_writing & (hold_place == lane_read_place);

  always_ff @(posedge clk) begin
    if (hold_write_valid) begin
      hold_count <= d2_beat + 3'd1;
    end
  end

  assign hold_slot = context_slot;

  // fields of the fold lane's slots; the source is registered from the
  // slot of the next pass, so that the coefficient read starts from a
  // register in the cycle after a fold's last pass
  logic [39:0] lane_tag;
  logic [15:0] lane_version;
  logic [3:0]  lane_source;

  assign lane_read_place = slot_expected[lane_read_slot][1:0];
  assign lane_tag = slot_tag[lane_slot];
  assign lane_version = slot_expected[lane_slot];

  always_ff @(posedge clk) begin
    lane_source <= slot_source[lane_next_slot][slot_expected[lane_next_slot][1:0]];
  end

  // slot table updates, all made by D2 or a fold finish but the freeing of
  // a place once its last beat has been read
  logic replay_freed;

  assign replay_freed = take_replay & (replay_read_beat == 3'd7);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 16; s++) begin
        slot_valid[s] <= 1'b0;
        slot_busy[s] <= '0;
        slot_due[s] <= 1'b0;
        slot_folding[s] <= 1'b0;
      end
    end else begin
      for (int s = 0; s < 16; s++) begin
        if (act && d2_update && !d2_replay && (decide_slot == 4'(s))) begin
          if (allocate) begin
            slot_valid[s] <= 1'b1;
            slot_due[s] <= 1'b0;
            slot_folding[s] <= 1'b0;
          end
          if ((decide_action == ACT_HOLD) || (decide_action == ACT_PARK)) begin
            slot_busy[s] <= (allocate ? 4'd0 : slot_busy[s]) | (4'd1 << d2_place);
          end else if (allocate) begin
            slot_busy[s] <= '0;
          end
          if (decide_action == ACT_PARK) begin
            slot_folding[s] <= 1'b1;
          end
        end
        if (replay_freed && (replay_slot == 4'(s))) begin
          slot_busy[s][replay_place] <= 1'b0;
        end
        if (lane_freed && (lane_read_slot == 4'(s))) begin
          slot_busy[s][lane_read_place] <= 1'b0;
        end
        if (version_finish && (finish_slot == 4'(s))) begin
          if (next_held && !next_commit) begin
            slot_due[s] <= 1'b1;
          end
          slot_folding[s] <= park_held;
          if (close) begin
            slot_valid[s] <= 1'b0;
          end
        end
        if (replay_start && (due_slot == 4'(s))) begin
          slot_due[s] <= 1'b0;
        end
      end
    end
  end

  // the expected version advances when a plain first beat is applied, and
  // for a commit when its fold finishes
  always_ff @(posedge clk) begin
    for (int s = 0; s < 16; s++) begin
      if (act && d2_update && (beat_slot == 4'(s))) begin
        if (d2_replay || (decide_action == ACT_APPLY)) begin
          slot_expected[s] <= d2_version + 16'd1;
        end else if (allocate) begin
          slot_expected[s] <= expected;
        end
        if (allocate) begin
          slot_tag[s] <= d2_tag;
        end
        if (!d2_replay && ((decide_action == ACT_HOLD) || (decide_action == ACT_PARK))) begin
          slot_source[s][d2_place] <= d2_source;
          slot_commit[s][d2_place] <= d2_commit;
        end
      end
      if (fold_finish && (finish_slot_q == 4'(s))) begin
        slot_expected[s] <= fold_expected;
      end
    end
  end

  // hold write of a held or parked beat, bank beat[0] at {slot, v[1:0], beat[2:1]}
  assign hold_write_valid = issue & hold_pass;
  assign hold_write_bank = d2_beat[0];
  assign hold_write_addr = {beat_slot, d2_version[1:0], d2_beat[2:1]};
  assign hold_write_data = d2_data_value;

  // apply queue: A0 takes the fold lane's pass, else the queue's head, else
  // D2's operation straight from D2
  localparam int QUEUE_DEPTH = APPLY_QUEUE_DEPTH;
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);

  typedef struct packed {
    logic         apply;
    logic         record;
    logic [3:0]   slot;
    logic [2:0]   beat;
    logic         split;
    logic         second;
    logic [3:0]   source;
    logic [3:0]   status;
    logic [15:0]  version;
    logic [39:0]  tag;
    logic [127:0] data;
  } apply_op_t;

  apply_op_t                queue [QUEUE_DEPTH];
  apply_op_t                d2_op;
  apply_op_t                head;
  logic [QUEUE_BITS-1:0]    queue_write;
  logic [QUEUE_BITS-1:0]    queue_read;
  logic [QUEUE_DEPTH-1:0]   queue_valid;
  logic [QUEUE_DEPTH-1:0]   queue_left;
  logic                     queue_load;
  logic                     queue_push;
  logic                     queue_pop;
  logic                     from_queue;
  logic                     from_d2;
  logic [3:0]               d2_status;

  assign d2_status = d2_replay ? ST_APPLIED
                   : decide_now ? (d2_config ? cfg_status : decide_status) : context_status;

  assign d2_op = '{
    apply:   apply_beat,
    record:  record_pass,
    slot:    beat_slot,
    beat:    d2_beat,
    split:   double_beat,
    second:  d2_pass,
    source:  d2_source,
    status:  d2_status,
    version: d2_version,
    tag:     d2_tag,
    data:    d2_data_value
  };

  assign queue_empty = queue_valid == '0;
  assign queue_full = &queue_valid;
  assign from_queue = ~lane_take & ~queue_empty;
  assign from_d2 = ~lane_take & queue_empty;

  // an entry's clock enable comes from registers only, and the write pointer
  // moves only for an operation that turns out to carry a pass or a record
  assign queue_load = issue & needs_a0 & ~from_d2;
  assign queue_push = queue_load & (apply_beat | record_pass);
  assign queue_pop = from_queue;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    logic      entry_clk;
    apply_op_t entry_op;

    eca_clock_gate u_gate (
      .clk     (clk),
      .enable  (queue_load && (queue_write == QUEUE_BITS'(i))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_op <= d2_op;
    end

    assign queue[i] = entry_op;
    assign queue_left[i] = queue_valid[i] & ~(queue_pop & (queue_read == QUEUE_BITS'(i)));
  end

  assign head = queue[queue_read];

  function automatic logic [QUEUE_BITS-1:0] queue_next(logic [QUEUE_BITS-1:0] pointer);
    return (pointer == QUEUE_BITS'(QUEUE_DEPTH - 1)) ? '0 : pointer + QUEUE_BITS'(1);
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_valid <= '0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_next(queue_write);
      end
      if (queue_pop) begin
        queue_read <= queue_next(queue_read);
      end
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (queue_push && (queue_write == QUEUE_BITS'(i))) begin
          queue_valid[i] <= 1'b1;
        end else if (queue_pop && (queue_read == QUEUE_BITS'(i))) begin
          queue_valid[i] <= 1'b0;
        end
      end
    end
  end

  // the fold lane's next pass waits while an operation of its stripe stays
  // in the queue or is in D2, whether D2 issues it or waits for a
  // completion credit. Stripes are compared by tag bits 7:0, so that a
  // rejected packet's record that has no slot is not overtaken either; an
  // outside-window tag that matches only delays the pass.
  logic [7:0] lane_next_tag;
  logic       queue_slot_hit;
  logic       d2_slot_hit;

  assign lane_next_tag = slot_tag[lane_next_slot][7:0];

  always_comb begin
    queue_slot_hit = 1'b0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      queue_slot_hit = queue_slot_hit | (queue_left[i] & (queue[i].tag[7:0] == lane_next_tag));
    end
  end

  assign d2_slot_hit = d2_valid & needs_a0 & ~fold_hold & (d2_tag[7:0] == lane_next_tag);
  assign lane_slot_queued = queue_slot_hit | d2_slot_hit;

  // the record of a rejected packet leaves D2 with its last beat, so the
  // fold's last pass waits for it, and for a first beat of its stripe that
  // D2 may decide in this cycle. A packet cut short owes no record (the
  // top's malformed record stands for it), and its cut beat ends the wait.
  logic       owed_valid;
  logic [7:0] owed_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed_valid <= 1'b0;
    end else if (issue && (record_pass || d2_cut)) begin
      owed_valid <= 1'b0;
    end else if (act && !d2_replay && !d2_config && (decide_action == ACT_REJECT)) begin
      owed_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (act) begin
      owed_tag <= d2_tag[7:0];
    end
  end

  assign lane_record_owed = owed_valid & (owed_tag == lane_next_tag);
  assign lane_record_wait = lane_record_owed
                            | (decide_now & ~fold_hold & ~d2_config & (d2_tag[7:0] == lane_next_tag));

  // A0 pass
  logic       pass_split;
  logic       pass_second;
  logic [3:0] pass_fragments;

  assign pass_split = lane_take ? double_pass : from_queue ? head.split : double_beat;
  assign pass_second = lane_take ? lane_second : from_queue ? head.second : d2_pass;

  always_comb begin
    pass_base = 2'd0;
    if (pass_split && pass_second) begin
      pass_base = 2'd2;
      pass_fragments = (local_frags == 3'd3) ? 4'b0100 : 4'b1100;
    end else if (pass_split) begin
      pass_fragments = 4'b0011;
    end else begin
      pass_fragments = 4'((5'd1 << local_frags) - 5'd1);
    end
  end

  assign pass_valid = lane_take | (from_queue & head.apply) | (from_d2 & issue & apply_beat);
  assign pass_slot = lane_take ? lane_slot : from_queue ? head.slot : beat_slot;
  assign pass_beat = lane_take ? lane_beat : from_queue ? head.beat : d2_beat;
  assign pass_mask = pass_fragments;
  assign pass_source = lane_take ? lane_source : from_queue ? head.source : d2_source;

  // A0 registers; the completion credit goes with D2's issue, not with A0
  logic record_a0;

  assign record_a0 = (lane_take & lane_last) | (from_queue & head.record) | (from_d2 & issue & record_pass);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a0_valid <= 1'b0;
      a0_record <= 1'b0;
    end else begin
      a0_valid <= pass_valid;
      a0_record <= record_a0;
    end
  end

  always_ff @(posedge clk) begin
    a0_slot <= pass_slot;
    a0_beat <= pass_beat;
    a0_mask <= pass_fragments;
    a0_fold <= lane_take;
    a0_base <= pass_base;
    a0_tag <= lane_take ? lane_tag : from_queue ? head.tag : d2_tag;
    a0_data <= lane_take ? lane_data : from_queue ? head.data : d2_data_value;
    a0_source <= pass_source;
    a0_config <= d2_config & from_d2;
    a0_commit <= lane_take;
    a0_version <= lane_take ? lane_version : from_queue ? head.version : d2_version;
    a0_opcode <= d2_opcode;
    a0_index <= d2_index;
    a0_value <= (d2_cfg_read && !cfg_bad) ? cfg_value : 32'd0;
    a0_status <= lane_take ? ST_APPLIED : from_queue ? head.status : d2_status;
  end

  // completion credits; the fold lane sees them one cycle ahead, with D2's
  // possible record counted
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_credit_q <= 1'b0;
      cpl_credits <= 4'(CPL_QUEUE_DEPTH);
    end else begin
      cpl_credit_q <= cpl_credit;
      cpl_credits <= cpl_credits + 4'(cpl_credit_q) - 4'(issue & record_pass) - 4'(lane_take & lane_last);
    end
  end

  assign lane_credit = (cpl_credits + 4'(cpl_credit_q) - 4'(issue & record_reserve) - 4'(lane_take & lane_last)) != '0;

  // fold request when a commit is parked
  assign fold_request = fold_push;
  assign fold_tag = fold_finish ? slot_tag[finish_slot_q] : d2_tag;
  assign fold_frags = local_frags;

  assign idle = (valid_vector == '0) & writes_returned & lane_idle & queue_empty;

  // lockstep signature of the D2 decision: bit 0 pass issued, 1 beat leaves,
  // 2 decision taken, 3 replay beat, 7:4 status, 11:8 slot, 12 hold write,
  // 13 window write, 14 fold request, 15 record; bit 15 is taken at A0,
  // because D2 and the fold lane can both issue a record in one cycle
  assign lockstep = {record_a0, fold_request, window_write, hold_write_valid,
                     beat_slot, (decide_now ? (d2_config ? cfg_status : decide_status) : context_status),
                     d2_valid & d2_replay, act, d2_leave, issue | lane_take};

endmodule
