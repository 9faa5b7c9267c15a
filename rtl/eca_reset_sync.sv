module eca_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_sync_n
);

  // both edges of the reset are taken through two stages, so that nothing
  // behind the synchronizer changes between clock edges
  logic meta_n;

  always_ff @(posedge clk) begin
    meta_n <= rst_n;
    rst_sync_n <= meta_n;
  end

endmodule
