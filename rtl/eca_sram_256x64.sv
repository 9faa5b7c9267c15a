module eca_sram_256x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req_ce,
  input  logic        req_we,
  input  logic [7:0]  req_addr,
  input  logic [63:0] req_wdata,
  output logic [63:0] rd_data
);

  logic        ce_q;
  logic        we_q;
  logic [7:0]  addr_q;
  logic [63:0] wdata_q;
  logic        read_q;
  logic [63:0] rd_out;

  // macro input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_q <= 1'b0;
      we_q <= 1'b0;
      read_q <= 1'b0;
    end else begin
      ce_q <= req_ce;
      we_q <= req_we;
      read_q <= ce_q & ~we_q;
    end
  end

  always_ff @(posedge clk) begin
    addr_q <= req_addr;
    wdata_q <= req_wdata;
  end

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (ce_q),
    .we_in   (we_q),
    .addr_in (addr_q),
    .wd_in   (wdata_q),
    .rd_out  (rd_out)
  );

  // read data register, loaded only after a read
  always_ff @(posedge clk) begin
    if (read_q) begin
      rd_data <= rd_out;
    end
  end

endmodule
