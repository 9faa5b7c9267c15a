module eca_mem_stage
  import eca_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  output logic walk_done,

  output logic mem_ar_valid,
  input  logic mem_ar_ready,
  output logic [63:0] mem_ar_addr,
  input  logic mem_r_valid,
  output logic mem_r_ready,
  input  logic [NUM_SLICES*LANE_BITS-1:0] mem_r_data,
  output logic mem_w_valid,
  input  logic mem_w_ready,
  output logic [63:0] mem_w_addr,
  output logic [NUM_SLICES*LANE_BITS-1:0] mem_w_data,

  input  logic fold_valid,
  input  logic [39:0] fold_tag,
  input  logic [2:0] fold_frags,
  input  logic read_credit,
  output logic read_valid,
  output logic [NUM_SLICES*LANE_BITS-1:0] read_data,
  input  logic write_valid,
  input  logic [NUM_SLICES*LANE_BITS-1:0] write_data,
  input  logic [7:0] write_tag,
  input  logic [1:0] write_frag,
  input  logic [2:0] write_beat,
  output logic write_accept,
  output logic fold_written,

  input  logic [MAX_FRAGMENTS*64-1:0] frag_base,

  input  logic scan_en
);

  // The slices start their walk one cycle after this unit, behind the spine
  // and their pin register, so the top counts a few cycles more.
  localparam int WALK_CYCLES = 263;

  // a slot folds at most once at a time, but a finished fold can still
  // have reads to issue while its slot's next commit is requested
  localparam int FOLD_DEPTH = 17;
  localparam int READ_LIMIT = 48;

  localparam int STORE_DEPTH = WRITE_QUEUE_DEPTH - 2;

  typedef struct packed {
    logic [7:0] tag;
    logic [1:0] frag;
    logic [2:0] beat;
  } place_t;

  logic [8:0] walk_count;
  logic [63:0] base [MAX_FRAGMENTS];

  logic [7:0] fold_tags [FOLD_DEPTH];
  logic [31:0] fold_base;
  logic [2:0] fold_frags_q;
  logic [4:0] fold_write;
  logic [4:0] fold_read;
  logic [4:0] fold_count;
  logic [7:0] active_tag;
  logic [2:0] issue_beat;
  logic [1:0] issue_frag;
  logic fold_started;
  logic frag_last;
  logic fold_last;
  logic [5:0] outstanding;
  logic [255:0] draining;
  logic issue;
  logic read_take;
  logic write_taken;
  logic [4:0] read_used;
  logic [4:0] read_used_next;

  logic gen_valid;
  logic gen_move;
  logic [63:0] gen_base;
  logic [42:0] gen_offset;
  logic [63:0] gen_sum;
  logic ar_tail_valid;
  logic [63:0] ar_tail_addr;
  logic ar_accept;
  logic ar_head_take;

  place_t store_place [STORE_DEPTH];
  logic [NUM_SLICES*LANE_BITS-1:0] store_data [STORE_DEPTH];
  logic [STORE_DEPTH-1:0] store_write;
  logic [STORE_DEPTH-1:0] store_read;
  logic [3:0] store_count;
  logic store_push;
  logic store_pop;
  logic store_full;
  logic store_empty;
  place_t incoming;
  place_t head_place;
  logic [NUM_SLICES*LANE_BITS-1:0] head_data;
  place_t stage;
  logic [NUM_SLICES*LANE_BITS-1:0] stage_data;
  logic stage_valid;
  logic stage_move;
  logic stage_free;
  logic stage_from_store;
  logic stage_from_input;
  logic stage_clk;
  logic out_clk;
  logic out_free;
  logic [7:0] out_tag;
  logic out_last;
  logic written_q;
  logic [7:0] written_tag_q;

  always_comb begin
    for (int fragment = 0; fragment < MAX_FRAGMENTS; fragment++) begin
      base[fragment] = frag_base[fragment*64 +: 64];
    end
  end

  // initialisation walk
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_count <= '0;
      walk_done <= 1'b0;
    end else if (!walk_done) begin
      walk_count <= walk_count + 1'b1;
      walk_done <= walk_count == 9'(WALK_CYCLES - 1);
    end
  end

  // Read data is dropped during the walk. After it, mem_r_ready stays high
  // while the read FIFOs have room for one more beat than already taken.
  assign read_take = mem_r_valid && mem_r_ready && walk_done;
  assign read_used_next = read_used + {4'd0, read_take} - {4'd0, read_credit};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_r_ready <= 1'b0;
      read_valid <= 1'b0;
      read_used <= '0;
    end else begin
      mem_r_ready <= !walk_done || read_used_next < 5'(READ_FIFO_DEPTH);
      read_valid <= read_take;
      read_used <= read_used_next;
    end
  end

  always_ff @(posedge clk) begin
    read_data <= mem_r_data;
  end

  // Fold requests. Every fold between two idle periods has the window base
  // as its tag bits 39:8 and the same L, so the queue keeps tag bits 7:0.
  // the pointer never passes the last entry, but an index the array does not
  // hold would read unknown, which the equivalence proof can't decide
  assign active_tag = (fold_read < 5'(FOLD_DEPTH)) ? fold_tags[fold_read] : '0;
  assign frag_last = {1'b0, issue_frag} + 3'd1 >= fold_frags_q;
  assign fold_last = frag_last && issue_beat == 3'd7;

  // A fold starts reading only when the last fold of its stripe has had its
  // last write accepted (DR3), and the folds behind it wait, so that reads
  // keep the order of the requests.
  assign issue = fold_count != '0 && outstanding < 6'(READ_LIMIT)
                 && (fold_started || !draining[active_tag])
                 && !(gen_valid && mem_ar_valid && ar_tail_valid);

  always_ff @(posedge clk) begin
    if (fold_valid) begin
      fold_tags[fold_write] <= fold_tag[7:0];
      fold_base <= fold_tag[39:8];
      fold_frags_q <= fold_frags;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fold_write <= '0;
      fold_read <= '0;
      fold_count <= '0;
      issue_beat <= '0;
      issue_frag <= '0;
      fold_started <= 1'b0;
      outstanding <= '0;
      draining <= '0;
    end else begin
      if (fold_valid) begin
        fold_write <= (fold_write == 5'(FOLD_DEPTH - 1)) ? '0 : fold_write + 5'd1;
      end
      if (issue && fold_last) begin
        fold_read <= (fold_read == 5'(FOLD_DEPTH - 1)) ? '0 : fold_read + 5'd1;
      end
      fold_count <= fold_count + {4'd0, fold_valid} - {4'd0, issue && fold_last};
      if (issue) begin
        fold_started <= !fold_last;
        issue_frag <= frag_last ? 2'd0 : issue_frag + 2'd1;
        if (frag_last) begin
          issue_beat <= issue_beat + 3'd1;
        end
      end
      outstanding <= outstanding + {5'd0, issue} - {5'd0, read_take};
      if (written_q) begin
        draining[written_tag_q] <= 1'b0;
      end
      if (issue && !fold_started) begin
        draining[active_tag] <= 1'b1;
      end
    end
  end

  // read address: base select, add, two-entry output queue
  assign ar_accept = mem_ar_valid && mem_ar_ready;
  assign ar_head_take = !mem_ar_valid || ar_accept;
  assign gen_move = gen_valid && (!(mem_ar_valid && ar_tail_valid) || ar_accept);
  assign gen_sum = gen_base + {15'd0, gen_offset, 6'd0};

  always_ff @(posedge clk) begin
    if (issue) begin
      gen_base <= base[issue_frag];
      gen_offset <= {fold_base, active_tag, issue_beat};
    end
    if (ar_head_take && ar_tail_valid) begin
      mem_ar_addr <= ar_tail_addr;
    end else if (ar_head_take && gen_move) begin
      mem_ar_addr <= gen_sum;
    end
    if (gen_move && (ar_tail_valid || !ar_head_take)) begin
      ar_tail_addr <= gen_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gen_valid <= 1'b0;
      mem_ar_valid <= 1'b0;
      ar_tail_valid <= 1'b0;
    end else begin
      gen_valid <= issue || (gen_valid && !gen_move);
      if (ar_head_take) begin
        mem_ar_valid <= ar_tail_valid || gen_move;
        ar_tail_valid <= ar_tail_valid && gen_move;
      end else begin
        ar_tail_valid <= ar_tail_valid || gen_move;
      end
    end
  end

  // write queue: store, head stage, output register
  assign incoming.tag = write_tag;
  assign incoming.frag = write_frag;
  assign incoming.beat = write_beat;

  assign out_free = !mem_w_valid || mem_w_ready;
  assign write_taken = mem_w_valid && mem_w_ready;
  assign fold_written = write_taken && out_last;

  // the stripe's bit clears one cycle after its last write, so that
  // mem_w_ready drives no decoder
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_q <= 1'b0;
    end else begin
      written_q <= fold_written;
    end
  end

  always_ff @(posedge clk) begin
    written_tag_q <= out_tag;
  end
  assign stage_move = stage_valid && out_free;
  assign stage_free = !stage_valid || stage_move;
  assign store_empty = store_count == '0;
  assign stage_from_store = stage_free && !store_empty;
  assign stage_from_input = stage_free && store_empty && write_valid;
  assign store_push = write_valid && !stage_from_input;
  assign store_pop = stage_from_store;
  assign store_full = store_count == 4'(STORE_DEPTH);

  // Store entries are written in place under their own clock gate. The
  // entry at the write pointer takes the slice pins in every cycle while the
  // store has room, so that the slices' write valid drives no gate enable. A
  // full store leaves the slices no write credit, so nothing is lost there.
  for (genvar entry = 0; entry < STORE_DEPTH; entry++) begin : gen_store
    logic entry_clk;

    eca_clock_gate u_gate (
      .clk     (clk),
      .enable  (store_write[entry] && !store_full),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    place_t entry_place;
    logic [NUM_SLICES*LANE_BITS-1:0] entry_data;

    always_ff @(posedge entry_clk) begin
      entry_place <= incoming;
      entry_data <= write_data;
    end

    assign store_place[entry] = entry_place;
    assign store_data[entry] = entry_data;
  end

  // store head through the one-hot read pointer
  always_comb begin
    head_place = '0;
    head_data = '0;
    for (int entry = 0; entry < STORE_DEPTH; entry++) begin
      head_place = head_place | (store_place[entry] & {$bits(place_t){store_read[entry]}});
      head_data = head_data | (store_data[entry] & {(NUM_SLICES*LANE_BITS){store_read[entry]}});
    end
  end

  // head stage and output register
  eca_clock_gate u_stage_gate (
    .clk     (clk),
    .enable  (stage_free),
    .scan_en (scan_en),
    .gclk    (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage <= store_empty ? incoming : head_place;
    stage_data <= store_empty ? write_data : head_data;
  end

  eca_clock_gate u_out_gate (
    .clk     (clk),
    .enable  (stage_move),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    mem_w_addr <= base[stage.frag] + {15'd0, fold_base, stage.tag, stage.beat, 6'd0};
    mem_w_data <= stage_data;
    out_tag <= stage.tag;
    out_last <= stage.beat == 3'd7 && {1'b0, stage.frag} + 3'd1 == fold_frags_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_write <= STORE_DEPTH'(1);
      store_read <= STORE_DEPTH'(1);
      store_count <= '0;
      stage_valid <= 1'b0;
      mem_w_valid <= 1'b0;
      write_accept <= 1'b0;
    end else begin
      if (store_push) begin
        store_write <= {store_write[STORE_DEPTH-2:0], store_write[STORE_DEPTH-1]};
      end
      if (store_pop) begin
        store_read <= {store_read[STORE_DEPTH-2:0], store_read[STORE_DEPTH-1]};
      end
      store_count <= store_count + {3'd0, store_push} - {3'd0, store_pop};
      stage_valid <= stage_from_store || stage_from_input || !stage_free;
      if (out_free) begin
        mem_w_valid <= stage_valid;
      end
      write_accept <= write_taken;
    end
  end

endmodule
