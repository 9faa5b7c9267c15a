module eca_slice_out (
  input  logic        clk,
  input  logic        rst_n,
  // record fields of the pass in A0
  input  logic        a0_record,
  input  logic        a0_config,
  input  logic        a0_commit,
  input  logic [3:0]  a0_status,
  input  logic [39:0] a0_tag,
  input  logic [15:0] a0_version,
  input  logic [3:0]  a0_source,
  input  logic [3:0]  a0_opcode,
  input  logic [15:0] a0_index,
  input  logic [31:0] a0_value,
  // D2 outputs
  input  logic        fold_request,
  input  logic [39:0] fold_tag,
  input  logic [2:0]  fold_frags,
  input  logic [15:0] lockstep,
  input  logic        idle,
  input  logic [10:0] bist_fail_in,
  input  logic [10:0] bist_done_in,
  input  logic [10:0] bist_failed_in,
  // pins
  output logic        cpl_valid,
  output logic [63:0] cpl_data,
  output logic        cpl_commit,
  output logic        cpl_config,
  output logic        mem_fold_valid,
  output logic [39:0] mem_fold_tag,
  output logic [2:0]  mem_fold_frags,
  output logic [15:0] cfg_lockstep,
  output logic        cfg_idle,
  output logic [10:0] bist_fail,
  output logic [10:0] bist_done,
  output logic [10:0] bist_failed
);

  // record fields through A1 and A2
  logic        a1_record;
  logic        a1_config;
  logic        a1_commit;
  logic [3:0]  a1_status;
  logic [39:0] a1_tag;
  logic [15:0] a1_version;
  logic [3:0]  a1_source;
  logic [3:0]  a1_opcode;
  logic [15:0] a1_index;
  logic [31:0] a1_value;
  logic        a2_record;
  logic        a2_config;
  logic        a2_commit;
  logic [3:0]  a2_status;
  logic [39:0] a2_tag;
  logic [15:0] a2_version;
  logic [3:0]  a2_source;
  logic [3:0]  a2_opcode;
  logic [15:0] a2_index;
  logic [31:0] a2_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a1_record <= 1'b0;
      a2_record <= 1'b0;
    end else begin
      a1_record <= a0_record;
      a2_record <= a1_record;
    end
  end

  always_ff @(posedge clk) begin
    a1_config <= a0_config;
    a1_commit <= a0_commit;
    a1_status <= a0_status;
    a1_tag <= a0_tag;
    a1_version <= a0_version;
    a1_source <= a0_source;
    a1_opcode <= a0_opcode;
    a1_index <= a0_index;
    a1_value <= a0_value;
    a2_config <= a1_config;
    a2_commit <= a1_commit;
    a2_status <= a1_status;
    a2_tag <= a1_tag;
    a2_version <= a1_version;
    a2_source <= a1_source;
    a2_opcode <= a1_opcode;
    a2_index <= a1_index;
    a2_value <= a1_value;
  end

  // update and configuration record layouts
  logic [63:0] record;

  always_comb begin
    if (a2_config) begin
      record = {a2_status, a2_opcode, 8'h00, a2_index, a2_value};
    end else begin
      record = {a2_status, a2_source, a2_version, a2_tag};
    end
  end

  // output pin registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_valid <= 1'b0;
      cpl_commit <= 1'b0;
      cpl_config <= 1'b0;
      mem_fold_valid <= 1'b0;
      cfg_lockstep <= '0;
      cfg_idle <= 1'b0;
      bist_fail <= '0;
      bist_done <= '0;
      bist_failed <= '0;
    end else begin
      cpl_valid <= a2_record;
      cpl_commit <= a2_record & a2_commit & ~a2_config;
      cpl_config <= a2_record & a2_config;
      mem_fold_valid <= fold_request;
      cfg_lockstep <= lockstep;
      cfg_idle <= idle;
      bist_fail <= bist_fail_in;
      bist_done <= bist_done_in;
      bist_failed <= bist_failed_in;
    end
  end

  always_ff @(posedge clk) begin
    cpl_data <= record;
    mem_fold_tag <= fold_tag;
    mem_fold_frags <= fold_frags;
  end

endmodule
