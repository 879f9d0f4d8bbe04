# ============================================================================
# bench.patch : ECO 2 testbench, ID 0x49510003
# ============================================================================

diff -ruN a/tb/iqeq_tb.sv b/tb/iqeq_tb.sv
--- a/tb/iqeq_tb.sv	2026-12-27 12:42:50.653325980 +0000
+++ b/tb/iqeq_tb.sv	2026-12-27 13:05:52.477975344 +0000
@@ -36,7 +36,7 @@
   localparam longint CORE_QUIET_PS         = 200_000;
   localparam longint FABRIC_QUIET_PS       = 3 * HCLK_PERIOD_PS;
 
-  localparam logic [31:0] ID_VALUE       = 32'h49510002;
+  localparam logic [31:0] ID_VALUE       = 32'h49510003;
   localparam logic [16:0] SAT_COUNT_ADDR = 17'h28;
 
   localparam logic [7:0] OP_SAMPLE        = 8'h01;
