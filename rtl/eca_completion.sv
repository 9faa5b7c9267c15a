module eca_completion
  import eca_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic walk_done,

  input  logic slice_cpl_valid,
  input  logic [63:0] slice_cpl_data,
  input  logic slice_cpl_commit,
  input  logic slice_cpl_config,
  output logic cpl_credit,

  output logic cpl_valid,
  input  logic cpl_ready,
  output logic [63:0] cpl_data,

  input  logic cfg_sent,
  input  logic [3:0] cfg_opcode,
  input  logic [15:0] cfg_index,
  input  logic [63:0] cfg_value,
  output logic cfg_release,

  input  logic bad_valid,
  input  logic [63:0] bad_record,
  output logic own_busy,

  input  logic fold_written,

  input  logic slice_idle,
  input  logic [NUM_SLICES*16-1:0] slice_lockstep,

  output logic [MAX_FRAGMENTS*64-1:0] frag_base,

  output logic mbist_start,
  output logic [NUM_MACROS-1:0] mbist_mask,
  input  logic mbist_done,
  input  logic [5:0] mbist_failures,
  output logic [7:0] result_index,
  input  logic [15:0] result_value
);

  localparam int DEPTH = CPL_QUEUE_DEPTH;
  localparam int POINTER_BITS = 3;
  localparam int COUNT_BITS = 4;

  logic [63:0] queue_record [DEPTH];
  logic [DEPTH-1:0] queue_wait;
  logic [DEPTH-1:0] queue_drop;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0] queue_count;
  logic [COUNT_BITS-1:0] queue_count_next;
  logic [COUNT_BITS-1:0] folds_done;
  logic [COUNT_BITS-1:0] folds_left;
  logic commit_out;

  logic arrival_valid;
  logic [63:0] arrival_record;
  logic arrival_commit;
  logic arrival_config;
  logic arrival_applied;
  logic arrival_match;
  logic arrival_ready;
  logic [63:0] arrival_filled;
  logic swallow;
  logic bypass;
  logic [63:0] head_record;
  logic head_ready;
  logic head_out;
  logic head_drop;
  logic push;
  logic pop;
  logic out_free;
  logic own_valid;
  logic own_first;
  logic own_out;
  logic own_mbist;
  logic [63:0] own_record;
  logic [COUNT_BITS-1:0] own_ahead;

  logic cfg_pending;
  logic [63:0] cfg_value_q;
  logic [3:0] cfg_opcode_q;
  logic [15:0] cfg_index_q;
  logic cfg_write;
  logic index_base_low;
  logic index_base_high;
  logic index_mbist_start;
  logic index_status;
  logic index_result;
  logic fill_enable;
  logic [31:0] read_value;
  logic [31:0] fill_value;
  logic [63:0] base [MAX_FRAGMENTS];

  logic index_reject;
  logic reject_read;
  logic [15:0] reject_value;
  logic handover;
  logic [3:0] handover_status;
  logic [15:0] reject_stale;
  logic [15:0] reject_beyond;
  logic [15:0] reject_outside;
  logic [15:0] reject_full;
  logic [15:0] reject_duplicate;

  logic lockstep_event;
  logic lockstep_mismatch;
  logic lockstep_differ;
  logic lockstep_error;
  logic idle;

  // pending configuration packet
  always_ff @(posedge clk) begin
    if (cfg_sent) begin
      cfg_opcode_q <= cfg_opcode;
      cfg_index_q <= cfg_index;
      cfg_value_q <= cfg_value;
    end
  end

  assign cfg_write = cfg_opcode_q == OP_CFG_WRITE;
  assign index_base_low = cfg_index_q[15:2] == REG_FRAG_BASE_LO[15:2];
  assign index_base_high = cfg_index_q[15:2] == REG_FRAG_BASE_HI[15:2];
  assign index_mbist_start = cfg_index_q == REG_MBIST_START;
  assign index_status = cfg_index_q == REG_STATUS;
  assign index_result = cfg_index_q[15:8] == REG_MBIST_RESULT[15:8];
  assign index_reject = cfg_index_q[15:4] == REG_REJECT_COUNT[15:4]
                        && (cfg_index_q[3:0] == ST_STALE || cfg_index_q[3:0] == ST_BEYOND_WINDOW
                            || cfg_index_q[3:0] == ST_OUTSIDE_WINDOW || cfg_index_q[3:0] == ST_TABLE_FULL
                            || cfg_index_q[3:0] == ST_DUPLICATE);
  assign fill_enable = !cfg_write && (index_base_low || index_base_high || index_status || index_result);
  assign result_index = cfg_index_q[7:0];

  // top register values, settled long before the record returns
  always_comb begin
    read_value = 32'd0;
    if (index_base_low) begin
      read_value = base[cfg_index_q[1:0]][31:0];
    end else if (index_base_high) begin
      read_value = base[cfg_index_q[1:0]][63:32];
    end else if (index_status) begin
      read_value = {30'd0, idle, lockstep_error};
    end else if (index_result) begin
      read_value = {16'd0, result_value};
    end
  end

  always_ff @(posedge clk) begin
    fill_value <= read_value;
  end

  // arrival register: the configuration record is recognised here
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= slice_cpl_valid;
    end
  end

  always_ff @(posedge clk) begin
    arrival_record <= slice_cpl_data;
    arrival_commit <= slice_cpl_commit;
    arrival_config <= slice_cpl_config;
  end

  assign arrival_applied = arrival_record[63:60] == ST_APPLIED;

  // only one configuration packet is outstanding at a time
  assign arrival_match = arrival_valid && arrival_config && cfg_pending;

  assign swallow = arrival_match && arrival_applied && cfg_write && index_mbist_start;
  // A count read arrives as bad register with value 0, so only status bit 63
  // and value bits 15:0 are replaced, and the other bits keep their logic.
  assign arrival_filled[63] = arrival_record[63] && !reject_read;
  assign arrival_filled[62:32] = arrival_record[62:32];
  assign arrival_filled[31:16] = arrival_match && arrival_applied && fill_enable ? fill_value[31:16]
                                                                                : arrival_record[31:16];
  assign arrival_filled[15:0] = reject_read ? reject_value
                              : arrival_match && arrival_applied && fill_enable ? fill_value[15:0] : arrival_record[15:0];
  // Commit records and fold writes come in the same order, so a commit
  // record leaves once a fold's last write has been accepted for it. It can
  // arrive before or after that write.
  assign arrival_ready = !arrival_commit || folds_done != '0;
  assign head_record = queue_record[read_pointer];
  assign head_ready = queue_count != '0 && (!queue_wait[read_pointer] || folds_done != '0);

  // Records leave in order: own record, queue, then a record passing an
  // empty queue. The MBIST start record is queued as a drop entry, so that
  // its credit returns in order with the others.
  assign out_free = !cpl_valid || cpl_ready;
  assign own_first = own_valid && own_ahead == '0;
  assign own_out = own_first && out_free;
  assign head_drop = head_ready && queue_drop[read_pointer];
  assign head_out = head_ready && !queue_drop[read_pointer] && out_free && !own_first;
  assign bypass = arrival_valid && !swallow && arrival_ready && queue_count == '0 && out_free && !own_first;
  assign push = arrival_valid && !bypass;
  assign pop = head_out || head_drop;
  assign commit_out = (head_out && queue_wait[read_pointer]) || (bypass && arrival_commit);
  assign folds_left = folds_done - {{(COUNT_BITS-1){1'b0}}, commit_out};
  assign queue_count_next = queue_count + {{(COUNT_BITS-1){1'b0}}, push} - {{(COUNT_BITS-1){1'b0}}, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
      folds_done <= '0;
      cpl_credit <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : read_pointer + 1'b1;
      end
      queue_count <= queue_count_next;
      folds_done <= fold_written ? folds_left + 1'b1 : folds_left;
      cpl_credit <= pop || bypass;
    end
  end

  // The entry at the write pointer is free whenever a record arrives, since
  // the slices hold a credit for it. It takes every arrival, also one that
  // bypasses, so that cpl_ready drives no load enable.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (arrival_valid && write_pointer == POINTER_BITS'(entry)) begin
        queue_record[entry] <= arrival_filled;
        queue_drop[entry] <= swallow;
        queue_wait[entry] <= arrival_commit;
      end
    end
  end

  // own records: malformed packet, MBIST run
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_valid <= 1'b0;
      own_mbist <= 1'b0;
      own_ahead <= '0;
    end else if (bad_valid || mbist_done) begin
      own_valid <= 1'b1;
      own_mbist <= mbist_done;
      own_ahead <= queue_count_next;
    end else begin
      if (own_out) begin
        own_valid <= 1'b0;
      end
      if (pop && own_ahead != '0) begin
        own_ahead <= own_ahead - 1'b1;
      end
    end
  end

  // Both sources hold still while the record waits: the malformed packet
  // stays in the ingress, and ingress stays held until the MBIST record leaves.
  assign own_record = own_mbist ? {ST_APPLIED, OP_CFG_WRITE, 8'h00, REG_MBIST_START, 26'd0, mbist_failures}
                                : bad_record;

  assign own_busy = own_valid;

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_valid <= 1'b0;
    end else if (out_free) begin
      cpl_valid <= own_first || (head_ready && !queue_drop[read_pointer]) || bypass;
    end
  end

  always_ff @(posedge clk) begin
    if (own_out) begin
      cpl_data <= own_record;
    end else if (head_out) begin
      cpl_data <= head_record;
    end else if (bypass) begin
      cpl_data <= arrival_filled;
    end
  end

  // configuration results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_pending <= 1'b0;
      for (int fragment = 0; fragment < MAX_FRAGMENTS; fragment++) begin
        base[fragment] <= 64'd0;
      end
    end else begin
      if (cfg_sent) begin
        cfg_pending <= 1'b1;
      end else if (arrival_match) begin
        cfg_pending <= 1'b0;
      end
      if (arrival_match && arrival_applied && cfg_write && index_base_low) begin
        base[cfg_index_q[1:0]] <= cfg_value_q;
      end
    end
  end

  assign cfg_release = (arrival_match && !swallow) || (own_out && own_mbist);
  assign mbist_start = swallow;
  assign mbist_mask = cfg_value_q[NUM_MACROS-1:0];

  always_comb begin
    for (int fragment = 0; fragment < MAX_FRAGMENTS; fragment++) begin
      frag_base[fragment*64 +: 64] = base[fragment];
    end
  end

  // rejection counts
  // A count moves while its read is in flight, so it is taken straight from
  // its register in the cycle that the read's record spends in the arrival
  // register, and cleared at the end of that cycle.
  assign reject_read = arrival_match && !cfg_write && index_reject;
  assign handover = cpl_valid && cpl_ready;
  assign handover_status = cpl_data[63:60];

  always_comb begin
    case (cfg_index_q[3:0])
      ST_STALE: reject_value = reject_stale;
      ST_BEYOND_WINDOW: reject_value = reject_beyond;
      ST_OUTSIDE_WINDOW: reject_value = reject_outside;
      ST_TABLE_FULL: reject_value = reject_full;
      default: reject_value = reject_duplicate;
    endcase
  end

  // a record handed over in the cycle of the read starts the next count
  function automatic logic [15:0] count_next(logic [15:0] count, logic step, logic clear);
    if (clear) begin
      return {15'd0, step};
    end else if (step && count != 16'hFFFF) begin
      return count + 16'd1;
    end
    return count;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reject_stale <= '0;
      reject_beyond <= '0;
      reject_outside <= '0;
      reject_full <= '0;
      reject_duplicate <= '0;
    end else begin
      reject_stale <= count_next(reject_stale, handover && handover_status == ST_STALE,
                                 reject_read && cfg_index_q[3:0] == ST_STALE);
      reject_beyond <= count_next(reject_beyond, handover && handover_status == ST_BEYOND_WINDOW,
                                  reject_read && cfg_index_q[3:0] == ST_BEYOND_WINDOW);
      reject_outside <= count_next(reject_outside, handover && handover_status == ST_OUTSIDE_WINDOW,
                                   reject_read && cfg_index_q[3:0] == ST_OUTSIDE_WINDOW);
      reject_full <= count_next(reject_full, handover && handover_status == ST_TABLE_FULL,
                                reject_read && cfg_index_q[3:0] == ST_TABLE_FULL);
      reject_duplicate <= count_next(reject_duplicate, handover && handover_status == ST_DUPLICATE,
                                     reject_read && cfg_index_q[3:0] == ST_DUPLICATE);
    end
  end

  // the initialisation walk and the malformed record leave every count as
  // it was, which the ports can't show
  logic [79:0] counts;

  assign counts = {reject_stale, reject_beyond, reject_outside, reject_full, reject_duplicate};

  walk_keeps_counts: assert property (@(posedge clk) disable iff (!rst_n)
      !walk_done |=> counts == $past(counts));

  malformed_not_counted: assert property (@(posedge clk) disable iff (!rst_n)
      handover && handover_status == ST_MALFORMED && !reject_read |=> counts == $past(counts));

  // status: lockstep compare and idle
  // Bits 11:4 of a signature (slot and status) repeat the last decision's
  // context, which is unset until the first decision after reset, so they
  // are compared only in a cycle where slice 0 shows an event bit.
  assign lockstep_event = |{slice_lockstep[15:12], slice_lockstep[3:0]};

  always_comb begin
    lockstep_mismatch = 1'b0;
    for (int slice = 1; slice < NUM_SLICES; slice++) begin
      lockstep_mismatch = lockstep_mismatch
                          || slice_lockstep[slice*16+12 +: 4] != slice_lockstep[15:12]
                          || slice_lockstep[slice*16 +: 4] != slice_lockstep[3:0]
                          || (lockstep_event && slice_lockstep[slice*16+4 +: 8] != slice_lockstep[11:4]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lockstep_differ <= 1'b0;
      lockstep_error <= 1'b0;
      idle <= 1'b0;
    end else begin
      lockstep_differ <= lockstep_mismatch;
      lockstep_error <= lockstep_error || (walk_done && lockstep_differ);
      idle <= slice_idle;
    end
  end

endmodule
