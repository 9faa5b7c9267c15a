module eca_fold_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // fold queue
  input  logic         fold_push,
  input  logic [3:0]   fold_push_slot,
  // hold buffer reads into the delta buffer
  output logic [3:0]   read_slot,
  input  logic [1:0]   read_place,
  input  logic         hold_open,
  input  logic [3:0]   hold_slot,
  input  logic [2:0]   hold_count,
  output logic         hold_request,
  output logic         hold_bank,
  output logic [7:0]   hold_addr,
  input  logic         hold_grant,
  input  logic [127:0] hold_data,
  output logic         freed,
  // passes into A0
  input  logic         double_pass,
  input  logic [1:0]   last_fragment,
  input  logic         credit,
  input  logic         finish_waits,
  input  logic         slot_queued,
  input  logic         record_wait,
  input  logic         record_owed,
  input  logic         sum_taken,
  output logic         claim,
  output logic         take,
  output logic [3:0]   slot,
  output logic [3:0]   next_slot,
  output logic [2:0]   beat,
  output logic         second,
  output logic         last,
  output logic [127:0] data,
  output logic         idle
);

  // fold queue, one entry per folding slot, read ahead by the hold reads;
  // a push waits one cycle in a register, so that the queue does not hang
  // on the D2 decision
  logic [3:0] queue [16];
  logic [4:0] queue_write;
  logic [4:0] read_pointer;
  logic [4:0] issue_pointer;
  logic       push_q;
  logic [3:0] push_slot_q;

  always_ff @(posedge clk) begin
    push_slot_q <= fold_push_slot;
    if (push_q) begin
      queue[queue_write[3:0]] <= push_slot_q;
    end
  end

  assign read_slot = queue[read_pointer[3:0]];

  // hold reads run up to four beats ahead of the passes
  logic [2:0] read_beat;
  logic [2:0] ahead;
  logic       beat_end;
  logic       consume;

  assign beat_end = ~double_pass | second;
  assign consume = take & beat_end;
  assign ahead = read_beat - beat;

  assign hold_request = (read_pointer != queue_write)
                        & ((ahead != 3'd4) | consume)
                        & ~(hold_open & (hold_slot == read_slot) & (read_beat >= hold_count));
  assign hold_bank = read_beat[0];
  assign hold_addr = {read_slot, read_place, read_beat[2:1]};
  assign freed = hold_request & hold_grant & (read_beat == 3'd7);

  // read data reaches the hold read register three cycles after the grant
  // and fills the delta buffer in order
  logic [2:0] read_pipe;
  logic [1:0] fill;
  logic [3:0] delta_valid;
  logic [3:0] filled;
  logic [3:0] consumed;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      filled[e] = read_pipe[2] & (fill == 2'(e));
      consumed[e] = consume & (beat[1:0] == 2'(e));
    end
  end

  logic [127:0] delta [4];

  for (genvar e = 0; e < 4; e++) begin : g_delta
    logic         entry_clk;
    logic [127:0] entry_data;

    eca_clock_gate u_gate (
      .clk     (clk),
      .enable  (filled[e]),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= hold_data;
    end

    assign delta[e] = entry_data;
  end

  assign data = delta[beat[1:0]];

  // next pass, advanced by the pass taken this cycle
  logic [2:0] next_beat;
  logic       next_second;
  logic [4:0] next_pointer;
  logic [3:0] next_valid;
  logic       first_pass;
  logic [3:0] beat_size;
  logic [3:0] reserved;
  logic [3:0] next_reserved;
  logic       next_last;
  logic       next_ready;
  logic       next_take;
  logic       ready;

  assign last = beat_end & (beat == 3'd7);
  assign next_beat = consume ? beat + 3'd1 : beat;
  assign next_second = take ? ~beat_end : second;
  assign next_pointer = (take & last) ? issue_pointer + 5'd1 : issue_pointer;
  assign next_valid = (delta_valid & ~consumed) | filled;
  assign next_last = (~double_pass | next_second) & (next_beat == 3'd7);

  // the sum ring is reserved a beat at a time and freed a fragment at a time
  assign beat_size = {2'd0, last_fragment} + 4'd1;
  assign first_pass = take & ~second;
  assign next_reserved = reserved + (first_pass ? beat_size : 4'd0) - 4'(sum_taken);

  // a pass needs its delta beat, room in the sum ring for a new beat, and
  // for the last one a completion credit and a free finish register
  assign next_ready = (next_pointer != queue_write)
                      & next_valid[next_beat[1:0]]
                      & (next_second | ((next_reserved + beat_size) <= 4'd8))
                      & (~next_last | (credit & ~finish_waits & ~(take & last)));

  // a ready pass yields A0 while a fold finish waits, so that D2 can reach a
  // cycle in which the finish is taken, and while a pass or record of its
  // own slot sits in the apply queue or leaves D2 for it. The last pass
  // carries the commit's record, so it also waits for the records of its
  // stripe's packets that D2 has decided.
  assign next_take = next_ready & ~finish_waits & ~slot_queued & ~(next_last & record_wait);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_q <= 1'b0;
      queue_write <= '0;
      read_pointer <= '0;
      issue_pointer <= '0;
      read_beat <= '0;
      read_pipe <= '0;
      fill <= '0;
      delta_valid <= '0;
      ready <= 1'b0;
      take <= 1'b0;
      beat <= '0;
      second <= 1'b0;
      reserved <= '0;
    end else begin
      push_q <= fold_push;
      if (push_q) begin
        queue_write <= queue_write + 5'd1;
      end
      if (hold_request && hold_grant) begin
        read_beat <= read_beat + 3'd1;
        if (read_beat == 3'd7) begin
          read_pointer <= read_pointer + 5'd1;
        end
      end
      read_pipe <= {read_pipe[1:0], hold_request & hold_grant};
      if (read_pipe[2]) begin
        fill <= fill + 2'd1;
      end
      delta_valid <= next_valid;
      ready <= next_ready;
      take <= next_take;
      beat <= next_beat;
      second <= next_second;
      issue_pointer <= next_pointer;
      reserved <= next_reserved;
    end
  end

  // slot of the next pass, also given ahead for the source register
  assign next_slot = queue[next_pointer[3:0]];

  always_ff @(posedge clk) begin
    slot <= next_slot;
  end

  assign idle = (issue_pointer == queue_write) & (reserved == '0);

  // a last pass that is ready or taken holds D2's next first beat of its
  // stripe until the fold has finished
  assign claim = last & (take | ready);

  // a ready pass enters A0 within 19 cycles while completion credits come
  // back and no packet of its stripe still owes its record (specification,
  // Sharing A0), so cycles without either start the count again
  logic waiting;
  logic owed_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed_q <= 1'b0;
    end else begin
      owed_q <= next_last & record_owed;
    end
  end

  assign waiting = ready & ~take & credit & ~owed_q;

  wait_bound: assert property (@(posedge clk) disable iff (!rst_n) !(&{
      waiting,
      $past(waiting, 1),
      $past(waiting, 2),
      $past(waiting, 3),
      $past(waiting, 4),
      $past(waiting, 5),
      $past(waiting, 6),
      $past(waiting, 7),
      $past(waiting, 8),
      $past(waiting, 9),
      $past(waiting, 10),
      $past(waiting, 11),
      $past(waiting, 12),
      $past(waiting, 13),
      $past(waiting, 14),
      $past(waiting, 15),
      $past(waiting, 16),
      $past(waiting, 17),
      $past(waiting, 18),
      $past(waiting, 19)}));

endmodule
