module eca_gf_mul (
  input  logic       clk,
  input  logic [7:0] a,
  input  logic [7:0] b,
  output logic [7:0] product
);

  localparam logic [8:0] POLY = eca_pkg::GF_POLY;

  logic [14:0] partial;
  logic [14:0] partial_q;
  logic [7:0]  reduced;

  // stage 1: carry-less product
  always_comb begin
    partial = '0;
    for (int i = 0; i < 8; i++) begin
      partial = partial ^ ({7'd0, a & {8{b[i]}}} << i);
    end
  end

  always_ff @(posedge clk) begin
    partial_q <= partial;
  end

  // stage 2: reduction, x^k mod the field polynomial for each product bit
  function automatic logic [7:0] power_of_x(int k);
    logic [8:0] value;
    value = 9'd1;
    for (int i = 0; i < k; i++) begin
      value = value << 1;
      if (value[8]) begin
        value = value ^ POLY;
      end
    end
    return value[7:0];
  endfunction

  always_comb begin
    reduced = '0;
    for (int k = 0; k < 15; k++) begin
      reduced = reduced ^ (power_of_x(k) & {8{partial_q[k]}});
    end
  end

  always_ff @(posedge clk) begin
    product <= reduced;
  end

endmodule
