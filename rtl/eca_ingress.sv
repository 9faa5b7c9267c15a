module eca_ingress
  import eca_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic walk_done,

  input  logic in_valid,
  output logic in_ready,
  input  logic in_last,
  input  logic [63:0] in_header,
  input  logic [NUM_SLICES*LANE_BITS-1:0] in_data,

  output logic slice_valid,
  output logic slice_last,
  output logic [63:0] slice_header,
  output logic [NUM_SLICES*LANE_BITS-1:0] slice_data,
  input  logic slice_credit,

  output logic cfg_sent,
  output logic [3:0] cfg_opcode,
  output logic [15:0] cfg_index,
  output logic [63:0] cfg_value,
  input  logic cfg_release,

  output logic bad_valid,
  output logic [63:0] bad_record,
  input  logic own_busy
);

  typedef struct packed {
    logic last;
    logic bad;
    logic cut;
    logic config_packet;
    logic table_write;
    logic [63:0] header;
    logic [NUM_SLICES*LANE_BITS-1:0] data;
  } beat_t;

  logic accept;
  logic in_update;
  logic in_config;
  logic expect_first;
  logic [2:0] beat_count;
  logic [63:0] packet_header;
  logic fatal;
  logic hold;
  logic hold_next;
  beat_t incoming;

  logic head_valid;
  logic skid_valid;
  logic head_free;
  logic head_pop;
  logic skid_valid_next;
  beat_t head;
  beat_t skid;

  logic [3:0] credits;
  logic [1:0] table_beat;
  logic sub_last;
  logic head_send;
  logic bad_take;
  logic bad_sent;
  logic cut_send;
  logic cut_sent;

  // packet checks at the pins
  assign accept = in_valid && in_ready;
  assign in_update = in_header[63:60] == OP_UPDATE || in_header[63:60] == OP_COMMIT;
  assign in_config = in_header[63:60] == OP_CFG_WRITE || in_header[63:60] == OP_CFG_READ;

  always_comb begin
    incoming.data = in_data;
    if (expect_first) begin
      incoming.header = in_header;
      incoming.last = in_config;
      incoming.config_packet = in_config;
      incoming.table_write = in_header[63:60] == OP_CFG_WRITE && in_header[55:40] == REG_COEF_TABLE;
      incoming.bad = in_update ? in_last : !(in_config && in_last);
      incoming.cut = 1'b0;
    end else begin
      incoming.header = packet_header;
      incoming.last = beat_count == 3'd7;
      incoming.config_packet = 1'b0;
      incoming.table_write = 1'b0;
      incoming.bad = in_last != (beat_count == 3'd7);
      incoming.cut = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_first <= 1'b1;
      beat_count <= 3'd0;
    end else if (accept) begin
      if (expect_first) begin
        expect_first <= !in_update;
        beat_count <= 3'd1;
      end else begin
        expect_first <= beat_count == 3'd7;
        beat_count <= beat_count + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept && expect_first) begin
      packet_header <= in_header;
    end
  end

  // Nothing is taken after a configuration packet until its record is
  // back, so the packet is always the last beat in the buffer.
  assign hold_next = accept && incoming.config_packet && !incoming.bad ? 1'b1
                   : cfg_release ? 1'b0
                   : hold;

  // input register and skid buffer
  assign head_free = !head_valid || head_pop;
  assign skid_valid_next = !head_free && (skid_valid || accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      fatal <= 1'b0;
      hold <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      head_valid <= skid_valid || accept || !head_free;
      skid_valid <= skid_valid_next;
      fatal <= fatal || (accept && incoming.bad);
      hold <= hold_next;
      in_ready <= walk_done && !fatal && !(accept && incoming.bad) && !skid_valid_next && !hold_next;
    end
  end

  // Both registers load the pins whenever they are free, so that in_valid
  // drives no load enable and only the valid bits depend on it.
  always_ff @(posedge clk) begin
    if (head_free) begin
      head <= skid_valid ? skid : incoming;
    end
    if (!skid_valid) begin
      skid <= incoming;
    end
  end

  // slice beats against input credits; a malformed beat after a packet's
  // first goes once to the slices as a cut beat that ends their packet, and
  // stays at the head
  assign sub_last = !head.table_write || table_beat == 2'd3;
  assign cut_send = head.bad && head.cut && !cut_sent;
  assign head_send = head_valid && (!head.bad || cut_send) && credits != 4'd0;
  assign head_pop = head_send && sub_last && !head.bad;

  // A malformed beat stays at the head until reset, where its header
  // serves the record.
  assign bad_take = head_valid && head.bad && !own_busy && !bad_sent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 4'd0;
      table_beat <= 2'd0;
      bad_sent <= 1'b0;
      cut_sent <= 1'b0;
    end else begin
      bad_sent <= bad_sent || bad_take;
      cut_sent <= cut_sent || (head_send && head.bad);
      credits <= credits + {3'd0, slice_credit} - {3'd0, head_send};
      if (head_send && head.table_write) begin
        table_beat <= table_beat + 2'd1;
      end
    end
  end

  assign slice_valid = head_send;
  assign slice_last = (head.last || head.bad) && sub_last;
  assign slice_header = head.bad ? {OP_CUT, head.header[59:0]} : head.header;

  // configuration goes to every lane, the coefficient table as four beats
  always_comb begin
    for (int lane = 0; lane < NUM_SLICES; lane++) begin
      if (!head.config_packet) begin
        slice_data[lane*LANE_BITS +: LANE_BITS] = head.data[lane*LANE_BITS +: LANE_BITS];
      end else if (head.table_write) begin
        slice_data[lane*LANE_BITS +: LANE_BITS] = head.data[table_beat*LANE_BITS +: LANE_BITS];
      end else begin
        slice_data[lane*LANE_BITS +: LANE_BITS] = head.data[LANE_BITS-1:0];
      end
    end
  end

  assign cfg_sent = head_send && head.config_packet && sub_last;
  assign cfg_opcode = head.header[63:60];
  assign cfg_index = head.header[55:40];
  assign cfg_value = head.data[63:0];

  assign bad_valid = bad_take;
  assign bad_record = {ST_MALFORMED, head.header[59:0]};

endmodule
