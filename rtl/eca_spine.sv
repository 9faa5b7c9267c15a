module eca_spine #(
  parameter int CONTROL_WIDTH = 1,
  parameter int DATA_WIDTH = 1
) (
  input  logic clk,
  input  logic rst_n,
  output logic slice_rst_n,
  input  logic [CONTROL_WIDTH-1:0] control_d,
  output logic [CONTROL_WIDTH-1:0] control_q,
  input  logic [DATA_WIDTH-1:0] data_d,
  output logic [DATA_WIDTH-1:0] data_q
);

  // reset and valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_rst_n <= 1'b0;
      control_q <= '0;
    end else begin
      slice_rst_n <= 1'b1;
      control_q <= control_d;
    end
  end

  always_ff @(posedge clk) begin
    data_q <= data_d;
  end

endmodule
