module eca_bist_collar #(
  parameter int WIDTH = 64,
  parameter int ADDR_BITS = 8,
  parameter bit TWO_PORT = 1'b0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 bist_active,
  input  logic                 bist_valid,
  input  logic                 bist_write,
  input  logic [7:0]           bist_addr,
  input  logic                 bist_data,
  input  logic                 bist_select,
  input  logic                 func_ce,
  input  logic                 func_we,
  input  logic [ADDR_BITS-1:0] func_addr,
  input  logic [ADDR_BITS-1:0] func_waddr,
  input  logic [WIDTH-1:0]     func_wdata,
  output logic                 macro_ce,
  output logic                 macro_we,
  output logic [ADDR_BITS-1:0] macro_addr,
  output logic [ADDR_BITS-1:0] macro_waddr,
  output logic [WIDTH-1:0]     macro_wdata,
  input  logic [WIDTH-1:0]     rd_data,
  output logic                 fail,
  output logic                 done,
  output logic                 failed
);

  // the accumulators take part only below their depth
  logic in_range;
  logic test_op;
  logic test_read;

  if (ADDR_BITS < 8) begin : g_range
    assign in_range = bist_addr[7:ADDR_BITS] == '0;
  end else begin : g_full
    assign in_range = 1'b1;
  end

  assign test_op = bist_active & bist_valid & bist_select & in_range;
  assign test_read = test_op & ~bist_write;

  // two-port macros take ce as read enable and we as write enable
  always_comb begin
    if (bist_active) begin
      if (TWO_PORT) begin
        macro_ce = test_read;
        macro_we = test_op & bist_write;
      end else begin
        macro_ce = test_op;
        macro_we = bist_write;
      end
      macro_addr = bist_addr[ADDR_BITS-1:0];
      macro_waddr = bist_addr[ADDR_BITS-1:0];
      macro_wdata = {WIDTH{bist_data}};
    end else begin
      macro_ce = func_ce;
      macro_we = func_we;
      macro_addr = func_addr;
      macro_waddr = func_waddr;
      macro_wdata = func_wdata;
    end
  end

  // expected value follows the read to the read data register
  logic [2:0] check_pipe;
  logic [2:0] expect_pipe;
  logic miss;

  assign miss = check_pipe[2] & (rd_data != {WIDTH{expect_pipe[2]}});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_pipe <= '0;
      fail <= 1'b0;
    end else begin
      check_pipe <= {check_pipe[1:0], test_read};
      fail <= miss;
    end
  end

  always_ff @(posedge clk) begin
    expect_pipe <= {expect_pipe[1:0], bist_data};
  end

  // run result
  logic running;
  logic run_start;
  logic run_end;
  logic armed;
  logic last_word;
  logic ended_on_last;

  assign run_start = bist_active & ~running;
  assign run_end = ~bist_active & running;
  assign last_word = bist_addr[ADDR_BITS-1:0] == '1;

  // The final walk writes the top word last, so done needs that write as the
  // macro's last operation of the run. A run's start clears the result of a
  // selected collar only.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      armed <= 1'b0;
      ended_on_last <= 1'b0;
      done <= 1'b0;
      failed <= 1'b0;
    end else begin
      running <= bist_active;

      if (run_start) begin
        armed <= bist_select;
      end

      if (run_start) begin
        ended_on_last <= 1'b0;
      end else if (test_op) begin
        ended_on_last <= bist_write & last_word;
      end

      if (run_start && bist_select) begin
        done <= 1'b0;
      end else if (run_end && armed) begin
        done <= ended_on_last;
      end

      if (run_start && bist_select) begin
        failed <= 1'b0;
      end else if (armed && miss) begin
        failed <= 1'b1;
      end
    end
  end

endmodule
