--- a/rtl/eca_pkg.sv
+++ b/rtl/eca_pkg.sv
@@ -51,6 +51,7 @@
   localparam logic [15:0] REG_COEF_ROW = 16'h0020;
   localparam logic [15:0] REG_WINDOW_ENTRY = 16'h0100;
   localparam logic [15:0] REG_MBIST_RESULT = 16'h0200;
+  localparam logic [15:0] REG_REJECT_COUNT = 16'h0030;
 
   // macro numbers inside a slice; global number is 11 * slice + local
   localparam int MACRO_WINDOW = 0;
--- a/rtl/eca_completion.sv
+++ b/rtl/eca_completion.sv
@@ -94,6 +94,17 @@
   logic [31:0] fill_value;
   logic [63:0] base [MAX_FRAGMENTS];
 
+  logic index_reject;
+  logic reject_read;
+  logic [15:0] reject_value;
+  logic handover;
+  logic [3:0] handover_status;
+  logic [15:0] reject_stale;
+  logic [15:0] reject_beyond;
+  logic [15:0] reject_outside;
+  logic [15:0] reject_full;
+  logic [15:0] reject_duplicate;
+
   logic lockstep_event;
   logic lockstep_mismatch;
   logic lockstep_differ;
@@ -115,6 +126,10 @@
   assign index_mbist_start = cfg_index_q == REG_MBIST_START;
   assign index_status = cfg_index_q == REG_STATUS;
   assign index_result = cfg_index_q[15:8] == REG_MBIST_RESULT[15:8];
+  assign index_reject = cfg_index_q[15:4] == REG_REJECT_COUNT[15:4]
+                        && (cfg_index_q[3:0] == ST_STALE || cfg_index_q[3:0] == ST_BEYOND_WINDOW
+                            || cfg_index_q[3:0] == ST_OUTSIDE_WINDOW || cfg_index_q[3:0] == ST_TABLE_FULL
+                            || cfg_index_q[3:0] == ST_DUPLICATE);
   assign fill_enable = !cfg_write && (index_base_low || index_base_high || index_status || index_result);
   assign result_index = cfg_index_q[7:0];
 
@@ -157,8 +172,14 @@
   assign arrival_match = arrival_valid && arrival_config && cfg_pending;
 
   assign swallow = arrival_match && arrival_applied && cfg_write && index_mbist_start;
-  assign arrival_filled[63:32] = arrival_record[63:32];
-  assign arrival_filled[31:0] = arrival_match && arrival_applied && fill_enable ? fill_value : arrival_record[31:0];
+  // A count read arrives as bad register with value 0, so only status bit 63
+  // and value bits 15:0 are replaced, and the other bits keep their logic.
+  assign arrival_filled[63] = arrival_record[63] && !reject_read;
+  assign arrival_filled[62:32] = arrival_record[62:32];
+  assign arrival_filled[31:16] = arrival_match && arrival_applied && fill_enable ? fill_value[31:16]
+                                                                                : arrival_record[31:16];
+  assign arrival_filled[15:0] = reject_read ? reject_value
+                              : arrival_match && arrival_applied && fill_enable ? fill_value[15:0] : arrival_record[15:0];
   // Commit records and fold writes come in the same order, so a commit
   // record leaves once a fold's last write has been accepted for it. It can
   // arrive before or after that write.
@@ -289,6 +310,55 @@
     end
   end
 
+  // rejection counts
+  // A count moves while its read is in flight, so it is taken straight from
+  // its register in the cycle that the read's record spends in the arrival
+  // register, and cleared at the end of that cycle.
+  assign reject_read = arrival_match && !cfg_write && index_reject;
+  assign handover = cpl_valid && cpl_ready;
+  assign handover_status = cpl_data[63:60];
+
+  always_comb begin
+    case (cfg_index_q[3:0])
+      ST_STALE: reject_value = reject_stale;
+      ST_BEYOND_WINDOW: reject_value = reject_beyond;
+      ST_OUTSIDE_WINDOW: reject_value = reject_outside;
+      ST_TABLE_FULL: reject_value = reject_full;
+      default: reject_value = reject_duplicate;
+    endcase
+  end
+
+  // a record handed over in the cycle of the read starts the next count
+  function automatic logic [15:0] count_next(logic [15:0] count, logic step, logic clear);
+    if (clear) begin
+      return {15'd0, step};
+    end else if (step && count != 16'hFFFF) begin
+      return count + 16'd1;
+    end
+    return count;
+  endfunction
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      reject_stale <= '0;
+      reject_beyond <= '0;
+      reject_outside <= '0;
+      reject_full <= '0;
+      reject_duplicate <= '0;
+    end else begin
+      reject_stale <= count_next(reject_stale, handover && handover_status == ST_STALE,
+                                 reject_read && cfg_index_q[3:0] == ST_STALE);
+      reject_beyond <= count_next(reject_beyond, handover && handover_status == ST_BEYOND_WINDOW,
+                                  reject_read && cfg_index_q[3:0] == ST_BEYOND_WINDOW);
+      reject_outside <= count_next(reject_outside, handover && handover_status == ST_OUTSIDE_WINDOW,
+                                   reject_read && cfg_index_q[3:0] == ST_OUTSIDE_WINDOW);
+      reject_full <= count_next(reject_full, handover && handover_status == ST_TABLE_FULL,
+                                reject_read && cfg_index_q[3:0] == ST_TABLE_FULL);
+      reject_duplicate <= count_next(reject_duplicate, handover && handover_status == ST_DUPLICATE,
+                                     reject_read && cfg_index_q[3:0] == ST_DUPLICATE);
+    end
+  end
+
   // status: lockstep compare and idle
   // Bits 11:4 of a signature (slot and status) repeat the last decision's
   // context, which is unset until the first decision after reset, so they
