module eca_cols2_top
  import eca_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic in_valid,
  output logic in_ready,
  input  logic in_last,
  input  logic [63:0] in_header,
  input  logic [511:0] in_data,
  output logic cpl_valid,
  input  logic cpl_ready,
  output logic [63:0] cpl_data,
  output logic mem_ar_valid,
  input  logic mem_ar_ready,
  output logic [63:0] mem_ar_addr,
  input  logic mem_r_valid,
  output logic mem_r_ready,
  input  logic [511:0] mem_r_data,
  output logic mem_w_valid,
  input  logic mem_w_ready,
  output logic [63:0] mem_w_addr,
  output logic [511:0] mem_w_data,
  input  logic scan_en,
  input  logic [SCAN_PORTS-1:0] scan_in,
  output logic [SCAN_PORTS-1:0] scan_out
);

  eca_top #(.NUM_COLUMNS(2)) u_top (.*);

endmodule
