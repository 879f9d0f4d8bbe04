# ============================================================================
# rtl.patch : ECO 2 RTL, UPDATE_EN per symbol pair, STATUS bit 3, ID
# ============================================================================

diff -ruN a/rtl/iqeq.sv b/rtl/iqeq.sv
--- a/rtl/iqeq.sv
+++ b/rtl/iqeq.sv
@@ -113,6 +113,7 @@
   logic         core_error;
 
   logic         update_en;
+  logic         update_copy;
   logic [3:0]   lambda_n;
   logic         drop_event;
   logic         seq_event;
@@ -123,6 +124,11 @@
   logic         status_parity;
   logic         status_clean;
 
+  logic         status_index_low;
+  logic         status_index_high;
+  logic         read_bit3_n;
+  logic         read_bit3_merged_n;
+
   logic         mem_req;
   logic [1:0]   mem_sel;
   logic [10:0]  mem_addr;
@@ -208,8 +214,12 @@
     .mem_addr      (mem_addr),
     .mem_write     (mem_write),
     .mem_wdata     (mem_wdata),
-    .mem_done      (mem_done),
-    .mem_rdata     (mem_rdata)
+    .mem_done           (mem_done),
+    .mem_rdata          (mem_rdata),
+    .status_index_low   (status_index_low),
+    .status_index_high  (status_index_high),
+    .read_bit3_n        (read_bit3_n),
+    .read_bit3_merged_n (read_bit3_merged_n)
   );
 
   // ---------------------------------------------------------------------------
@@ -233,6 +243,8 @@
   logic [3:0]  code_neg;
   logic [1:0]  start;
   logic [3:0]  n_shadow;
+  logic        parity_next;
+  logic        parity_n;
 
   iqeq_input #(
     .NUM_ENGINES (NUM_ENGINES)
@@ -243,7 +255,7 @@
     .fft_index     (fft_index),
     .fft_i         (fft_i),
     .fft_q         (fft_q),
-    .update_en     (update_en),
+    .update_copy   (update_copy),
     .lambda_n      (lambda_n),
     .drop_event    (drop_event),
     .seq_event     (seq_event),
@@ -252,6 +264,8 @@
     .status_flag   (status_flag),
     .status_parity (status_parity),
     .status_clean  (status_clean),
+    .parity_next   (parity_next),
+    .parity_n      (parity_n),
     .accept_pos    (accept_pos),
     .accept_neg    (accept_neg),
     .port_bin      (port_bin),
@@ -607,8 +621,36 @@
   // standard-cell area. The flow stops if the counts differ.
   localparam int SPARE_GROUPS = 50;
 
+  // Groups used by ECO 2: the UPDATE_EN copy beside the input stage's
+  // dispatch terms, and STATUS bit 3 beside the register file's read decode
+  localparam int UPDATE_GROUP = 27;
+  localparam int STATUS_GROUP = 28;
+
+  logic [SPARE_GROUPS-1:0] spare_flop_qn;
+  logic [SPARE_GROUPS-1:0] spare_inv_b_y;
+  logic [SPARE_GROUPS-1:0] spare_buf_y;
+
   for (genvar group = 0; group < SPARE_GROUPS; group++) begin : g_spare
-    iqeq_spare_group u_group ();
+    iqeq_spare_group #(
+      .ROLE (group == UPDATE_GROUP ? 1 : group == STATUS_GROUP ? 2 : 0)
+    ) u_group (
+      .clk                (clk),
+      .rst                (rst),
+      .scan_en            (scan_en),
+      .parity_next        (parity_next),
+      .parity_n           (parity_n),
+      .update_en          (update_en),
+      .status_index_low   (status_index_low),
+      .status_index_high  (status_index_high),
+      .read_bit3_n        (read_bit3_n),
+      .copy_n             (spare_flop_qn[UPDATE_GROUP]),
+      .flop_qn            (spare_flop_qn[group]),
+      .inv_b_y            (spare_inv_b_y[group]),
+      .buf_y              (spare_buf_y[group])
+    );
   end
 
+  assign update_copy        = spare_inv_b_y[UPDATE_GROUP];
+  assign read_bit3_merged_n = spare_buf_y[STATUS_GROUP];
+
 endmodule
diff -ruN a/rtl/iqeq_input.sv b/rtl/iqeq_input.sv
--- a/rtl/iqeq_input.sv
+++ b/rtl/iqeq_input.sv
@@ -13,7 +13,7 @@
   input  logic [15:0] fft_i,
   input  logic [15:0] fft_q,
 
-  input  logic        update_en,
+  input  logic        update_copy,
   input  logic [3:0]  lambda_n,
   output logic        drop_event,
   output logic        seq_event,
@@ -22,6 +22,8 @@
   output logic        status_flag,
   output logic        status_parity,
   output logic        status_clean,
+  output logic        parity_next,
+  output logic        parity_n,
 
   // Accept edge t+1, from the port registers
   output logic        accept_pos,
@@ -176,6 +178,11 @@
   assign status_parity = parity;
   assign status_clean  = clean;
 
+  // Parity's next state and its inverse, for the UPDATE_EN copy in spare
+  // group 27, which loads when parity rises
+  assign parity_next = !rst && (parity ^ symbol_start);
+  assign parity_n    = !parity;
+
   // ---------------------------------------------------------------------------
   // Event pulses
   // ---------------------------------------------------------------------------
@@ -229,7 +236,7 @@
       sample_s1       <= port_sample;
       terms_s1.flag   <= flag;
       terms_s1.order  <= order_ok;
-      terms_s1.enable <= update_en;
+      terms_s1.enable <= update_copy;
       terms_s1.engine <= toggle;
     end
   end
diff -ruN a/rtl/iqeq_regfile.sv b/rtl/iqeq_regfile.sv
--- a/rtl/iqeq_regfile.sv
+++ b/rtl/iqeq_regfile.sv
@@ -29,7 +29,11 @@
   output logic         mem_write,
   output logic [116:0] mem_wdata,
   input  logic         mem_done,
-  input  logic [116:0] mem_rdata
+  input  logic [116:0] mem_rdata,
+  output logic         status_index_low,
+  output logic         status_index_high,
+  output logic         read_bit3_n,
+  input  logic         read_bit3_merged_n
 );
 
   // Register index, byte offset / 4
@@ -49,7 +53,7 @@
   localparam logic [3:0] INDEX_DATA2    = 4'd14;
   localparam logic [3:0] INDEX_DATA3    = 4'd15;
 
-  localparam logic [31:0] BLOCK_ID      = 32'h4951_0002;
+  localparam logic [31:0] BLOCK_ID      = 32'h4951_0003;
   localparam logic [3:0]  LAMBDA_RESET  = 4'd6;
 
   localparam int COUNTERS = 4;
@@ -212,6 +216,12 @@
     endcase
   end
 
+  // STATUS bit 3 is merged into read-data bit 3 by spare group 28, from the
+  // STATUS decode and the complement of the other registers' bit 3
+  assign status_index_low  = index[1] & index[0];
+  assign status_index_high = ~index[3] & ~index[2];
+  assign read_bit3_n       = ~read_value[3];
+
   // Response
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -223,7 +233,7 @@
 
   always_ff @(posedge clk) begin
     if (core_req) begin
-      core_rdata <= read_value;
+      core_rdata <= {read_value[31:4], ~read_bit3_merged_n, read_value[2:0]};
       core_error <= request_error;
     end else if (memory_finish) begin
       core_error <= 1'b0;
diff -ruN a/rtl/iqeq_spare_group.sv b/rtl/iqeq_spare_group.sv
--- a/rtl/iqeq_spare_group.sv
+++ b/rtl/iqeq_spare_group.sv
@@ -5,7 +5,34 @@
 // Every input is held by a TIELO of the gate's own, and every output is left
 // open. The flop's clock is tied as well, so it holds no state and draws no
 // clock power until a change connects it to a clk leaf.
-module iqeq_spare_group;
+//
+// ROLE 1 and 2 are the groups that ECO 2 connects in metal: 1 keeps the copy
+// of UPDATE_EN for each symbol pair, 2 merges it into read-data bit 3 when
+// STATUS is read. The cells and their names are those of every group, and
+// the ties of the inputs in use are left with open outputs. The flop's QN,
+// inv_b and the buffer drive ports in every role, so that no role needs a
+// constant driver.
+module iqeq_spare_group #(
+  parameter int ROLE = 0
+) (
+  input  logic clk,
+  input  logic rst,
+  input  logic scan_en,
+  input  logic parity_next,
+  input  logic parity_n,
+  input  logic update_en,
+  input  logic status_index_low,
+  input  logic status_index_high,
+  input  logic read_bit3_n,
+  input  logic copy_n,
+  output logic flop_qn,
+  output logic inv_b_y,
+  output logic buf_y
+);
+
+  localparam int SPARE  = 0;
+  localparam int UPDATE = 1;
+  localparam int STATUS = 2;
 
   // Gates
   logic tie_nand2_a;
@@ -20,29 +47,48 @@
   logic tie_xor2;
   logic tie_buf;
 
+  logic nand2_a_a;
+  logic nand2_a_b;
+  logic nand2_a_y;
+  logic nor2_a_a;
+  logic nor2_a_b;
+  logic nor2_a_y;
+  logic nor2_b_a;
+  logic nor2_b_b;
+  logic nor2_b_y;
+  logic inv_a_a;
+  logic inv_a_y;
+  logic inv_b_a;
+  logic aoi22_a1;
+  logic aoi22_a2;
+  logic aoi22_b1;
+  logic aoi22_b2;
+  logic aoi22_y;
+  logic buf_a;
+
   (* keep *) TIELOx1_ASAP7_75t_L u_tie_nand2_a (.L (tie_nand2_a));
-  (* keep *) NAND2x1_ASAP7_75t_L u_nand2_a     (.A (tie_nand2_a), .B (tie_nand2_a), .Y ());
+  (* keep *) NAND2x1_ASAP7_75t_L u_nand2_a     (.A (nand2_a_a), .B (nand2_a_b), .Y (nand2_a_y));
 
   (* keep *) TIELOx1_ASAP7_75t_L u_tie_nand2_b (.L (tie_nand2_b));
   (* keep *) NAND2x1_ASAP7_75t_L u_nand2_b     (.A (tie_nand2_b), .B (tie_nand2_b), .Y ());
 
   (* keep *) TIELOx1_ASAP7_75t_L u_tie_nor2_a  (.L (tie_nor2_a));
-  (* keep *) NOR2x1_ASAP7_75t_L  u_nor2_a      (.A (tie_nor2_a), .B (tie_nor2_a), .Y ());
+  (* keep *) NOR2x1_ASAP7_75t_L  u_nor2_a      (.A (nor2_a_a), .B (nor2_a_b), .Y (nor2_a_y));
 
   (* keep *) TIELOx1_ASAP7_75t_L u_tie_nor2_b  (.L (tie_nor2_b));
-  (* keep *) NOR2x1_ASAP7_75t_L  u_nor2_b      (.A (tie_nor2_b), .B (tie_nor2_b), .Y ());
+  (* keep *) NOR2x1_ASAP7_75t_L  u_nor2_b      (.A (nor2_b_a), .B (nor2_b_b), .Y (nor2_b_y));
 
   (* keep *) TIELOx1_ASAP7_75t_L u_tie_inv_a   (.L (tie_inv_a));
-  (* keep *) INVx1_ASAP7_75t_L   u_inv_a       (.A (tie_inv_a), .Y ());
+  (* keep *) INVx1_ASAP7_75t_L   u_inv_a       (.A (inv_a_a), .Y (inv_a_y));
 
   (* keep *) TIELOx1_ASAP7_75t_L u_tie_inv_b   (.L (tie_inv_b));
-  (* keep *) INVx1_ASAP7_75t_L   u_inv_b       (.A (tie_inv_b), .Y ());
+  (* keep *) INVx1_ASAP7_75t_L   u_inv_b       (.A (inv_b_a), .Y (inv_b_y));
 
   (* keep *) TIELOx1_ASAP7_75t_L u_tie_inv_c   (.L (tie_inv_c));
   (* keep *) INVx2_ASAP7_75t_L   u_inv_c       (.A (tie_inv_c), .Y ());
 
   (* keep *) TIELOx1_ASAP7_75t_L u_tie_aoi22   (.L (tie_aoi22));
-  (* keep *) AOI22x1_ASAP7_75t_L u_aoi22       (.A1 (tie_aoi22), .A2 (tie_aoi22), .B1 (tie_aoi22), .B2 (tie_aoi22), .Y ());
+  (* keep *) AOI22x1_ASAP7_75t_L u_aoi22       (.A1 (aoi22_a1), .A2 (aoi22_a2), .B1 (aoi22_b1), .B2 (aoi22_b2), .Y (aoi22_y));
 
   (* keep *) TIELOx1_ASAP7_75t_L u_tie_oai22   (.L (tie_oai22));
   (* keep *) OAI22x1_ASAP7_75t_L u_oai22       (.A1 (tie_oai22), .A2 (tie_oai22), .B1 (tie_oai22), .B2 (tie_oai22), .Y ());
@@ -51,12 +97,75 @@
   (* keep *) XOR2x1_ASAP7_75t_L  u_xor2        (.A (tie_xor2), .B (tie_xor2), .Y ());
 
   (* keep *) TIELOx1_ASAP7_75t_L u_tie_buf     (.L (tie_buf));
-  (* keep *) BUFx4_ASAP7_75t_L   u_buf         (.A (tie_buf), .Y ());
+  (* keep *) BUFx4_ASAP7_75t_L   u_buf         (.A (buf_a), .Y (buf_y));
 
   // Flop
   logic tie_flop;
+  logic flop_clk;
+  logic flop_d;
+  logic flop_se;
 
   (* keep *) TIELOx1_ASAP7_75t_L u_tie_flop    (.L (tie_flop));
-  (* keep *) SDFHx1_ASAP7_75t_L  u_flop        (.CLK (tie_flop), .D (tie_flop), .SE (tie_flop), .SI (tie_flop), .QN ());
+  (* keep *) SDFHx1_ASAP7_75t_L  u_flop        (.CLK (flop_clk), .D (flop_d), .SE (flop_se), .SI (tie_flop), .QN (flop_qn));
+
+  // UPDATE_EN copy: D = !rst & (load ? update_en : copy), load = parity
+  // rising. The flop joins a scan chain in the layout, as every other flop
+  // does, so SI stays on its tie here. The buffer delays update_en for hold,
+  // since its register is clocked well ahead of this flop.
+  if (ROLE == UPDATE) begin : g_update
+    assign nand2_a_a = parity_next;
+    assign nand2_a_b = parity_n;
+    assign inv_a_a   = nand2_a_y;
+    assign aoi22_a1  = inv_a_y;
+    assign buf_a     = update_en;
+    assign aoi22_a2  = buf_y;
+    assign aoi22_b1  = nand2_a_y;
+    assign aoi22_b2  = inv_b_y;
+    assign nor2_a_a  = rst;
+    assign nor2_a_b  = aoi22_y;
+    assign flop_clk  = clk;
+    assign flop_d    = nor2_a_y;
+    assign flop_se   = scan_en;
+    assign inv_b_a   = flop_qn;
+    assign nor2_b_a  = tie_nor2_b;
+    assign nor2_b_b  = tie_nor2_b;
+
+  // STATUS bit 3: read data bit 3 | (STATUS selected & copy)
+  end else if (ROLE == STATUS) begin : g_status
+    assign nand2_a_a = status_index_low;
+    assign nand2_a_b = status_index_high;
+    assign nor2_a_a  = nand2_a_y;
+    assign nor2_a_b  = copy_n;
+    assign inv_a_a   = read_bit3_n;
+    assign nor2_b_a  = inv_a_y;
+    assign nor2_b_b  = nor2_a_y;
+    assign inv_b_a   = tie_inv_b;
+    assign aoi22_a1  = tie_aoi22;
+    assign aoi22_a2  = tie_aoi22;
+    assign aoi22_b1  = tie_aoi22;
+    assign aoi22_b2  = tie_aoi22;
+    assign flop_clk  = tie_flop;
+    assign flop_d    = tie_flop;
+    assign flop_se   = tie_flop;
+    assign buf_a     = nor2_b_y;
+
+  end else begin : g_spare
+    assign nand2_a_a = tie_nand2_a;
+    assign nand2_a_b = tie_nand2_a;
+    assign nor2_a_a  = tie_nor2_a;
+    assign nor2_a_b  = tie_nor2_a;
+    assign nor2_b_a  = tie_nor2_b;
+    assign nor2_b_b  = tie_nor2_b;
+    assign inv_a_a   = tie_inv_a;
+    assign inv_b_a   = tie_inv_b;
+    assign aoi22_a1  = tie_aoi22;
+    assign aoi22_a2  = tie_aoi22;
+    assign aoi22_b1  = tie_aoi22;
+    assign aoi22_b2  = tie_aoi22;
+    assign flop_clk  = tie_flop;
+    assign flop_d    = tie_flop;
+    assign flop_se   = tie_flop;
+    assign buf_a     = tie_buf;
+  end
 
 endmodule
