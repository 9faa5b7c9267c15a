module eca_hold (
  input  logic         clk,
  input  logic         rst_n,
  // hold write of a beat leaving D2
  input  logic         write_valid,
  input  logic         write_bank,
  input  logic [7:0]   write_addr,
  input  logic [127:0] write_data,
  // fold lane read into its delta buffer
  input  logic         fold_request,
  input  logic         fold_bank,
  input  logic [7:0]   fold_addr,
  output logic         fold_grant,
  output logic [127:0] fold_data,
  // replay read for the next cycle's S0
  input  logic         read_request,
  input  logic         read_bank,
  input  logic [7:0]   read_addr,
  output logic         read_grant,
  output logic [127:0] read_data,
  // memory test
  input  logic         bist_active,
  input  logic         bist_valid,
  input  logic         bist_write,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic [1:0]   bist_select,
  output logic [1:0]   bist_fail,
  output logic [1:0]   bist_done,
  output logic [1:0]   bist_failed
);

  // writes wait one cycle in a register, so that the port choice does not
  // hang on the D2 decision
  logic         write_q_valid;
  logic         write_q_bank;
  logic [7:0]   write_q_addr;
  logic [127:0] write_q_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q_valid <= 1'b0;
    end else begin
      write_q_valid <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_q_bank <= write_bank;
    write_q_addr <= write_addr;
    write_q_data <= write_data;
  end

  // a write wins its bank, the fold lane reads next and a replay last
  assign fold_grant = fold_request & ~(write_q_valid & (write_q_bank == fold_bank));
  assign read_grant = read_request & ~(write_q_valid & (write_q_bank == read_bank))
                      & ~(fold_grant & (fold_bank == read_bank));

  logic [127:0] bank_rd [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic         func_ce;
    logic         func_we;
    logic [7:0]   func_addr;
    logic         macro_ce;
    logic         macro_we;
    logic [7:0]   macro_addr;
    logic [7:0]   macro_waddr;
    logic [127:0] macro_wdata;
    logic         bank_write;
    logic         bank_fold;
    logic         bank_read;

    assign bank_write = write_q_valid & (write_q_bank == 1'(b));
    assign bank_fold = fold_grant & (fold_bank == 1'(b));
    assign bank_read = read_grant & (read_bank == 1'(b));
    assign func_ce = bank_write | bank_fold | bank_read;
    assign func_we = bank_write;

    always_comb begin
      if (bank_write) begin
        func_addr = write_q_addr;
      end else if (bank_fold) begin
        func_addr = fold_addr;
      end else begin
        func_addr = read_addr;
      end
    end

    eca_bist_collar #(
      .WIDTH     (128),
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
      .bist_select (bist_select[b]),
      .func_ce     (func_ce),
      .func_we     (func_we),
      .func_addr   (func_addr),
      .func_waddr  (func_addr),
      .func_wdata  (write_q_data),
      .macro_ce    (macro_ce),
      .macro_we    (macro_we),
      .macro_addr  (macro_addr),
      .macro_waddr (macro_waddr),
      .macro_wdata (macro_wdata),
      .rd_data     (bank_rd[b]),
      .fail        (bist_fail[b]),
      .done        (bist_done[b]),
      .failed      (bist_failed[b])
    );

    eca_sram_256x128 u_sram (
      .clk       (clk),
      .rst_n     (rst_n),
      .req_ce    (macro_ce),
      .req_we    (macro_we),
      .req_addr  (macro_addr),
      .req_wdata (macro_wdata),
      .rd_data   (bank_rd[b])
    );
  end

  // read data reaches its register three cycles after the request, and
  // each reader keeps the bank that it asked
  logic [2:0] fold_pipe;
  logic [2:0] read_pipe;

  always_ff @(posedge clk) begin
    fold_pipe <= {fold_pipe[1:0], fold_bank};
    read_pipe <= {read_pipe[1:0], read_bank};
  end

  assign fold_data = bank_rd[fold_pipe[2]];
  assign read_data = bank_rd[read_pipe[2]];

endmodule
