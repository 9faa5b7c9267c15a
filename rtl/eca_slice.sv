module eca_slice #(
  parameter int NUM_COLUMNS = eca_pkg::NUM_COLUMNS
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 in_valid,
  input  logic                                 in_last,
  input  logic [63:0]                          in_header,
  input  logic [127:0]                         in_data,
  output logic                                 in_credit,
  output logic                                 cpl_valid,
  output logic [63:0]                          cpl_data,
  output logic                                 cpl_commit,
  output logic                                 cpl_config,
  input  logic                                 cpl_credit,
  output logic                                 mem_fold_valid,
  output logic [39:0]                          mem_fold_tag,
  output logic [2:0]                           mem_fold_frags,
  input  logic                                 mem_r_valid,
  input  logic [127:0]                         mem_r_data,
  output logic                                 mem_r_credit,
  output logic                                 mem_w_valid,
  output logic [127:0]                         mem_w_data,
  output logic [39:0]                          mem_w_tag,
  output logic [1:0]                           mem_w_frag,
  output logic [2:0]                           mem_w_beat,
  input  logic                                 mem_w_credit,
  output logic [15:0]                          cfg_lockstep,
  output logic                                 cfg_idle,
  input  logic                                 bist_active,
  input  logic                                 bist_valid,
  input  logic                                 bist_write,
  input  logic [7:0]                           bist_addr,
  input  logic                                 bist_data,
  input  logic [10:0]                          bist_select,
  output logic [10:0]                          bist_fail,
  output logic [10:0]                          bist_done,
  output logic [10:0]                          bist_failed,
  input  logic                                 scan_en,
  input  logic [eca_pkg::SLICE_SCAN_CHAINS-1:0] scan_in,
  output logic [eca_pkg::SLICE_SCAN_CHAINS-1:0] scan_out
);

  // chains are stitched after placement
  assign scan_out = '0;

  // memory test pin registers
  logic        bist_active_q;
  logic        bist_valid_q;
  logic        bist_write_q;
  logic [7:0]  bist_addr_q;
  logic        bist_data_q;
  logic [10:0] bist_select_q;
  logic [10:0] bist_fail_d;
  logic [10:0] bist_done_d;
  logic [10:0] bist_failed_d;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_active_q <= 1'b0;
      bist_valid_q <= 1'b0;
      bist_write_q <= 1'b0;
      bist_select_q <= '0;
    end else begin
      bist_active_q <= bist_active;
      bist_valid_q <= bist_valid;
      bist_write_q <= bist_write;
      bist_select_q <= bist_select;
    end
  end

  always_ff @(posedge clk) begin
    bist_addr_q <= bist_addr;
    bist_data_q <= bist_data;
  end

  // input side
  logic         head_valid;
  logic         head_last;
  logic [63:0]  head_header;
  logic [127:0] head_data;
  logic         head_take;
  logic         stay_valid;
  logic [63:0]  stay_header;
  logic         taken_valid;
  logic [63:0]  taken_header;
  logic         credit_grant;

  eca_slice_in u_in (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .in_valid     (in_valid),
    .in_last      (in_last),
    .in_header    (in_header),
    .in_data      (in_data),
    .in_credit    (in_credit),
    .credit_grant (credit_grant),
    .head_valid   (head_valid),
    .head_last    (head_last),
    .head_header  (head_header),
    .head_data    (head_data),
    .take         (head_take),
    .stay_valid   (stay_valid),
    .stay_header  (stay_header),
    .taken_valid  (taken_valid),
    .taken_header (taken_header)
  );

  // ordering
  logic                       hold_write_valid;
  logic                       hold_write_bank;
  logic [7:0]                 hold_write_addr;
  logic [127:0]               hold_write_data;
  logic                       hold_read_request;
  logic                       hold_read_bank;
  logic [7:0]                 hold_read_addr;
  logic                       hold_read_grant;
  logic [127:0]               hold_read_data;
  logic                       init_busy;
  logic [6:0]                 init_addr;
  logic                       pass_valid;
  logic [3:0]                 pass_slot;
  logic [2:0]                 pass_beat;
  logic [3:0]                 pass_mask;
  logic [1:0]                 pass_base;
  logic [3:0]                 pass_source;
  logic                       a0_valid;
  logic [3:0]                 a0_slot;
  logic [2:0]                 a0_beat;
  logic [3:0]                 a0_mask;
  logic                       a0_fold;
  logic [1:0]                 a0_base;
  logic [39:0]                a0_tag;
  logic [127:0]               a0_data;
  logic [3:0]                 a0_source;
  logic                       a0_record;
  logic                       a0_config;
  logic                       a0_commit;
  logic [3:0]                 a0_status;
  logic [15:0]                a0_version;
  logic [3:0]                 a0_opcode;
  logic [15:0]                a0_index;
  logic [31:0]                a0_value;
  logic                       writes_returned;
  logic [31:0]                window_base;
  logic [1:0]                 fold_last;
  logic                       double_pass;
  logic                       fold_push;
  logic [3:0]                 fold_push_slot;
  logic                       hold_open;
  logic [3:0]                 hold_slot;
  logic [2:0]                 hold_count;
  logic [3:0]                 lane_read_slot;
  logic [1:0]                 lane_read_place;
  logic                       lane_request;
  logic                       lane_bank;
  logic [7:0]                 lane_addr;
  logic                       lane_grant;
  logic [127:0]               lane_hold_data;
  logic                       lane_freed;
  logic                       lane_take;
  logic [3:0]                 lane_slot;
  logic [3:0]                 lane_next_slot;
  logic [2:0]                 lane_beat;
  logic                       lane_second;
  logic                       lane_last;
  logic [127:0]               lane_data;
  logic                       lane_idle;
  logic                       lane_credit;
  logic                       finish_waits;
  logic                       slot_queued;
  logic                       record_wait;
  logic                       record_owed;
  logic                       lane_claim;
  logic                       sum_taken;
  logic                       table_write;
  logic [1:0]                 table_group;
  logic [127:0]               table_data;
  logic [3:0]                 row_select;
  logic [31:0]                row_value;
  logic                       fold_request;
  logic [39:0]                fold_tag;
  logic [2:0]                 fold_frags;
  logic [15:0]                lockstep;
  logic                       idle;
  logic [NUM_COLUMNS*128-1:0] product;

  eca_order #(
    .NUM_COLUMNS (NUM_COLUMNS)
  ) u_order (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .head_valid         (head_valid),
    .head_last          (head_last),
    .head_header        (head_header),
    .head_data          (head_data),
    .head_take          (head_take),
    .stay_valid         (stay_valid),
    .stay_header        (stay_header),
    .taken_valid        (taken_valid),
    .taken_header       (taken_header),
    .credit_grant       (credit_grant),
    .cpl_credit         (cpl_credit),
    .hold_write_valid   (hold_write_valid),
    .hold_write_bank    (hold_write_bank),
    .hold_write_addr    (hold_write_addr),
    .hold_write_data    (hold_write_data),
    .hold_read_request  (hold_read_request),
    .hold_read_bank     (hold_read_bank),
    .hold_read_addr     (hold_read_addr),
    .hold_read_grant    (hold_read_grant),
    .hold_read_data     (hold_read_data),
    .init_busy          (init_busy),
    .init_addr          (init_addr),
    .pass_valid         (pass_valid),
    .pass_slot          (pass_slot),
    .pass_beat          (pass_beat),
    .pass_mask          (pass_mask),
    .pass_base          (pass_base),
    .pass_source        (pass_source),
    .a0_valid           (a0_valid),
    .a0_slot            (a0_slot),
    .a0_beat            (a0_beat),
    .a0_mask            (a0_mask),
    .a0_fold            (a0_fold),
    .a0_base            (a0_base),
    .a0_tag             (a0_tag),
    .a0_data            (a0_data),
    .a0_source          (a0_source),
    .a0_record          (a0_record),
    .a0_config          (a0_config),
    .a0_commit          (a0_commit),
    .a0_status          (a0_status),
    .a0_version         (a0_version),
    .a0_opcode          (a0_opcode),
    .a0_index           (a0_index),
    .a0_value           (a0_value),
    .writes_returned    (writes_returned),
    .base_value         (window_base),
    .fold_last          (fold_last),
    .double_pass        (double_pass),
    .fold_push          (fold_push),
    .fold_push_slot     (fold_push_slot),
    .hold_open          (hold_open),
    .hold_slot          (hold_slot),
    .hold_count         (hold_count),
    .lane_read_slot     (lane_read_slot),
    .lane_read_place    (lane_read_place),
    .lane_freed         (lane_freed),
    .lane_take          (lane_take),
    .lane_slot          (lane_slot),
    .lane_next_slot     (lane_next_slot),
    .lane_beat          (lane_beat),
    .lane_second        (lane_second),
    .lane_last          (lane_last),
    .lane_data          (lane_data),
    .lane_idle          (lane_idle),
    .lane_credit        (lane_credit),
    .finish_waits       (finish_waits),
    .lane_slot_queued   (slot_queued),
    .lane_record_wait   (record_wait),
    .lane_record_owed   (record_owed),
    .lane_claim         (lane_claim),
    .table_write        (table_write),
    .table_group        (table_group),
    .table_data         (table_data),
    .row_select         (row_select),
    .row_value          (row_value),
    .fold_request       (fold_request),
    .fold_tag           (fold_tag),
    .fold_frags         (fold_frags),
    .lockstep           (lockstep),
    .idle               (idle),
    .bist_active        (bist_active_q),
    .bist_valid         (bist_valid_q),
    .bist_write         (bist_write_q),
    .bist_addr          (bist_addr_q),
    .bist_data          (bist_data_q),
    .bist_select        (bist_select_q[eca_pkg::MACRO_WINDOW]),
    .bist_fail          (bist_fail_d[eca_pkg::MACRO_WINDOW]),
    .bist_done          (bist_done_d[eca_pkg::MACRO_WINDOW]),
    .bist_failed        (bist_failed_d[eca_pkg::MACRO_WINDOW])
  );

  // hold buffer
  eca_hold u_hold (
    .clk          (clk),
    .rst_n        (rst_n),
    .write_valid  (hold_write_valid),
    .write_bank   (hold_write_bank),
    .write_addr   (hold_write_addr),
    .write_data   (hold_write_data),
    .fold_request (lane_request),
    .fold_bank    (lane_bank),
    .fold_addr    (lane_addr),
    .fold_grant   (lane_grant),
    .fold_data    (lane_hold_data),
    .read_request (hold_read_request),
    .read_bank    (hold_read_bank),
    .read_addr    (hold_read_addr),
    .read_grant   (hold_read_grant),
    .read_data    (hold_read_data),
    .bist_active  (bist_active_q),
    .bist_valid   (bist_valid_q),
    .bist_write   (bist_write_q),
    .bist_addr    (bist_addr_q),
    .bist_data    (bist_data_q),
    .bist_select  (bist_select_q[eca_pkg::MACRO_HOLD1:eca_pkg::MACRO_HOLD0]),
    .bist_fail    (bist_fail_d[eca_pkg::MACRO_HOLD1:eca_pkg::MACRO_HOLD0]),
    .bist_done    (bist_done_d[eca_pkg::MACRO_HOLD1:eca_pkg::MACRO_HOLD0]),
    .bist_failed  (bist_failed_d[eca_pkg::MACRO_HOLD1:eca_pkg::MACRO_HOLD0])
  );

  // fold lane
  eca_fold_lane u_lane (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .fold_push      (fold_push),
    .fold_push_slot (fold_push_slot),
    .read_slot      (lane_read_slot),
    .read_place     (lane_read_place),
    .hold_open      (hold_open),
    .hold_slot      (hold_slot),
    .hold_count     (hold_count),
    .hold_request   (lane_request),
    .hold_bank      (lane_bank),
    .hold_addr      (lane_addr),
    .hold_grant     (lane_grant),
    .hold_data      (lane_hold_data),
    .freed          (lane_freed),
    .double_pass    (double_pass),
    .last_fragment  (fold_last),
    .credit         (lane_credit),
    .finish_waits   (finish_waits),
    .slot_queued    (slot_queued),
    .record_wait    (record_wait),
    .record_owed    (record_owed),
    .sum_taken      (sum_taken),
    .claim          (lane_claim),
    .take           (lane_take),
    .slot           (lane_slot),
    .next_slot      (lane_next_slot),
    .beat           (lane_beat),
    .second         (lane_second),
    .last           (lane_last),
    .data           (lane_data),
    .idle           (lane_idle)
  );

  // multipliers
  eca_gf_array #(
    .NUM_COLUMNS (NUM_COLUMNS)
  ) u_gf (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .table_write        (table_write),
    .table_group        (table_group),
    .table_data         (table_data),
    .row_select         (row_select),
    .row_value          (row_value),
    .pass_valid         (pass_valid),
    .pass_source        (pass_source),
    .pass_base          (pass_base),
    .a0_data            (a0_data),
    .product            (product)
  );

  // accumulators, read FIFO and fold writes
  eca_accum #(
    .NUM_COLUMNS (NUM_COLUMNS)
  ) u_accum (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .init_busy        (init_busy),
    .init_addr        (init_addr),
    .pass_valid       (pass_valid),
    .pass_slot        (pass_slot),
    .pass_beat        (pass_beat),
    .pass_mask        (pass_mask),
    .a0_valid         (a0_valid),
    .a0_slot          (a0_slot),
    .a0_beat          (a0_beat),
    .a0_mask          (a0_mask),
    .a0_fold          (a0_fold),
    .a0_base          (a0_base),
    .a0_tag           (a0_tag[7:0]),
    .product          (product),
    .window_base      (window_base),
    .last_fragment    (fold_last),
    .sum_taken        (sum_taken),
    .writes_returned  (writes_returned),
    .mem_r_valid      (mem_r_valid),
    .mem_r_data       (mem_r_data),
    .mem_r_credit     (mem_r_credit),
    .mem_w_valid      (mem_w_valid),
    .mem_w_data       (mem_w_data),
    .mem_w_tag        (mem_w_tag),
    .mem_w_frag       (mem_w_frag),
    .mem_w_beat       (mem_w_beat),
    .mem_w_credit     (mem_w_credit),
    .bist_active      (bist_active_q),
    .bist_valid       (bist_valid_q),
    .bist_write       (bist_write_q),
    .bist_addr        (bist_addr_q),
    .bist_data        (bist_data_q),
    .bist_select      (bist_select_q[10:eca_pkg::MACRO_ACCUM0]),
    .bist_fail        (bist_fail_d[10:eca_pkg::MACRO_ACCUM0]),
    .bist_done        (bist_done_d[10:eca_pkg::MACRO_ACCUM0]),
    .bist_failed      (bist_failed_d[10:eca_pkg::MACRO_ACCUM0])
  );

  // records and output pins
  eca_slice_out u_out (
    .clk            (clk),
    .rst_n          (rst_n),
    .a0_record      (a0_record),
    .a0_config      (a0_config),
    .a0_commit      (a0_commit),
    .a0_status      (a0_status),
    .a0_tag         (a0_tag),
    .a0_version     (a0_version),
    .a0_source      (a0_source),
    .a0_opcode      (a0_opcode),
    .a0_index       (a0_index),
    .a0_value       (a0_value),
    .fold_request   (fold_request),
    .fold_tag       (fold_tag),
    .fold_frags     (fold_frags),
    .lockstep       (lockstep),
    .idle           (idle),
    .bist_fail_in   (bist_fail_d),
    .bist_done_in   (bist_done_d),
    .bist_failed_in (bist_failed_d),
    .cpl_valid      (cpl_valid),
    .cpl_data       (cpl_data),
    .cpl_commit     (cpl_commit),
    .cpl_config     (cpl_config),
    .mem_fold_valid (mem_fold_valid),
    .mem_fold_tag   (mem_fold_tag),
    .mem_fold_frags (mem_fold_frags),
    .cfg_lockstep   (cfg_lockstep),
    .cfg_idle       (cfg_idle),
    .bist_fail      (bist_fail),
    .bist_done      (bist_done),
    .bist_failed    (bist_failed)
  );

endmodule
