module eca_gf_array #(
  parameter int NUM_COLUMNS = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       table_write,
  input  logic [1:0]                 table_group,
  input  logic [127:0]               table_data,
  input  logic [3:0]                 row_select,
  output logic [31:0]                row_value,
  input  logic                       pass_valid,
  input  logic [3:0]                 pass_source,
  input  logic [1:0]                 pass_base,
  input  logic [127:0]               a0_data,
  output logic [NUM_COLUMNS*128-1:0] product
);

  // coefficient table, row r column c at coef[r][8c+7:8c]
  logic [31:0] coef [16];
  logic        table_clk;

  eca_clock_gate u_table_gate (
    .clk     (clk),
    .enable  (table_write | ~rst_n),
    .scan_en (scan_en),
    .gclk    (table_clk)
  );

  always_ff @(posedge table_clk) begin
    if (!rst_n) begin
      for (int r = 0; r < 16; r++) begin
        coef[r] <= '0;
      end
    end else begin
      for (int i = 0; i < 4; i++) begin
        coef[{table_group, 2'(i)}] <= table_data[32*i +: 32];
      end
    end
  end

  assign row_value = coef[row_select];

  // one coefficient per column, read as the pass leaves D2 so that A0
  // starts from a register
  logic [31:0] source_row;
  logic [7:0]  column_coef [NUM_COLUMNS];

  assign source_row = coef[pass_source];

  always_ff @(posedge clk) begin
    if (pass_valid) begin
      for (int c = 0; c < NUM_COLUMNS; c++) begin
        logic [1:0] fragment;
        fragment = pass_base + 2'(c);
        column_coef[c] <= source_row[8*fragment +: 8];
      end
    end
  end

  // multipliers, product valid two cycles after a0
  for (genvar c = 0; c < NUM_COLUMNS; c++) begin : g_column
    for (genvar i = 0; i < 16; i++) begin : g_byte
      eca_gf_mul u_mul (
        .clk     (clk),
        .a       (a0_data[8*i +: 8]),
        .b       (column_coef[c]),
        .product (product[128*c + 8*i +: 8])
      );
    end
  end

endmodule
