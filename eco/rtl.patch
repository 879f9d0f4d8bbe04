# ============================================================================
# rtl.patch : ECO 1, saturation counter SAT_COUNT and ID 0x49510002
# ============================================================================

--- a/rtl/iqeq.sv
+++ b/rtl/iqeq.sv
@@ -118,6 +118,7 @@
   logic         seq_event;
   logic         skip_event;
   logic         update_event;
+  logic         sat_event;
   logic         status_flag;
   logic         status_parity;
   logic         status_clean;
@@ -198,6 +199,7 @@
     .seq_event     (seq_event),
     .skip_event    (skip_event),
     .update_event  (update_event),
+    .sat_event     (sat_event),
     .status_flag   (status_flag),
     .status_parity (status_parity),
     .status_clean  (status_clean),
@@ -408,20 +410,22 @@
   );
 
   logic [63:0] filtered;
+  logic        filtered_saturated;
 
   iqeq_filter #(
     .FILTER_LATENCY (FILTER_LATENCY)
   ) u_filter (
-    .clk      (clk),
-    .x_pos_i  (x_pos_i),
-    .x_pos_q  (x_pos_q),
-    .x_neg_i  (x_neg_i),
-    .x_neg_q  (x_neg_q),
-    .coef     (coef_word[111:0]),
-    .eq_pos_i (filtered[15:0]),
-    .eq_pos_q (filtered[31:16]),
-    .eq_neg_i (filtered[47:32]),
-    .eq_neg_q (filtered[63:48])
+    .clk       (clk),
+    .x_pos_i   (x_pos_i),
+    .x_pos_q   (x_pos_q),
+    .x_neg_i   (x_neg_i),
+    .x_neg_q   (x_neg_q),
+    .coef      (coef_word[111:0]),
+    .eq_pos_i  (filtered[15:0]),
+    .eq_pos_q  (filtered[31:16]),
+    .eq_neg_i  (filtered[47:32]),
+    .eq_neg_q  (filtered[63:48]),
+    .saturated (filtered_saturated)
   );
 
   // ---------------------------------------------------------------------------
@@ -457,6 +461,7 @@
   localparam int FILTER_EDGE = OPERAND_EDGE + FILTER_LATENCY;
 
   logic [OUTPUT_DELAY:0][63:0] pipe;
+  logic [OUTPUT_DELAY:1]       pipe_saturated;
 
   assign pipe[0] = filtered;
 
@@ -467,13 +472,30 @@
       .d    (pipe[stage-1]),
       .q    (pipe[stage])
     );
+
+    // Plain flop beside the slice, whose instances are placed as bit columns
+    logic saturated_in;
+
+    if (stage == 1) begin : g_first
+      assign saturated_in = filtered_saturated;
+    end else begin : g_next
+      assign saturated_in = pipe_saturated[stage-1];
+    end
+
+    always_ff @(posedge clk) begin
+      if (line_valid[FILTER_EDGE + stage - 1 - DISPATCH_EDGE]) begin
+        pipe_saturated[stage] <= saturated_in;
+      end
+    end
   end
 
   always_ff @(posedge clk) begin
     if (rst) begin
-      eq_valid <= 1'b0;
+      eq_valid  <= 1'b0;
+      sat_event <= 1'b0;
     end else begin
-      eq_valid <= line_valid[LINE-1];
+      eq_valid  <= line_valid[LINE-1];
+      sat_event <= line_valid[LINE-1] & pipe_saturated[OUTPUT_DELAY];
     end
   end
 
--- a/rtl/iqeq_filter.sv
+++ b/rtl/iqeq_filter.sv
@@ -14,7 +14,8 @@
   output logic [15:0]  eq_pos_i,
   output logic [15:0]  eq_pos_q,
   output logic [15:0]  eq_neg_i,
-  output logic [15:0]  eq_neg_q
+  output logic [15:0]  eq_neg_q,
+  output logic         saturated
 );
 
   // FILTER_LATENCY only reports the depth, which the stages below fix. An
@@ -121,26 +122,35 @@
   // ---------------------------------------------------------------------------
 
   logic [3:0][15:0] equalized;
+  logic [3:0]       lane_saturated;
 
   for (genvar k = 0; k < 4; k++) begin : g_output
     logic [15:0] rounded_next;
     logic [15:0] rounded;
+    logic        saturated_next;
 
     iqeq_round #(
       .IN_WIDTH  (32),
       .DROP      (12),
       .OUT_WIDTH (16)
     ) u_round (
-      .value  (sums[k]),
-      .result (rounded_next)
+      .value     (sums[k]),
+      .result    (rounded_next),
+      .saturated (saturated_next)
     );
 
     always_ff @(posedge clk) begin
-      rounded      <= rounded_next;
-      equalized[k] <= rounded;
+      rounded           <= rounded_next;
+      lane_saturated[k] <= saturated_next;
+      equalized[k]      <= rounded;
     end
   end
 
+  // Pair saturation flag
+  always_ff @(posedge clk) begin
+    saturated <= |lane_saturated;
+  end
+
   assign eq_pos_i = equalized[0];
   assign eq_pos_q = equalized[1];
   assign eq_neg_i = equalized[2];
--- a/rtl/iqeq_regfile.sv
+++ b/rtl/iqeq_regfile.sv
@@ -19,6 +19,7 @@
   input  logic         seq_event,
   input  logic         skip_event,
   input  logic         update_event,
+  input  logic         sat_event,
   input  logic         status_flag,
   input  logic         status_parity,
   input  logic         status_clean,
@@ -42,12 +43,13 @@
   localparam logic [3:0] INDEX_UPDATE   = 4'd7;
   localparam logic [3:0] INDEX_MEM_ADDR = 4'd8;
   localparam logic [3:0] INDEX_MEM_CMD  = 4'd9;
+  localparam logic [3:0] INDEX_SAT      = 4'd10;
   localparam logic [3:0] INDEX_DATA0    = 4'd12;
   localparam logic [3:0] INDEX_DATA1    = 4'd13;
   localparam logic [3:0] INDEX_DATA2    = 4'd14;
   localparam logic [3:0] INDEX_DATA3    = 4'd15;
 
-  localparam logic [31:0] BLOCK_ID      = 32'h4951_0001;
+  localparam logic [31:0] BLOCK_ID      = 32'h4951_0002;
   localparam logic [3:0]  LAMBDA_RESET  = 4'd6;
 
   localparam int COUNTERS = 4;
@@ -66,11 +68,12 @@
   logic [116:0]       read_mask;
   logic [COUNTERS-1:0] count_event;
   logic [15:0]        count [COUNTERS];
+  logic [15:0]        sat_count;
 
   // Address decode
   assign index       = core_addr[5:2];
   assign word_access = (core_size == 3'd2) & (core_addr[1:0] == 2'd0) & (core_addr[16:6] == '0);
-  assign mapped      = word_access & (index != 4'd10) & (index != 4'd11);
+  assign mapped      = word_access & (index != 4'd11);
 
   assign register_write = core_req & core_write & mapped;
 
@@ -126,6 +129,17 @@
     end
   end
 
+  // Saturation counter
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      sat_count <= 16'd0;
+    end else if (register_write & (index == INDEX_SAT)) begin
+      sat_count <= {15'd0, sat_event};
+    end else if (sat_event & (sat_count != 16'hffff)) begin
+      sat_count <= sat_count + 16'd1;
+    end
+  end
+
   // Memory access
   always_comb begin
     case (mem_sel)
@@ -178,6 +192,7 @@
       INDEX_SKIP:     read_value = {16'd0, count[2]};
       INDEX_UPDATE:   read_value = {16'd0, count[3]};
       INDEX_MEM_ADDR: read_value = {14'd0, mem_sel, 5'd0, mem_addr};
+      INDEX_SAT:      read_value = {16'd0, sat_count};
       INDEX_DATA0:    read_value = memory_data[31:0];
       INDEX_DATA1:    read_value = memory_data[63:32];
       INDEX_DATA2:    read_value = memory_data[95:64];
--- a/rtl/iqeq_round.sv
+++ b/rtl/iqeq_round.sv
@@ -8,7 +8,8 @@
   parameter int OUT_WIDTH = 16
 ) (
   input  logic signed [IN_WIDTH-1:0]  value,
-  output logic signed [OUT_WIDTH-1:0] result
+  output logic signed [OUT_WIDTH-1:0] result,
+  output logic                        saturated
 );
 
   localparam int KEEP = IN_WIDTH - DROP;
@@ -55,4 +56,6 @@
     end
   endgenerate
 
+  assign saturated = overflow | underflow;
+
 endmodule
