module eca_mbist_ctrl
  import eca_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic start,
  input  logic [NUM_MACROS-1:0] mask,
  output logic done,
  output logic [5:0] failures,

  output logic bist_active,
  output logic bist_valid,
  output logic bist_write,
  output logic [7:0] bist_addr,
  output logic bist_data,
  output logic [NUM_MACROS-1:0] bist_select,
  input  logic [NUM_MACROS-1:0] bist_done,
  input  logic [NUM_MACROS-1:0] bist_failed,

  input  logic [7:0] result_index,
  output logic [15:0] result_value
);

  // An operation leaves here in cycle t, is at the slice pins in t + 1 and
  // a fail level it raises is at the slice pins in t + 7. The done levels
  // follow the fall of bist_active by 4 cycles, and the failure count by 6.
  localparam int FAIL_DELAY = 7;
  localparam int DONE_DELAY = 4;
  localparam int WALK_ELEMENT = 6;

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    MARCH,
    DRAIN,
    REPORT
  } phase_t;

  phase_t phase;
  logic active_q;
  logic [3:0] wait_count;
  logic [2:0] element;
  logic [7:0] address;
  logic second;
  logic two_ops;
  logic downward;
  logic address_end;
  logic next_downward;

  logic [NUM_MACROS-1:0] tested;
  logic [NUM_MACROS-1:0] window_macros;
  logic [NUM_MACROS-1:0] walked;

  logic launch;
  logic [7:0] check_address [FAIL_DELAY-1];
  logic [7:0] result_address [NUM_MACROS];
  logic [NUM_MACROS-1:0] unfinished;
  logic [5:0] failing;

  assign launch = start && phase == IDLE;

  // March C- elements 0 to 5, then the zero walk as element 6
  assign two_ops = element >= 3'd1 && element <= 3'd4;
  assign downward = element == 3'd3 || element == 3'd4;
  assign next_downward = element == 3'd2 || element == 3'd3;
  assign address_end = downward ? address == 8'd0 : address == 8'd255;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      wait_count <= '0;
      element <= '0;
      address <= '0;
      second <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (phase)
        IDLE: begin
          if (launch) begin
            phase <= SETTLE;
            wait_count <= '0;
            element <= '0;
          end
        end
        SETTLE: begin
          wait_count <= wait_count + 1'b1;
          if (wait_count == 4'd7) begin
            phase <= MARCH;
            element <= '0;
            address <= '0;
            second <= 1'b0;
          end
        end
        MARCH: begin
          if (two_ops && !second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (!address_end) begin
              address <= downward ? address - 1'b1 : address + 1'b1;
            end else if (element == 3'(WALK_ELEMENT)) begin
              phase <= DRAIN;
              wait_count <= '0;
            end else begin
              element <= element + 1'b1;
              address <= next_downward ? 8'd255 : 8'd0;
            end
          end
        end
        DRAIN: begin
          wait_count <= wait_count + 1'b1;
          if (wait_count == 4'd15) begin
            phase <= REPORT;
            wait_count <= '0;
          end
        end
        default: begin
          wait_count <= wait_count + 1'b1;
          if (wait_count == 4'(DONE_DELAY + 1)) begin
            phase <= IDLE;
            done <= 1'b1;
          end
        end
      endcase
    end
  end

  // MBIST active register, held by case analysis in the func and mbist modes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
    end else if (launch) begin
      active_q <= 1'b1;
    end else if (phase == DRAIN && wait_count == 4'd15) begin
      active_q <= 1'b0;
    end
  end

  always_comb begin
    window_macros = '0;
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      window_macros[slice*MACROS_PER_SLICE + MACRO_WINDOW] = 1'b1;
    end
  end

  assign walked = |(tested & window_macros) ? tested | window_macros : tested;

  always_ff @(posedge clk) begin
    if (launch) begin
      tested <= mask;
    end
  end

  assign bist_active = active_q;
  assign bist_valid = phase == MARCH;
  assign bist_write = element == 3'd0 || element == 3'(WALK_ELEMENT) || second;
  assign bist_data = (element == 3'd1 || element == 3'd3) ? second
                   : (element == 3'd2 || element == 3'd4) ? !second
                   : 1'b0;
  assign bist_addr = address;
  assign bist_select = element == 3'(WALK_ELEMENT) ? walked : tested;

  // operation addresses, one cycle ahead of the fail levels they raise
  always_ff @(posedge clk) begin
    check_address[0] <= address;
    for (int stage = 1; stage < FAIL_DELAY - 1; stage++) begin
      check_address[stage] <= check_address[stage-1];
    end
  end

  // Each address follows the operations while its macro's fail level is low,
  // so it holds the first failing one once the level rises. It is shown only
  // with the fail level and needs no reset.
  always_ff @(posedge clk) begin
    for (int macro = 0; macro < NUM_MACROS; macro++) begin
      if (!bist_failed[macro]) begin
        result_address[macro] <= check_address[FAIL_DELAY-2];
      end
    end
  end

  // A selected macro that failed or did not finish counts. The levels are
  // registered first, because they arrive late in the cycle from the slices.
  always_ff @(posedge clk) begin
    unfinished <= tested & (bist_failed | ~bist_done);
  end

  always_comb begin
    failing = '0;
    for (int macro = 0; macro < NUM_MACROS; macro++) begin
      failing = failing + {5'd0, unfinished[macro]};
    end
  end

  always_ff @(posedge clk) begin
    failures <= failing;
  end

  always_comb begin
    result_value = '0;
    for (int macro = 0; macro < NUM_MACROS; macro++) begin
      if (result_index == 8'(macro)) begin
        result_value = {bist_failed[macro] ? result_address[macro] : 8'd0, 6'd0, bist_failed[macro], bist_done[macro]};
      end
    end
  end

endmodule
