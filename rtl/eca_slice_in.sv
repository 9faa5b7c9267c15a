module eca_slice_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // pins
  input  logic         in_valid,
  input  logic         in_last,
  input  logic [63:0]  in_header,
  input  logic [127:0] in_data,
  output logic         in_credit,
  // credits owed after the initialisation walk
  input  logic         credit_grant,
  // ingress head toward S0
  output logic         head_valid,
  output logic         head_last,
  output logic [63:0]  head_header,
  output logic [127:0] head_data,
  input  logic         take,
  // the head of the next cycle, when this head stays and when it is taken
  output logic         stay_valid,
  output logic [63:0]  stay_header,
  output logic         taken_valid,
  output logic [63:0]  taken_header
);

  localparam int DEPTH = eca_pkg::SLICE_IN_FIFO_DEPTH;

  // pin registers
  logic         ir_valid;
  logic         ir_last;
  logic [63:0]  ir_header;
  logic [127:0] ir_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ir_valid <= 1'b0;
    end else begin
      ir_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    ir_last <= in_last;
    ir_header <= in_header;
    ir_data <= in_data;
  end

  // input FIFO, bypassed when empty
  logic [192:0] entry [DEPTH];
  logic [2:0]   wr_ptr;
  logic [2:0]   rd_ptr;
  logic [3:0]   count;
  logic         empty;
  logic         bypass;
  logic         pop;
  logic         push;
  logic [192:0] head_entry;

  assign empty = count == '0;
  assign bypass = empty & take;
  assign pop = ~empty & take;
  assign push = ir_valid & ~bypass;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    eca_clock_gate u_gate (
      .clk     (clk),
      .enable  (push && (wr_ptr == 3'(i))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    logic [192:0] entry_data;

    always_ff @(posedge entry_clk) begin
      entry_data <= {ir_last, ir_header, ir_data};
    end

    assign entry[i] = entry_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      count <= '0;
    end else begin
      if (push) begin
        wr_ptr <= wr_ptr + 3'd1;
      end
      if (pop) begin
        rd_ptr <= rd_ptr + 3'd1;
      end
      count <= count + 4'(push) - 4'(pop);
    end
  end

  assign head_entry = entry[rd_ptr];
  assign head_valid = empty ? ir_valid : 1'b1;
  assign head_last = empty ? ir_last : head_entry[192];
  assign head_header = empty ? ir_header : head_entry[191:128];
  assign head_data = empty ? ir_data : head_entry[127:0];

  // next head, both ways, so that the late take only selects
  logic [2:0] rd_ptr_after;

  assign rd_ptr_after = rd_ptr + 3'd1;

  always_comb begin
    if (!empty) begin
      stay_valid = 1'b1;
      stay_header = head_entry[191:128];
    end else if (ir_valid) begin
      stay_valid = 1'b1;
      stay_header = ir_header;
    end else begin
      stay_valid = in_valid;
      stay_header = in_header;
    end
  end

  always_comb begin
    if (count > 4'd1) begin
      taken_valid = 1'b1;
      taken_header = entry[rd_ptr_after][191:128];
    end else if ((count == 4'd1) && ir_valid) begin
      taken_valid = 1'b1;
      taken_header = ir_header;
    end else begin
      taken_valid = in_valid;
      taken_header = in_header;
    end
  end

  // one credit for each beat taken, eight after the walk
  logic [4:0] owed;
  logic [4:0] owed_total;
  logic       send;

  assign owed_total = owed + 5'(take) + (credit_grant ? 5'(DEPTH) : 5'd0);
  assign send = owed_total != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= '0;
      in_credit <= 1'b0;
    end else begin
      owed <= owed_total - 5'(send);
      in_credit <= send;
    end
  end

endmodule
