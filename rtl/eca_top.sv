module eca_top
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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_PORTS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_PORTS-1:0] scan_out
);

  localparam int PAIRS = NUM_SLICES / 2;
  localparam int CONTROL_BITS = 6;
  localparam int COMMON_BITS = 1 + 64 + 1 + 8 + 1;
  localparam int LANE_BUNDLE_BITS = 2 * LANE_BITS + MACROS_PER_SLICE;
  localparam int PAIR_BITS = COMMON_BITS + 2 * LANE_BUNDLE_BITS;

  typedef struct packed {
    logic in_valid;
    logic cpl_credit;
    logic read_valid;
    logic write_credit;
    logic bist_active;
    logic bist_valid;
  } control_t;

  typedef struct packed {
    logic in_last;
    logic [63:0] in_header;
    logic bist_write;
    logic [7:0] bist_addr;
    logic bist_data;
  } common_t;

  typedef struct packed {
    logic [LANE_BITS-1:0] in_data;
    logic [LANE_BITS-1:0] read_data;
    logic [MACROS_PER_SLICE-1:0] bist_select;
  } lane_t;

  typedef struct packed {
    common_t common;
    lane_t [1:0] lane;
  } pair_t;

  logic rst_sync_n;
  logic unit_rst_n;
  logic walk_done;
  logic ingress_ready;
  logic completion_valid;
  logic read_address_valid;
  logic read_data_ready;
  logic memory_write_valid;

  logic ingress_valid;
  logic ingress_last;
  logic [63:0] ingress_header;
  logic [NUM_SLICES*LANE_BITS-1:0] ingress_data;
  logic cfg_sent;
  logic [3:0] cfg_opcode;
  logic [15:0] cfg_index;
  logic [63:0] cfg_value;
  logic cfg_release;
  logic bad_valid;
  logic [63:0] bad_record;
  logic own_busy;

  logic cpl_credit;
  logic read_valid;
  logic [NUM_SLICES*LANE_BITS-1:0] read_data;
  logic write_accept;
  logic fold_written;
  logic [NUM_SLICES*LANE_BITS-1:0] write_data;
  logic [MAX_FRAGMENTS*64-1:0] frag_base;
  logic [NUM_SLICES*16-1:0] lockstep;

  logic mbist_start;
  logic [NUM_MACROS-1:0] mbist_mask;
  logic mbist_done;
  logic [5:0] mbist_failures;
  logic [7:0] result_index;
  logic [15:0] result_value;
  logic bist_active;
  logic bist_valid;
  logic bist_write;
  logic [7:0] bist_addr;
  logic bist_data;
  logic [NUM_MACROS-1:0] bist_select;
  logic [NUM_MACROS-1:0] bist_done;
  logic [NUM_MACROS-1:0] bist_failed;

  control_t control_d;
  control_t control_q [PAIRS];
  pair_t pair_d [PAIRS];
  pair_t pair_q [PAIRS];
  logic pair_rst_n [PAIRS];

  // slice pins
  logic slice_rst_n [NUM_SLICES];
  control_t slice_control [NUM_SLICES];
  common_t slice_common [NUM_SLICES];
  lane_t slice_lane [NUM_SLICES];
  logic [LANE_BITS-1:0] slice_w_data [NUM_SLICES];
  logic [15:0] slice_lockstep [NUM_SLICES];
  logic [MACROS_PER_SLICE-1:0] slice_bist_done [NUM_SLICES];
  logic [MACROS_PER_SLICE-1:0] slice_bist_failed [NUM_SLICES];

  // The per-read fail pulses are left open, since the collars' fail levels
  // carry the result.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [MACROS_PER_SLICE-1:0] slice_bist_fail [NUM_SLICES];
  /* verilator lint_on UNUSEDSIGNAL */

  // Slices 1 to 3 repeat slice 0 on these outputs, which the top takes
  // from slice 0 alone.
  /* verilator lint_off UNUSEDSIGNAL */
  logic slice_in_credit [NUM_SLICES];
  logic slice_cpl_valid [NUM_SLICES];
  logic [63:0] slice_cpl_data [NUM_SLICES];
  logic slice_cpl_commit [NUM_SLICES];
  logic slice_cpl_config [NUM_SLICES];
  logic slice_fold_valid [NUM_SLICES];
  logic [39:0] slice_fold_tag [NUM_SLICES];
  logic [2:0] slice_fold_frags [NUM_SLICES];
  logic slice_r_credit [NUM_SLICES];
  logic slice_w_valid [NUM_SLICES];
  logic [39:0] slice_w_tag [NUM_SLICES];
  logic [1:0] slice_w_frag [NUM_SLICES];
  logic [2:0] slice_w_beat [NUM_SLICES];
  logic slice_idle [NUM_SLICES];
  /* verilator lint_on UNUSEDSIGNAL */

  eca_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (rst_sync_n)
  );

  // The units take the reset one register after the synchronizer, so that
  // its own output only drives the spine and the port masks below.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      unit_rst_n <= 1'b0;
    end else begin
      unit_rst_n <= 1'b1;
    end
  end

  eca_ingress u_ingress (
    .clk          (clk),
    .rst_n        (unit_rst_n),
    .walk_done    (walk_done),
    .in_valid     (in_valid),
    .in_ready     (ingress_ready),
    .in_last      (in_last),
    .in_header    (in_header),
    .in_data      (in_data),
    .slice_valid  (ingress_valid),
    .slice_last   (ingress_last),
    .slice_header (ingress_header),
    .slice_data   (ingress_data),
    .slice_credit (slice_in_credit[0]),
    .cfg_sent     (cfg_sent),
    .cfg_opcode   (cfg_opcode),
    .cfg_index    (cfg_index),
    .cfg_value    (cfg_value),
    .cfg_release  (cfg_release),
    .bad_valid    (bad_valid),
    .bad_record   (bad_record),
    .own_busy     (own_busy)
  );

  eca_completion u_completion (
    .clk              (clk),
    .rst_n            (unit_rst_n),
    .walk_done        (walk_done),
    .slice_cpl_valid  (slice_cpl_valid[0]),
    .slice_cpl_data   (slice_cpl_data[0]),
    .slice_cpl_commit (slice_cpl_commit[0]),
    .slice_cpl_config (slice_cpl_config[0]),
    .cpl_credit       (cpl_credit),
    .cpl_valid        (completion_valid),
    .cpl_ready        (cpl_ready),
    .cpl_data         (cpl_data),
    .cfg_sent         (cfg_sent),
    .cfg_opcode       (cfg_opcode),
    .cfg_index        (cfg_index),
    .cfg_value        (cfg_value),
    .cfg_release      (cfg_release),
    .bad_valid        (bad_valid),
    .bad_record       (bad_record),
    .own_busy         (own_busy),
    .fold_written     (fold_written),
    .slice_idle       (slice_idle[0]),
    .slice_lockstep   (lockstep),
    .frag_base        (frag_base),
    .mbist_start      (mbist_start),
    .mbist_mask       (mbist_mask),
    .mbist_done       (mbist_done),
    .mbist_failures   (mbist_failures),
    .result_index     (result_index),
    .result_value     (result_value)
  );

  eca_mem_stage u_mem_stage (
    .clk          (clk),
    .rst_n        (unit_rst_n),
    .walk_done    (walk_done),
    .mem_ar_valid (read_address_valid),
    .mem_ar_ready (mem_ar_ready),
    .mem_ar_addr  (mem_ar_addr),
    .mem_r_valid  (mem_r_valid),
    .mem_r_ready  (read_data_ready),
    .mem_r_data   (mem_r_data),
    .mem_w_valid  (memory_write_valid),
    .mem_w_ready  (mem_w_ready),
    .mem_w_addr   (mem_w_addr),
    .mem_w_data   (mem_w_data),
    .fold_valid   (slice_fold_valid[0]),
    .fold_tag     (slice_fold_tag[0]),
    .fold_frags   (slice_fold_frags[0]),
    .read_credit  (slice_r_credit[0]),
    .read_valid   (read_valid),
    .read_data    (read_data),
    .write_valid  (slice_w_valid[0]),
    .write_data   (write_data),
    .write_tag    (slice_w_tag[0][7:0]),
    .write_frag   (slice_w_frag[0]),
    .write_beat   (slice_w_beat[0]),
    .write_accept (write_accept),
    .fold_written (fold_written),
    .frag_base    (frag_base),
    .scan_en      (scan_en)
  );

  eca_mbist_ctrl u_mbist_ctrl (
    .clk          (clk),
    .rst_n        (unit_rst_n),
    .start        (mbist_start),
    .mask         (mbist_mask),
    .done         (mbist_done),
    .failures     (mbist_failures),
    .bist_active  (bist_active),
    .bist_valid   (bist_valid),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_select  (bist_select),
    .bist_done    (bist_done),
    .bist_failed  (bist_failed),
    .result_index (result_index),
    .result_value (result_value)
  );

  // the port handshakes fall with the synchronizer's output, at the second
  // clock edge after rst_n falls and two edges before the units clear
  assign in_ready = ingress_ready && rst_sync_n;
  assign cpl_valid = completion_valid && rst_sync_n;
  assign mem_ar_valid = read_address_valid && rst_sync_n;
  assign mem_r_ready = read_data_ready && rst_sync_n;
  assign mem_w_valid = memory_write_valid && rst_sync_n;

  // spine: one register stage beside each slice pair
  assign control_d.in_valid = ingress_valid;
  assign control_d.cpl_credit = cpl_credit;
  assign control_d.read_valid = read_valid;
  assign control_d.write_credit = write_accept;
  assign control_d.bist_active = bist_active;
  assign control_d.bist_valid = bist_valid;

  for (genvar pair = 0; pair < PAIRS; pair++) begin : gen_pair
    assign pair_d[pair].common.in_last = ingress_last;
    assign pair_d[pair].common.in_header = ingress_header;
    assign pair_d[pair].common.bist_write = bist_write;
    assign pair_d[pair].common.bist_addr = bist_addr;
    assign pair_d[pair].common.bist_data = bist_data;
    for (genvar side = 0; side < 2; side++) begin : gen_side
      localparam int SLICE = 2 * pair + side;
      assign pair_d[pair].lane[side].in_data = ingress_data[SLICE*LANE_BITS +: LANE_BITS];
      assign pair_d[pair].lane[side].read_data = read_data[SLICE*LANE_BITS +: LANE_BITS];
      assign pair_d[pair].lane[side].bist_select = bist_select[SLICE*MACROS_PER_SLICE +: MACROS_PER_SLICE];
      assign slice_rst_n[SLICE] = pair_rst_n[pair];
      assign slice_control[SLICE] = control_q[pair];
      assign slice_common[SLICE] = pair_q[pair].common;
      assign slice_lane[SLICE] = pair_q[pair].lane[side];
    end
  end

  eca_spine #(
    .CONTROL_WIDTH (CONTROL_BITS),
    .DATA_WIDTH    (PAIR_BITS)
  ) u_spine_north (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .slice_rst_n (pair_rst_n[0]),
    .control_d   (control_d),
    .control_q   (control_q[0]),
    .data_d      (pair_d[0]),
    .data_q      (pair_q[0])
  );

  eca_spine #(
    .CONTROL_WIDTH (CONTROL_BITS),
    .DATA_WIDTH    (PAIR_BITS)
  ) u_spine_south (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .slice_rst_n (pair_rst_n[1]),
    .control_d   (control_d),
    .control_q   (control_q[1]),
    .data_d      (pair_d[1]),
    .data_q      (pair_q[1])
  );

  // slice outputs back to the top
  for (genvar slice = 0; slice < NUM_SLICES; slice++) begin : gen_return
    assign write_data[slice*LANE_BITS +: LANE_BITS] = slice_w_data[slice];
    assign lockstep[slice*16 +: 16] = slice_lockstep[slice];
    assign bist_done[slice*MACROS_PER_SLICE +: MACROS_PER_SLICE] = slice_bist_done[slice];
    assign bist_failed[slice*MACROS_PER_SLICE +: MACROS_PER_SLICE] = slice_bist_failed[slice];
  end

  // top chains are stitched after placement
  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

  eca_slice u_slice0 (
    .clk            (clk),
    .rst_n          (slice_rst_n[0]),
    .in_valid       (slice_control[0].in_valid),
    .in_last        (slice_common[0].in_last),
    .in_header      (slice_common[0].in_header),
    .in_data        (slice_lane[0].in_data),
    .in_credit      (slice_in_credit[0]),
    .cpl_valid      (slice_cpl_valid[0]),
    .cpl_data       (slice_cpl_data[0]),
    .cpl_commit     (slice_cpl_commit[0]),
    .cpl_config     (slice_cpl_config[0]),
    .cpl_credit     (slice_control[0].cpl_credit),
    .mem_fold_valid (slice_fold_valid[0]),
    .mem_fold_tag   (slice_fold_tag[0]),
    .mem_fold_frags (slice_fold_frags[0]),
    .mem_r_valid    (slice_control[0].read_valid),
    .mem_r_data     (slice_lane[0].read_data),
    .mem_r_credit   (slice_r_credit[0]),
    .mem_w_valid    (slice_w_valid[0]),
    .mem_w_data     (slice_w_data[0]),
    .mem_w_tag      (slice_w_tag[0]),
    .mem_w_frag     (slice_w_frag[0]),
    .mem_w_beat     (slice_w_beat[0]),
    .mem_w_credit   (slice_control[0].write_credit),
    .cfg_lockstep   (slice_lockstep[0]),
    .cfg_idle       (slice_idle[0]),
    .bist_active    (slice_control[0].bist_active),
    .bist_valid     (slice_control[0].bist_valid),
    .bist_write     (slice_common[0].bist_write),
    .bist_addr      (slice_common[0].bist_addr),
    .bist_data      (slice_common[0].bist_data),
    .bist_select    (slice_lane[0].bist_select),
    .bist_fail      (slice_bist_fail[0]),
    .bist_done      (slice_bist_done[0]),
    .bist_failed    (slice_bist_failed[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TOP_SCAN_CHAINS + 0*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out       (scan_out[TOP_SCAN_CHAINS + 0*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  eca_slice u_slice1 (
    .clk            (clk),
    .rst_n          (slice_rst_n[1]),
    .in_valid       (slice_control[1].in_valid),
    .in_last        (slice_common[1].in_last),
    .in_header      (slice_common[1].in_header),
    .in_data        (slice_lane[1].in_data),
    .in_credit      (slice_in_credit[1]),
    .cpl_valid      (slice_cpl_valid[1]),
    .cpl_data       (slice_cpl_data[1]),
    .cpl_commit     (slice_cpl_commit[1]),
    .cpl_config     (slice_cpl_config[1]),
    .cpl_credit     (slice_control[1].cpl_credit),
    .mem_fold_valid (slice_fold_valid[1]),
    .mem_fold_tag   (slice_fold_tag[1]),
    .mem_fold_frags (slice_fold_frags[1]),
    .mem_r_valid    (slice_control[1].read_valid),
    .mem_r_data     (slice_lane[1].read_data),
    .mem_r_credit   (slice_r_credit[1]),
    .mem_w_valid    (slice_w_valid[1]),
    .mem_w_data     (slice_w_data[1]),
    .mem_w_tag      (slice_w_tag[1]),
    .mem_w_frag     (slice_w_frag[1]),
    .mem_w_beat     (slice_w_beat[1]),
    .mem_w_credit   (slice_control[1].write_credit),
    .cfg_lockstep   (slice_lockstep[1]),
    .cfg_idle       (slice_idle[1]),
    .bist_active    (slice_control[1].bist_active),
    .bist_valid     (slice_control[1].bist_valid),
    .bist_write     (slice_common[1].bist_write),
    .bist_addr      (slice_common[1].bist_addr),
    .bist_data      (slice_common[1].bist_data),
    .bist_select    (slice_lane[1].bist_select),
    .bist_fail      (slice_bist_fail[1]),
    .bist_done      (slice_bist_done[1]),
    .bist_failed    (slice_bist_failed[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TOP_SCAN_CHAINS + 1*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out       (scan_out[TOP_SCAN_CHAINS + 1*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  eca_slice u_slice2 (
    .clk            (clk),
    .rst_n          (slice_rst_n[2]),
    .in_valid       (slice_control[2].in_valid),
    .in_last        (slice_common[2].in_last),
    .in_header      (slice_common[2].in_header),
    .in_data        (slice_lane[2].in_data),
    .in_credit      (slice_in_credit[2]),
    .cpl_valid      (slice_cpl_valid[2]),
    .cpl_data       (slice_cpl_data[2]),
    .cpl_commit     (slice_cpl_commit[2]),
    .cpl_config     (slice_cpl_config[2]),
    .cpl_credit     (slice_control[2].cpl_credit),
    .mem_fold_valid (slice_fold_valid[2]),
    .mem_fold_tag   (slice_fold_tag[2]),
    .mem_fold_frags (slice_fold_frags[2]),
    .mem_r_valid    (slice_control[2].read_valid),
    .mem_r_data     (slice_lane[2].read_data),
    .mem_r_credit   (slice_r_credit[2]),
    .mem_w_valid    (slice_w_valid[2]),
    .mem_w_data     (slice_w_data[2]),
    .mem_w_tag      (slice_w_tag[2]),
    .mem_w_frag     (slice_w_frag[2]),
    .mem_w_beat     (slice_w_beat[2]),
    .mem_w_credit   (slice_control[2].write_credit),
    .cfg_lockstep   (slice_lockstep[2]),
    .cfg_idle       (slice_idle[2]),
    .bist_active    (slice_control[2].bist_active),
    .bist_valid     (slice_control[2].bist_valid),
    .bist_write     (slice_common[2].bist_write),
    .bist_addr      (slice_common[2].bist_addr),
    .bist_data      (slice_common[2].bist_data),
    .bist_select    (slice_lane[2].bist_select),
    .bist_fail      (slice_bist_fail[2]),
    .bist_done      (slice_bist_done[2]),
    .bist_failed    (slice_bist_failed[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TOP_SCAN_CHAINS + 2*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out       (scan_out[TOP_SCAN_CHAINS + 2*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  eca_slice u_slice3 (
    .clk            (clk),
    .rst_n          (slice_rst_n[3]),
    .in_valid       (slice_control[3].in_valid),
    .in_last        (slice_common[3].in_last),
    .in_header      (slice_common[3].in_header),
    .in_data        (slice_lane[3].in_data),
    .in_credit      (slice_in_credit[3]),
    .cpl_valid      (slice_cpl_valid[3]),
    .cpl_data       (slice_cpl_data[3]),
    .cpl_commit     (slice_cpl_commit[3]),
    .cpl_config     (slice_cpl_config[3]),
    .cpl_credit     (slice_control[3].cpl_credit),
    .mem_fold_valid (slice_fold_valid[3]),
    .mem_fold_tag   (slice_fold_tag[3]),
    .mem_fold_frags (slice_fold_frags[3]),
    .mem_r_valid    (slice_control[3].read_valid),
    .mem_r_data     (slice_lane[3].read_data),
    .mem_r_credit   (slice_r_credit[3]),
    .mem_w_valid    (slice_w_valid[3]),
    .mem_w_data     (slice_w_data[3]),
    .mem_w_tag      (slice_w_tag[3]),
    .mem_w_frag     (slice_w_frag[3]),
    .mem_w_beat     (slice_w_beat[3]),
    .mem_w_credit   (slice_control[3].write_credit),
    .cfg_lockstep   (slice_lockstep[3]),
    .cfg_idle       (slice_idle[3]),
    .bist_active    (slice_control[3].bist_active),
    .bist_valid     (slice_control[3].bist_valid),
    .bist_write     (slice_common[3].bist_write),
    .bist_addr      (slice_common[3].bist_addr),
    .bist_data      (slice_common[3].bist_data),
    .bist_select    (slice_lane[3].bist_select),
    .bist_fail      (slice_bist_fail[3]),
    .bist_done      (slice_bist_done[3]),
    .bist_failed    (slice_bist_failed[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TOP_SCAN_CHAINS + 3*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out       (scan_out[TOP_SCAN_CHAINS + 3*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

endmodule
