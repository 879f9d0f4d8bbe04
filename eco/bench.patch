# ============================================================================
# bench.patch : ECO 1 in the bench and power-up cases
# ============================================================================

--- a/tb/iqeq_tb.sv
+++ b/tb/iqeq_tb.sv
@@ -36,7 +36,8 @@
   localparam longint CORE_QUIET_PS         = 200_000;
   localparam longint FABRIC_QUIET_PS       = 3 * HCLK_PERIOD_PS;
 
-  localparam logic [31:0] ID_VALUE = 32'h49510001;
+  localparam logic [31:0] ID_VALUE       = 32'h49510002;
+  localparam logic [16:0] SAT_COUNT_ADDR = 17'h28;
 
   localparam logic [7:0] OP_SAMPLE        = 8'h01;
   localparam logic [7:0] OP_AHB_WRITE     = 8'h02;
@@ -190,13 +191,16 @@
   int    fabric_reset_request = 0;
   int    fabric_reset_cycles  = 0;
 
-  // Follow-up read of ID after a reset (payload bits 19:16 of a reset give K)
+  // Follow-up read after a reset (payload bits 19:16 of a reset give K)
   int     follow_token         = 0;
   int     follow_line          = 0;
   longint core_release_ps      = 0;
   longint core_released_ps     = -1;
   int     cut_count            = 0;
   int     follow_count         = 0;
+  int     follow_sat_count     = 0;
+  int     sat_reads            = 0;
+  int     sat_range_reads      = 0;
   int     longest_data_phase   = 0;
 
   // Reset input edges and the power-up releases
@@ -297,6 +301,7 @@
   task automatic load_case();
     string       stim_file;
     string       exp_file;
+    string       cases_dir;
     logic [7:0]  opcode;
     longint      budget_core;
     longint      budget_fabric;
@@ -323,8 +328,11 @@
       power_up = 1'b1;
     end
 
-    stim_file = {"tests/cases/", test_name, ".stim"};
-    exp_file  = {"tests/cases/", test_name, ".exp"};
+    if (!$value$plusargs("cases=%s", cases_dir)) begin
+      cases_dir = "tests/cases";
+    end
+    stim_file = {cases_dir, "/", test_name, ".stim"};
+    exp_file  = {cases_dir, "/", test_name, ".exp"};
     if (!file_exists(stim_file)) begin
       bench_fail({"cannot open ", stim_file});
       return;
@@ -512,8 +520,10 @@
     close_half();
     $display("iqeq_tb: %0d register transfers judged at %0d to %0d wait states, %0d MEM_CMD accesses at %0d to %0d",
              register_checked, register_wait_low, register_wait_high, memory_checked, memory_wait_low, memory_wait_high);
-    $display("iqeq_tb: %0d AHB transfers, longest data phase %0d hclk cycles, %0d cut by a fabric reset, %0d follow-up reads of ID",
-             ahb_queued, longest_data_phase, cut_count, follow_count);
+    $display("iqeq_tb: %0d AHB transfers, longest data phase %0d hclk cycles, %0d cut by a fabric reset, %0d follow-up reads of ID and %0d of SAT_COUNT",
+             ahb_queued, longest_data_phase, cut_count, follow_count - follow_sat_count, follow_sat_count);
+    $display("iqeq_tb: %0d reads of SAT_COUNT compared, %0d of them against a range",
+             sat_reads, sat_range_reads);
     if (pair_count > 0) begin
       $display("FIGURE latency_cycles %0d", latency_max);
     end
@@ -735,16 +745,24 @@
     return stim[line][127:120] == OP_CORE_RESET || stim[line][127:120] == OP_FABRIC_RESET;
   endfunction
 
+  // Bit 20 of a reset payload sends its follow-up read to SAT_COUNT, with the
+  // expected count in bits 47:32.
+  function automatic bit follow_reads_sat(input int line);
+    return is_follow(line) && stim[line][20];
+  endfunction
+
   function automatic string response_name(input logic response);
     return response ? "ERROR" : "OKAY";
   endfunction
 
   function automatic string transfer_name(input int line);
     if (stim[line][127:120] == OP_CORE_RESET) begin
-      return $sformatf("follow-up read of ID after the core reset of stim line %0d", line);
+      return $sformatf("follow-up read of %s after the core reset of stim line %0d",
+                       follow_reads_sat(line) ? "SAT_COUNT" : "ID", line);
     end
     if (stim[line][127:120] == OP_FABRIC_RESET) begin
-      return $sformatf("follow-up read of ID after the fabric reset of stim line %0d", line);
+      return $sformatf("follow-up read of %s after the fabric reset of stim line %0d",
+                       follow_reads_sat(line) ? "SAT_COUNT" : "ID", line);
     end
     if (stim[line][127:120] == OP_AHB_READ) begin
       return $sformatf("AHB read of 0x%05h (stim line %0d)", stim[line][16:0], line);
@@ -758,7 +776,9 @@
     bit          either;
     bit          expect_error;
     bit          compare;
+    bit          sat_read;
     logic [31:0] expected_data;
+    logic [15:0] span;
 
     payload = stim[line][95:0];
     if (is_follow(line)) begin
@@ -766,13 +786,17 @@
       either        = (stim[line][127:120] == OP_CORE_RESET && payload[19:16] == 1);
       expect_error  = 1'b0;
       compare       = 1'b1;
-      expected_data = ID_VALUE;
+      sat_read      = follow_reads_sat(line);
+      expected_data = sat_read ? 32'(payload[47:32]) : ID_VALUE;
+      span          = '0;
     end else begin
       is_read       = (stim[line][127:120] == OP_AHB_READ);
       either        = payload[70];
       expect_error  = payload[64];
       compare       = is_read && payload[65];
+      sat_read      = is_read && payload[16:0] == SAT_COUNT_ADDR;
       expected_data = payload[63:32];
+      span          = is_read ? payload[87:72] : '0;
     end
 
     if (unknown(128'(hresp))) begin
@@ -784,9 +808,24 @@
                            transfer_name(line), response_name(hresp), response_name(expect_error)));
       return;
     end
-    if (compare && !hresp && hrdata !== expected_data) begin
+    if (!compare || hresp) begin
+      return;
+    end
+    if (sat_read) begin
+      sat_reads++;
+      sat_range_reads += (span != 0);
+    end
+
+    // A nonzero span accepts values up to expected + span, for reads after a
+    // clear whose landing cycle the model can only bound.
+    if (span == 0 && hrdata !== expected_data) begin
       bench_fail($sformatf("%s: hrdata 0x%08h, expected 0x%08h", transfer_name(line), hrdata, expected_data));
     end
+    if (span != 0 && (unknown(128'(hrdata)) || hrdata < expected_data ||
+                      33'(hrdata) > 33'(expected_data) + 33'(span))) begin
+      bench_fail($sformatf("%s: hrdata 0x%08h, expected 0x%08h to 0x%08h", transfer_name(line), hrdata,
+                           expected_data, 33'(expected_data) + 33'(span)));
+    end
   endtask
 
   // A transfer is judged only when neither reset input moved from shortly
@@ -950,6 +989,7 @@
                                  now, core_released_ps));
           end
           follow_count++;
+          follow_sat_count += follow_reads_sat(address_line);
         end
         address_busy  = 1'b0;
         data_busy     = 1'b1;
@@ -985,7 +1025,7 @@
       if (is_follow(address_line)) begin
         started        = 1'b1;
         follow_waiting = 1'b0;
-        haddr         <= 17'h0;
+        haddr         <= follow_reads_sat(address_line) ? SAT_COUNT_ADDR : 17'h0;
         hwrite        <= 1'b0;
         hsize         <= 3'd2;
       end else begin
--- a/tb/iqeq_power_cases.py
+++ b/tb/iqeq_power_cases.py
@@ -13,7 +13,7 @@
 import gen_cases as gen
 import iqeq_arith as arith
 from iqeq_model import (LAMBDA_RESET, MEM_COEF, MEM_CORR, REG_CTRL, REG_ID,
-                        REG_LAMBDA, REG_STATUS)
+                        REG_LAMBDA, REG_SAT_COUNT, REG_STATUS)
 
 # ----------------------------------------------------------------------------
 # Reset lengths and release order
@@ -61,6 +61,7 @@
     case.blocking_read(REG_STATUS, expect=0x6)
     case.blocking_read(REG_LAMBDA, expect=LAMBDA_RESET)
     case.blocking_read(REG_CTRL, expect=0)
+    case.blocking_read(REG_SAT_COUNT, expect=0)
     case.configure(N, 1)
 
     # Profile, coefficient and correlation words of the pairs
--- a/tests/cases/power_core.stim
+++ b/tests/cases/power_core.stim
@@ -1,11 +1,12 @@
 // generated by tb/iqeq_power_cases.py, do not edit
 05000000000000000000000000000005
 04000000000000000000000000000008
-03000000000000164951000100000000
+03000000000000164951000200000000
 010000080000000000000fc1803e8800
 0300000000000012000000060000000c
 03000000000000120000000600000008
 03000000000000120000000000000004
+03000000000000120000000000000028
 02000000000000100000000500000008
 02000000000000100000000100000004
 02000000000000140002000000000020
@@ -4323,6 +4324,7 @@
 03000000000000120000000000000014
 03000000000000120000000000000018
 03000000000000120000001f0000001c
+03000000000000120000000000000028
 02000000000000100000000200000020
 02000000000000100000000000000024
 03000000000000121002cffd00000030
--- a/tests/cases/power_core.exp
+++ b/tests/cases/power_core.exp
@@ -1,65 +1,65 @@
 // generated by tb/iqeq_power_cases.py, do not edit
-0089f000000000002fa2f07af07cd05f
-008a00000000000118af08312f38d030
-008a1000000000021a08274c0df4cf00
-008a200000000003ea03c7fc0e1f3020
-008a30000000000418c5c5e4ef2bcdf7
-008a400000000005e8d9d7d7ef6b0ffb
-008a50000000000628d72958eeec3158
-008a600000000007d88716fdcf6c2ee8
-008a70000000000805faf7f0d1cad01b
-008a800000000009e810e86eefdff07c
-008a90000000000ad7bd0925f01e112e
-008aa0000000000b09f3395fcdfef149
-008ab0000000000cc80627f1efea0fe2
-008ac0000000000dd7c63a4ff0651236
-008ad0000000000ec847c456efd7ec4f
-008ae0000000000ff86a37cf0f7c0fa9
-008af00000000010e700171930dbcf11
-008b000000000011e755191710b11109
-008b1000000000123780371e10982f1d
-008b200000000013c80ee68acfe9ee53
-008b300000000014f7e51816f00f105b
-008b400000000015278bd7dd10482fe2
-008b500000000016e71f39a410d211d4
-008b600000000017c854c826cfe5d03f
-008b70000000001807f6f811f002101a
-008b800000000019091507b72ed02fe2
-008b90000000001af8231885efd91071
-008ba0000000001b269f0a133172d1dd
-008bb0000000001c29e2fa200e593213
-008bc0000000001de856182e0fbaf04f
-008bd0000000001e179128a13081f0b4
-008be0000000001f280c29aa2ff031ca
-010c000000000000f0d42fa70ed3ef64
-010c100000000001e8cd37fcef44cffb
-010c2000000000021859275aef8eef11
-010c300000000003267c1650d1d82e7a
-010c4000000000043892187c0f50106d
-010c5000000000052843c884efbf3057
-010c60000000000618c7093ccf6e3101
-010c70000000000728fff9672f1931cf
-010c800000000008e66b368af188ee89
-010c90000000000937e5cac4302ed29d
-010ca0000000000a07bc07edf0321016
-010cb0000000000b198e2839ee82f00f
-010cc0000000000cd80617edf0012ff6
-010cd0000000000d0837c822cfb63059
-010ce0000000000e3987294cce6c1129
-010cf0000000000ff6bfc8c4d12e30cc
-010d000000000010377ec5db30ae0df1
-010d1000000000113aeb265e0d20ce63
-010d200000000012e7efe89aeffed081
-010d3000000000131806d8803004f056
-010d400000000014267129241178d134
-010d50000000001526b22719d1810f02
-010d600000000016079a183f1028f02a
-010d7000000000171988c8b50e8a30b4
-010d80000000001807b038953059306e
-010d900000000019f6a327d5f14dcfd5
-010da0000000001a27f328170fdcd03e
-010db0000000001b08a8d6fccf46eec2
-010dc0000000001c3976e9b00e931193
-010dd0000000001d07e106de3020eee0
-010de0000000001e0744287530b8d05b
-010df0000000001ff770f6ddd0aaced1
+008a0000000000002fa2f07af07cd05f
+008a10000000000118af08312f38d030
+008a2000000000021a08274c0df4cf00
+008a300000000003ea03c7fc0e1f3020
+008a40000000000418c5c5e4ef2bcdf7
+008a500000000005e8d9d7d7ef6b0ffb
+008a60000000000628d72958eeec3158
+008a700000000007d88716fdcf6c2ee8
+008a80000000000805faf7f0d1cad01b
+008a900000000009e810e86eefdff07c
+008aa0000000000ad7bd0925f01e112e
+008ab0000000000b09f3395fcdfef149
+008ac0000000000cc80627f1efea0fe2
+008ad0000000000dd7c63a4ff0651236
+008ae0000000000ec847c456efd7ec4f
+008af0000000000ff86a37cf0f7c0fa9
+008b000000000010e700171930dbcf11
+008b100000000011e755191710b11109
+008b2000000000123780371e10982f1d
+008b300000000013c80ee68acfe9ee53
+008b400000000014f7e51816f00f105b
+008b500000000015278bd7dd10482fe2
+008b600000000016e71f39a410d211d4
+008b700000000017c854c826cfe5d03f
+008b80000000001807f6f811f002101a
+008b900000000019091507b72ed02fe2
+008ba0000000001af8231885efd91071
+008bb0000000001b269f0a133172d1dd
+008bc0000000001c29e2fa200e593213
+008bd0000000001de856182e0fbaf04f
+008be0000000001e179128a13081f0b4
+008bf0000000001f280c29aa2ff031ca
+010c100000000000f0d42fa70ed3ef64
+010c200000000001e8cd37fcef44cffb
+010c3000000000021859275aef8eef11
+010c400000000003267c1650d1d82e7a
+010c5000000000043892187c0f50106d
+010c6000000000052843c884efbf3057
+010c70000000000618c7093ccf6e3101
+010c80000000000728fff9672f1931cf
+010c900000000008e66b368af188ee89
+010ca0000000000937e5cac4302ed29d
+010cb0000000000a07bc07edf0321016
+010cc0000000000b198e2839ee82f00f
+010cd0000000000cd80617edf0012ff6
+010ce0000000000d0837c822cfb63059
+010cf0000000000e3987294cce6c1129
+010d00000000000ff6bfc8c4d12e30cc
+010d100000000010377ec5db30ae0df1
+010d2000000000113aeb265e0d20ce63
+010d300000000012e7efe89aeffed081
+010d4000000000131806d8803004f056
+010d500000000014267129241178d134
+010d60000000001526b22719d1810f02
+010d700000000016079a183f1028f02a
+010d8000000000171988c8b50e8a30b4
+010d90000000001807b038953059306e
+010da00000000019f6a327d5f14dcfd5
+010db0000000001a27f328170fdcd03e
+010dc0000000001b08a8d6fccf46eec2
+010dd0000000001c3976e9b00e931193
+010de0000000001d07e106de3020eee0
+010df0000000001e0744287530b8d05b
+010e00000000001ff770f6ddd0aaced1
--- a/tests/cases/power_fabric.stim
+++ b/tests/cases/power_fabric.stim
@@ -1,11 +1,12 @@
 // generated by tb/iqeq_power_cases.py, do not edit
 05000000000000000000000000000005
 04000011000000000000000000000008
-03000000000000564951000100000000
+03000000000000564951000200000000
 010000080000000000000fc1803e8800
 0300000000000012000000060000000c
 03000000000000120000000600000008
 03000000000000120000000000000004
+03000000000000120000000000000028
 02000000000000100000000500000008
 02000000000000100000000100000004
 02000000000000140002000000000020
@@ -4323,6 +4324,7 @@
 03000000000000120000000000000014
 03000000000000120000000000000018
 03000000000000120000001f0000001c
+03000000000000120000000000000028
 02000000000000100000000200000020
 02000000000000100000000000000024
 0300000000000012f0010ff600000030
--- a/tests/cases/power_fabric.exp
+++ b/tests/cases/power_fabric.exp
@@ -1,65 +1,65 @@
 // generated by tb/iqeq_power_cases.py, do not edit
-0089f00000000000ef91ee5ed068ce16
-008a00000000000105a536fdd261cf02
-008a100000000002294ee648cecece09
-008a200000000003ca4727da2dd3efe0
-008a300000000004c93fd650ce972e5c
-008a400000000005d968187c0ebbf089
-008a50000000000627ec17de2fde0fe1
-008a600000000007190c08a22ee0307d
-008a700000000008f5d0078cd208cfb5
-008a800000000009e7f4177bf00e2f88
-008a90000000000a077018cf108b30d2
-008aa0000000000b393c090aeec430f0
-008ab0000000000c292816520ec2ee54
-008ac0000000000d37a7166510822e4f
-008ad0000000000ec8cc1869ef4dd054
-008ae0000000000f39fa263a0ddeee21
-008af000000000101ab938edcd35f0f4
-008b0000000000111697288a115ed082
-008b10000000001237abe720305f0f12
-008b200000000013e7fdca27eff7d227
-008b3000000000141709186f10d7f08d
-008b400000000015d98b27bb2e3befda
-008b500000000016370b291c10fcf14a
-008b600000000017c819ca90d014d269
-008b700000000018f796d7be1041cf96
-008b800000000019088735f32f9a2e2c
-008b90000000001a17fed7fa1018f01b
-008ba0000000001b08e23884cf5bd06a
-008bb0000000001cf92a257b2ef82d92
-008bc0000000001d1898e7daef830fc0
-008bd0000000001e27c3f7f7f0690ff0
-008be0000000001f27cff69c30400ed1
-010c0000000000003117110feea7310b
-010c10000000000139f2d7eece350ffc
-010c20000000000228bed74beeeacf10
-010c3000000000031771c70930cdef17
-010c40000000000418ece8790f16307e
-010c500000000005c9cd18332e40f01d
-010c60000000000607de079f3057ef68
-010c700000000007f9c2f7f62e4a3031
-010c80000000000836be17b5f11f2f89
-010c900000000009c825f7d8cfed2fd4
-010ca0000000000a086117a10f8fefce
-010cb0000000000b28eb18aeef1e10af
-010cc0000000000c158fd61432552e0e
-010cd0000000000dc3f5c83033fc303d
-010ce0000000000e2744094a10b9d145
-010cf0000000000fc40fc83c33da3050
-010d000000000010c817f9081030f11e
-010d1000000000112a3ee7a8cdfb0fa2
-010d200000000012e7e7183acff21047
-010d300000000013d6c9f903f13030ce
-010d40000000001425f8e935d20ad13e
-010d50000000001526dc064d11452e4b
-010d6000000000161920e806eed73006
-010d700000000017c959e8842eabf098
-010d80000000001835d33a6a3256d21f
-010d900000000019268fd8c1d163f0ad
-010da0000000001a27db27dad011efe9
-010db0000000001bd684c932f16730fc
-010dc0000000001ce87ae9060f67f0d4
-010dd0000000001d08913907ef8e1108
-010de0000000001e2788f873d072d057
-010df0000000001ff742ca57d0acd24b
+008a000000000000ef91ee5ed068ce16
+008a10000000000105a536fdd261cf02
+008a200000000002294ee648cecece09
+008a300000000003ca4727da2dd3efe0
+008a400000000004c93fd650ce972e5c
+008a500000000005d968187c0ebbf089
+008a60000000000627ec17de2fde0fe1
+008a700000000007190c08a22ee0307d
+008a800000000008f5d0078cd208cfb5
+008a900000000009e7f4177bf00e2f88
+008aa0000000000a077018cf108b30d2
+008ab0000000000b393c090aeec430f0
+008ac0000000000c292816520ec2ee54
+008ad0000000000d37a7166510822e4f
+008ae0000000000ec8cc1869ef4dd054
+008af0000000000f39fa263a0ddeee21
+008b0000000000101ab938edcd35f0f4
+008b1000000000111697288a115ed082
+008b20000000001237abe720305f0f12
+008b300000000013e7fdca27eff7d227
+008b4000000000141709186f10d7f08d
+008b500000000015d98b27bb2e3befda
+008b600000000016370b291c10fcf14a
+008b700000000017c819ca90d014d269
+008b800000000018f796d7be1041cf96
+008b900000000019088735f32f9a2e2c
+008ba0000000001a17fed7fa1018f01b
+008bb0000000001b08e23884cf5bd06a
+008bc0000000001cf92a257b2ef82d92
+008bd0000000001d1898e7daef830fc0
+008be0000000001e27c3f7f7f0690ff0
+008bf0000000001f27cff69c30400ed1
+010c1000000000003117110feea7310b
+010c20000000000139f2d7eece350ffc
+010c30000000000228bed74beeeacf10
+010c4000000000031771c70930cdef17
+010c50000000000418ece8790f16307e
+010c600000000005c9cd18332e40f01d
+010c70000000000607de079f3057ef68
+010c800000000007f9c2f7f62e4a3031
+010c90000000000836be17b5f11f2f89
+010ca00000000009c825f7d8cfed2fd4
+010cb0000000000a086117a10f8fefce
+010cc0000000000b28eb18aeef1e10af
+010cd0000000000c158fd61432552e0e
+010ce0000000000dc3f5c83033fc303d
+010cf0000000000e2744094a10b9d145
+010d00000000000fc40fc83c33da3050
+010d100000000010c817f9081030f11e
+010d2000000000112a3ee7a8cdfb0fa2
+010d300000000012e7e7183acff21047
+010d400000000013d6c9f903f13030ce
+010d50000000001425f8e935d20ad13e
+010d60000000001526dc064d11452e4b
+010d7000000000161920e806eed73006
+010d800000000017c959e8842eabf098
+010d90000000001835d33a6a3256d21f
+010da00000000019268fd8c1d163f0ad
+010db0000000001a27db27dad011efe9
+010dc0000000001bd684c932f16730fc
+010dd0000000001ce87ae9060f67f0d4
+010de0000000001d08913907ef8e1108
+010df0000000001e2788f873d072d057
+010e00000000001ff742ca57d0acd24b
--- a/tests/cases/power_together.stim
+++ b/tests/cases/power_together.stim
@@ -1,11 +1,12 @@
 // generated by tb/iqeq_power_cases.py, do not edit
 05000000000000000000000000000005
 0400000d000000000000000000000008
-03000000000000564951000100000000
+03000000000000564951000200000000
 010000080000000000000fc1803e8800
 0300000000000012000000060000000c
 03000000000000120000000600000008
 03000000000000120000000000000004
+03000000000000120000000000000028
 02000000000000100000000500000008
 02000000000000100000000100000004
 02000000000000140002000000000020
@@ -4323,6 +4324,7 @@
 03000000000000120000000000000014
 03000000000000120000000000000018
 03000000000000120000001f0000001c
+03000000000000120000000000000028
 02000000000000100000000200000020
 02000000000000100000000000000024
 0300000000000012cfff500000000030
--- a/tests/cases/power_together.exp
+++ b/tests/cases/power_together.exp
@@ -1,65 +1,65 @@
 // generated by tb/iqeq_power_cases.py, do not edit
-0089f00000000000ef5dd17bd0b4f165
-008a00000000000134ccc943d339f167
-008a100000000002e7a006e0d04a0e9a
-008a20000000000329483822eeb1cff2
-008a300000000004d86c08a32f5cd090
-008a40000000000518ed2907ef2910e1
-008a500000000006176e38ec10811128
-008a600000000007086e37a82f692fa9
-008a7000000000080674088cd16fd09d
-008a80000000000917fa16cc2fc50eba
-008a90000000000a18e126db2f6ceee0
-008aa0000000000b080c18252ff4f026
-008ab0000000000c1926e62ceec1ce29
-008ac0000000000d152829ea3302d1cb
-008ad0000000000e180c1828d0381008
-008ae0000000000f293d29f1eea531da
-008af000000000103a2a06ebedc9eec6
-008b000000000011271be7f4d0d50ff2
-008b100000000012e73c387f10d71098
-008b200000000013c7b51662d0600e51
-008b30000000001417442691f0bb2e86
-008b400000000015292f3a8fee9732bd
-008b50000000001626d8e943f138d15c
-008b600000000017c7ef091dd04d1110
-008b700000000018d71626b7d0bfee73
-008b800000000019380a3971302e11a2
-008b90000000001ad82926f4efba2f0c
-008ba0000000001b38ef0830cf13f004
-008bb0000000001c28ab37782f6b0f61
-008bc0000000001de83118080ff72ffa
-008bd0000000001ef765182b10d5f020
-008be0000000001ff7b6f7ce104aefe8
-010c00000000000010c8f0772f0bd0bb
-010c100000000001d9bb08c10e2df0bb
-010c200000000002d80015b5cfc72dab
-010c300000000003c747f7c0f0e5efbc
-010c400000000004e8a727882f630f85
-010c50000000000518c539f4ef2b31d4
-010c6000000000060778f7a9f092cf98
-010c700000000007f7d53791302d0fb8
-010c80000000000818161838300cf02d
-010c900000000009f89207642f9fef4a
-010ca0000000000a19cf27afee07cfbd
-010cb0000000000b1827181010050ffd
-010cc0000000000cd67af6b9317aceea
-010cd0000000000dc5fbf81131f61006
-010ce0000000000e0771e89cd0a91087
-010cf0000000000fc65d390a31acf10a
-010d000000000010f8ede6d8ef74cefc
-010d100000000011e92cc8880ef71047
-010d20000000001217c308321022f064
-010d300000000013f6b019e03144119b
-010d400000000014e79e0864d05bd080
-010d500000000015071ae8ce30c430a9
-010d600000000016ea4ed80e2de93036
-010d700000000017e80b3929effe3129
-010d800000000018361f364fd1f02e25
-010d900000000019d7850831f053102e
-010da0000000001a29e2c833ee2d104f
-010db0000000001bc71518de30d530c9
-010dc0000000001ce732e8c4f0ad1084
-010dd0000000001d383cd8770fb8f05b
-010de0000000001ef83c071bcfd40f1c
-010df0000000001fc810083acfea3020
+008a000000000000ef5dd17bd0b4f165
+008a10000000000134ccc943d339f167
+008a200000000002e7a006e0d04a0e9a
+008a30000000000329483822eeb1cff2
+008a400000000004d86c08a32f5cd090
+008a50000000000518ed2907ef2910e1
+008a600000000006176e38ec10811128
+008a700000000007086e37a82f692fa9
+008a8000000000080674088cd16fd09d
+008a90000000000917fa16cc2fc50eba
+008aa0000000000a18e126db2f6ceee0
+008ab0000000000b080c18252ff4f026
+008ac0000000000c1926e62ceec1ce29
+008ad0000000000d152829ea3302d1cb
+008ae0000000000e180c1828d0381008
+008af0000000000f293d29f1eea531da
+008b0000000000103a2a06ebedc9eec6
+008b100000000011271be7f4d0d50ff2
+008b200000000012e73c387f10d71098
+008b300000000013c7b51662d0600e51
+008b40000000001417442691f0bb2e86
+008b500000000015292f3a8fee9732bd
+008b60000000001626d8e943f138d15c
+008b700000000017c7ef091dd04d1110
+008b800000000018d71626b7d0bfee73
+008b900000000019380a3971302e11a2
+008ba0000000001ad82926f4efba2f0c
+008bb0000000001b38ef0830cf13f004
+008bc0000000001c28ab37782f6b0f61
+008bd0000000001de83118080ff72ffa
+008be0000000001ef765182b10d5f020
+008bf0000000001ff7b6f7ce104aefe8
+010c10000000000010c8f0772f0bd0bb
+010c200000000001d9bb08c10e2df0bb
+010c300000000002d80015b5cfc72dab
+010c400000000003c747f7c0f0e5efbc
+010c500000000004e8a727882f630f85
+010c60000000000518c539f4ef2b31d4
+010c7000000000060778f7a9f092cf98
+010c800000000007f7d53791302d0fb8
+010c90000000000818161838300cf02d
+010ca00000000009f89207642f9fef4a
+010cb0000000000a19cf27afee07cfbd
+010cc0000000000b1827181010050ffd
+010cd0000000000cd67af6b9317aceea
+010ce0000000000dc5fbf81131f61006
+010cf0000000000e0771e89cd0a91087
+010d00000000000fc65d390a31acf10a
+010d100000000010f8ede6d8ef74cefc
+010d200000000011e92cc8880ef71047
+010d30000000001217c308321022f064
+010d400000000013f6b019e03144119b
+010d500000000014e79e0864d05bd080
+010d600000000015071ae8ce30c430a9
+010d700000000016ea4ed80e2de93036
+010d800000000017e80b3929effe3129
+010d900000000018361f364fd1f02e25
+010da00000000019d7850831f053102e
+010db0000000001a29e2c833ee2d104f
+010dc0000000001bc71518de30d530c9
+010dd0000000001ce732e8c4f0ad1084
+010de0000000001d383cd8770fb8f05b
+010df0000000001ef83c071bcfd40f1c
+010e00000000001fc810083acfea3020
