module eca_accum #(
  parameter int NUM_COLUMNS = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  // initialisation walk
  input  logic                       init_busy,
  input  logic [6:0]                 init_addr,
  // pass leaving D2
  input  logic                       pass_valid,
  input  logic [3:0]                 pass_slot,
  input  logic [2:0]                 pass_beat,
  input  logic [3:0]                 pass_mask,
  // the same pass in A0
  input  logic                       a0_valid,
  input  logic [3:0]                 a0_slot,
  input  logic [2:0]                 a0_beat,
  input  logic [3:0]                 a0_mask,
  input  logic                       a0_fold,
  input  logic [1:0]                 a0_base,
  input  logic [7:0]                 a0_tag,
  input  logic [NUM_COLUMNS*128-1:0] product,
  // fold write-out
  input  logic [31:0]                window_base,
  input  logic [1:0]                 last_fragment,
  output logic                       sum_taken,
  output logic                       writes_returned,
  // memory pins
  input  logic                       mem_r_valid,
  input  logic [127:0]               mem_r_data,
  output logic                       mem_r_credit,
  output logic                       mem_w_valid,
  output logic [127:0]               mem_w_data,
  output logic [39:0]                mem_w_tag,
  output logic [1:0]                 mem_w_frag,
  output logic [2:0]                 mem_w_beat,
  input  logic                       mem_w_credit,
  // memory test
  input  logic                       bist_active,
  input  logic                       bist_valid,
  input  logic                       bist_write,
  input  logic [7:0]                 bist_addr,
  input  logic                       bist_data,
  input  logic [7:0]                 bist_select,
  output logic [7:0]                 bist_fail,
  output logic [7:0]                 bist_done,
  output logic [7:0]                 bist_failed
);

  localparam int RFIFO_DEPTH = eca_pkg::READ_FIFO_DEPTH;
  localparam int WQ_DEPTH = eca_pkg::WRITE_QUEUE_DEPTH;

  // memory pin registers
  logic         r_valid_q;
  logic [127:0] r_data_q;
  logic         w_credit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid_q <= 1'b0;
      w_credit_q <= 1'b0;
    end else begin
      r_valid_q <= mem_r_valid;
      w_credit_q <= mem_w_credit;
    end
  end

  always_ff @(posedge clk) begin
    r_data_q <= mem_r_data;
  end

  // A1 and A2 pipeline
  logic        a1_valid;
  logic [3:0]  a1_slot;
  logic [2:0]  a1_beat;
  logic [3:0]  a1_mask;
  logic        a1_fold;
  logic [1:0]  a1_base;
  logic [7:0]  a1_tag;
  logic        a2_valid;
  logic [3:0]  a2_slot;
  logic [2:0]  a2_beat;
  logic [3:0]  a2_mask;
  logic        a2_fold;
  logic [1:0]  a2_base;
  logic [7:0]  a2_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a1_valid <= 1'b0;
      a2_valid <= 1'b0;
    end else begin
      a1_valid <= a0_valid;
      a2_valid <= a1_valid;
    end
  end

  always_ff @(posedge clk) begin
    a1_slot <= a0_slot;
    a1_beat <= a0_beat;
    a1_mask <= a0_mask;
    a1_fold <= a0_fold;
    a1_base <= a0_base;
    a1_tag <= a0_tag;
    a2_slot <= a1_slot;
    a2_beat <= a1_beat;
    a2_mask <= a1_mask;
    a2_fold <= a1_fold;
    a2_base <= a1_base;
    a2_tag <= a1_tag;
  end

  // read FIFO
  logic [127:0] rfifo [RFIFO_DEPTH];
  logic [3:0]   rfifo_wr_ptr;
  logic [3:0]   rfifo_rd_ptr;
  logic [4:0]   rfifo_count;
  logic         rfifo_push;
  logic         rfifo_pop;

  // read data that arrives during the initialisation walk is dropped
  assign rfifo_push = r_valid_q & ~init_busy;

  for (genvar i = 0; i < RFIFO_DEPTH; i++) begin : g_rfifo
    logic entry_clk;

    eca_clock_gate u_gate (
      .clk     (clk),
      .enable  (rfifo_push && (rfifo_wr_ptr == 4'(i))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    logic [127:0] entry_data;

    always_ff @(posedge entry_clk) begin
      entry_data <= r_data_q;
    end

    assign rfifo[i] = entry_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rfifo_wr_ptr <= '0;
      rfifo_rd_ptr <= '0;
      rfifo_count <= '0;
      mem_r_credit <= 1'b0;
    end else begin
      if (rfifo_push) begin
        rfifo_wr_ptr <= rfifo_wr_ptr + 4'd1;
      end
      if (rfifo_pop) begin
        rfifo_rd_ptr <= rfifo_rd_ptr + 4'd1;
      end
      rfifo_count <= rfifo_count + 5'(rfifo_push) - 5'(rfifo_pop);
      mem_r_credit <= rfifo_pop;
    end
  end

  // write credits
  logic [3:0] write_credits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_credits <= 4'(WQ_DEPTH);
    end else begin
      write_credits <= write_credits + 4'(w_credit_q) - 4'(rfifo_pop);
    end
  end

  assign writes_returned = write_credits == 4'(WQ_DEPTH);

  // accumulator macros, fragment j half h at index 2j+h
  logic [63:0]  acc_rd [8];
  logic [63:0]  acc_new [8];
  logic [127:0] column_product [4];

  for (genvar c = 0; c < 4; c++) begin : g_column
    if (c < NUM_COLUMNS) begin : g_used
      assign column_product[c] = product[128*c +: 128];
    end else begin : g_unused
      assign column_product[c] = '0;
    end
  end

  // fragment f takes column f - base
  always_comb begin
    for (int f = 0; f < 4; f++) begin
      logic [1:0]   column;
      logic [127:0] fragment_product;
      column = 2'(f) - a2_base;
      fragment_product = column_product[column];
      acc_new[2*f] = acc_rd[2*f] ^ fragment_product[63:0];
      acc_new[2*f+1] = acc_rd[2*f+1] ^ fragment_product[127:64];
    end
  end

  for (genvar m = 0; m < 8; m++) begin : g_macro
    logic        func_ren;
    logic        func_wen;
    logic [6:0]  func_raddr;
    logic [6:0]  func_waddr;
    logic [63:0] func_wdata;
    logic        macro_ren;
    logic        macro_wen;
    logic [6:0]  macro_raddr;
    logic [6:0]  macro_waddr;
    logic [63:0] macro_wdata;

    // a fold writes zero back
    always_comb begin
      if (init_busy) begin
        func_ren = 1'b0;
        func_raddr = {pass_slot, pass_beat};
        func_wen = 1'b1;
        func_waddr = init_addr;
        func_wdata = '0;
      end else begin
        func_ren = pass_valid & pass_mask[m/2];
        func_raddr = {pass_slot, pass_beat};
        func_wen = a2_valid & a2_mask[m/2];
        func_waddr = {a2_slot, a2_beat};
        func_wdata = a2_fold ? '0 : acc_new[m];
      end
    end

    eca_bist_collar #(
      .WIDTH     (64),
      .ADDR_BITS (7),
      .TWO_PORT  (1'b1)
    ) u_collar (
      .clk         (clk),
      .rst_n       (rst_n),
      .bist_active (bist_active),
      .bist_valid  (bist_valid),
      .bist_write  (bist_write),
      .bist_addr   (bist_addr),
      .bist_data   (bist_data),
      .bist_select (bist_select[m]),
      .func_ce     (func_ren),
      .func_we     (func_wen),
      .func_addr   (func_raddr),
      .func_waddr  (func_waddr),
      .func_wdata  (func_wdata),
      .macro_ce    (macro_ren),
      .macro_we    (macro_wen),
      .macro_addr  (macro_raddr),
      .macro_waddr (macro_waddr),
      .macro_wdata (macro_wdata),
      .rd_data     (acc_rd[m]),
      .fail        (bist_fail[m]),
      .done        (bist_done[m]),
      .failed      (bist_failed[m])
    );

    eca_rf_128x64 u_rf (
      .clk       (clk),
      .rst_n     (rst_n),
      .req_ren   (macro_ren),
      .req_raddr (macro_raddr),
      .req_wen   (macro_wen),
      .req_waddr (macro_waddr),
      .req_wdata (macro_wdata),
      .rd_data   (acc_rd[m])
    );
  end

  // sum buffer: a ring of eight fragment sums, two beats at L = 4 and more
  // beats at smaller L, so that the write-out runs at one fragment per cycle
  // for any L. A fold pass writes its fragments from its beat's base, and
  // its sums are ready as soon as it has written them, since a beat's first
  // pass holds its lower fragments.
  logic [127:0] sum [8];
  logic [2:0]   fill_base;
  logic         fill_fold;
  logic [7:0]   fold_tag [2];
  logic [3:0]   ready_count;
  logic         fold_pass;
  logic         beat_end;
  logic [2:0]   beat_size;
  logic [2:0]   pass_sums;

  assign beat_size = {1'b0, last_fragment} + 3'd1;
  assign fold_pass = a2_valid & a2_fold;
  assign beat_end = fold_pass & a2_mask[last_fragment];
  assign pass_sums = 3'(a2_mask[0]) + 3'(a2_mask[1]) + 3'(a2_mask[2]) + 3'(a2_mask[3]);

  for (genvar e = 0; e < 8; e++) begin : g_sum
    logic [2:0]   offset;
    logic         entry_write;
    logic         entry_clk;
    logic [127:0] entry_data;

    assign offset = 3'(e) - fill_base;
    assign entry_write = a2_valid && a2_fold && !offset[2] && a2_mask[offset[1:0]];

    eca_clock_gate u_gate (
      .clk     (clk),
      .enable  (entry_write),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= {acc_new[2*offset[1:0]+1], acc_new[2*offset[1:0]]};
    end

    assign sum[e] = entry_data;
  end

  // the ring holds at most the end of one fold and the start of the next
  always_ff @(posedge clk) begin
    if (fold_pass) begin
      fold_tag[fill_fold] <= a2_tag;
    end
  end

  // write-out: one fragment per cycle against a read FIFO entry and a write
  // credit, fragment by fragment within a beat
  logic [2:0] out_slot;
  logic [1:0] out_fragment;
  logic [2:0] out_beat;
  logic       out_fold;
  logic       out_last;

  assign rfifo_pop = (ready_count != '0) & (rfifo_count != '0) & (write_credits != '0);
  assign out_last = out_fragment == last_fragment;
  assign sum_taken = rfifo_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_base <= '0;
      fill_fold <= 1'b0;
      ready_count <= '0;
      out_slot <= '0;
      out_fragment <= '0;
      out_beat <= '0;
      out_fold <= 1'b0;
    end else begin
      if (beat_end) begin
        fill_base <= fill_base + beat_size;
        if (a2_beat == 3'd7) begin
          fill_fold <= ~fill_fold;
        end
      end
      ready_count <= ready_count + (fold_pass ? {1'b0, pass_sums} : 4'd0) - 4'(rfifo_pop);
      if (rfifo_pop) begin
        out_slot <= out_slot + 3'd1;
        out_fragment <= out_last ? 2'd0 : out_fragment + 2'd1;
        if (out_last) begin
          out_beat <= out_beat + 3'd1;
          if (out_beat == 3'd7) begin
            out_fold <= ~out_fold;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_w_valid <= 1'b0;
    end else begin
      mem_w_valid <= rfifo_pop;
    end
  end

  always_ff @(posedge clk) begin
    mem_w_data <= sum[out_slot] ^ rfifo[rfifo_rd_ptr];
    mem_w_tag <= {window_base, fold_tag[out_fold]};
    mem_w_frag <= out_fragment;
    mem_w_beat <= out_beat;
  end

endmodule
