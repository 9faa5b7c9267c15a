module eca_rf_128x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req_ren,
  input  logic [6:0]  req_raddr,
  input  logic        req_wen,
  input  logic [6:0]  req_waddr,
  input  logic [63:0] req_wdata,
  output logic [63:0] rd_data
);

  logic        ren_q;
  logic        wen_q;
  logic [6:0]  raddr_q;
  logic [6:0]  waddr_q;
  logic [63:0] wdata_q;
  logic        read_q;
  logic [63:0] rdata_out;

  // macro input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ren_q <= 1'b0;
      wen_q <= 1'b0;
      read_q <= 1'b0;
    end else begin
      ren_q <= req_ren;
      wen_q <= req_wen;
      read_q <= ren_q;
    end
  end

  always_ff @(posedge clk) begin
    raddr_q <= req_raddr;
    waddr_q <= req_waddr;
    wdata_q <= req_wdata;
  end

  // whole words only, so the mask is tied high
  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .raddr_in  (raddr_q),
    .waddr_in  (waddr_q),
    .ren_in    (ren_q),
    .wen_in    (wen_q),
    .wdata_in  (wdata_q),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (rdata_out)
  );

  // read data register, loaded only after a read
  always_ff @(posedge clk) begin
    if (read_q) begin
      rd_data <= rdata_out;
    end
  end

endmodule
