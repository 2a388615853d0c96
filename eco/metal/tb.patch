Release 1.2 change to the main testbench: srob_tb expects ID 0x5A0B_0102 and IDCODE 0x25B0_B001
(Stockerau-ROB interface, Configuration and Test access). The tap run also reads IDCODE right after
trst_n with BYPASS loaded, and after five tck with tms high with WIR_ACCESS loaded. A miss at an
unaligned address names the register and the address. Applied with patch -p1 after
eco/metal/rtl.patch, to a copy of the sources. tb/ stays as released.

--- a/tb/srob_tb.sv
+++ b/tb/srob_tb.sv
@@ -149,6 +149,10 @@
     end
   end
 
+  // IDENTIFICATION OF RELEASE 1.2
+  localparam logic [31:0] ID_VALUE = 32'h5A0B_0102;
+  localparam logic [31:0] IDCODE_VALUE = 32'h25B0_B001;
+
   // BENCH STATE
   string         test_name = "workload";
   int unsigned   seed = 1;
@@ -471,15 +475,20 @@
     end
   end
 
+  // Address bits [1:0] are ignored by the block, so an unaligned address names its register and itself
   function automatic string register_name(logic [11:0] address);
-    case (address)
-      12'h000: return "ID";
-      12'h004: return "CONTROL";
-      12'h008: return "ERROR";
-      12'h00C: return "HIGH_WATER";
-      12'h010: return "OCCUPANCY";
-      default: return $sformatf("COUNT[%0d]", (address - 12'h100) / 4);
+    string name;
+    case ({address[11:2], 2'b00})
+      12'h000: name = "ID";
+      12'h004: name = "CONTROL";
+      12'h008: name = "ERROR";
+      12'h00C: name = "HIGH_WATER";
+      12'h010: name = "OCCUPANCY";
+      default: name = $sformatf("COUNT[%0d]", (address - 12'h100) / 4);
     endcase
+    if (address[1:0] != 2'b00)
+      name = $sformatf("%s at %h", name, address);
+    return name;
   endfunction
 
   task automatic csr_read(input logic [11:0] address, output logic [31:0] value);
@@ -586,8 +595,8 @@
   task automatic expect_idcode(string when);
     logic [1199:0] data_out;
     tap_dr(32, '0, data_out);
-    if (data_out[31:0] !== 32'h15B0_B001)
-      fail($sformatf("IDCODE %s reads %h, expected 15B0B001", when, data_out[31:0]));
+    if (data_out[31:0] !== IDCODE_VALUE)
+      fail($sformatf("IDCODE %s reads %h, expected %h", when, data_out[31:0], IDCODE_VALUE));
   endtask
 
   // STORES AND LINES
@@ -833,7 +842,7 @@
     if ({value[31:21], value[15:8]} !== '0)
       fail($sformatf("HIGH_WATER reserved bits set: %h", value));
     csr_expect(12'h010, 32'h0);
-    csr_expect(12'h000, 32'h5A0B_0100);
+    csr_expect(12'h000, ID_VALUE);
   endtask
 
   // TEST: WORKLOAD
@@ -1383,8 +1392,9 @@
     #(period_ns * 0.3);
     rst_axi_n = 1'b1;
     axi_read(12'h000, value, response);
-    if (value !== 32'h5A0B_0100 || response !== 2'b00)
-      fail($sformatf("first read after the AXI reset gave %h response %b", value, response));
+    if (value !== ID_VALUE || response !== 2'b00)
+      fail($sformatf("first read of ID after the AXI reset gave %h response %b, expected %h and OKAY", value,
+                     response, ID_VALUE));
     csr_expect(12'h004, 32'h0);
     wait_edges(300);
     if (writes_total == writes_before)
@@ -1666,8 +1676,8 @@
     // IDCODE after reset, also read with a pause, BYPASS for 1111 and for an unused code
     expect_idcode("after the TAP reset");
     tap_dr_paused(32, 13, '0, data_out);
-    if (data_out[31:0] !== 32'h15B0_B001)
-      fail($sformatf("IDCODE read with a stop in Pause-DR gave %h", data_out[31:0]));
+    if (data_out[31:0] !== IDCODE_VALUE)
+      fail($sformatf("IDCODE read with a stop in Pause-DR gave %h, expected %h", data_out[31:0], IDCODE_VALUE));
     bypass_pattern = random.next();
     tap_instruction(4'b1111);
     tap_dr(33, {1167'b0, bypass_pattern, 1'b0}, data_out);
@@ -1678,6 +1688,16 @@
     if (data_out[32:1] !== {bypass_pattern[30:0], 1'b0})
       fail("unused instruction 0111 is not BYPASS");
 
+    // trst_n with BYPASS loaded, then IDCODE from Run-Test/Idle with no instruction scan
+    @(negedge tck);
+    #(3.1);
+    trst_n = 1'b0;
+    repeat (3) @(posedge tck);
+    #(3.1);
+    trst_n = 1'b1;
+    tap_idle(1);
+    expect_idcode("after trst_n with BYPASS loaded");
+
     // WIR write and read back, with WBY as the data register of every
     // instruction but WS_EXTEST
     previous_code = 3'b000;
@@ -1697,10 +1717,11 @@
         fail($sformatf("WBY with WIR %b gave %h, expected a one-bit delay", code, data_out[8:0]));
     end
 
-    // a TAP reset through tms alone selects WS_BYPASS
+    // a TAP reset through tms alone selects IDCODE and WS_BYPASS
     tap_instruction(4'b0010);
     tap_dr(3, 3'b011, data_out);
     tap_reset_by_tms();
+    expect_idcode("after five tck with tms high and WIR_ACCESS loaded");
     tap_instruction(4'b0010);
     tap_dr(3, 3'b000, data_out);
     if (data_out[2:0] !== 3'b000)
@@ -1870,8 +1891,8 @@
     power_up();
 
     // map, responses, address bits [1:0] and strobes
-    csr_expect(12'h000, 32'h5A0B_0100);
-    csr_expect(12'h003, 32'h5A0B_0100);
+    csr_expect(12'h000, ID_VALUE);
+    csr_expect(12'h003, ID_VALUE);
     for (int i = 0; i < 4; i++) begin
       logic [11:0] address;
       address = (i == 0) ? 12'h014 : (i == 1) ? 12'h0FC : (i == 2) ? 12'h130 : 12'hFFC;
@@ -1883,7 +1904,7 @@
         fail($sformatf("write of unmapped %h gave response %b, expected SLVERR", address, response));
     end
     csr_write(12'h000, 32'h1234_5678);
-    csr_expect(12'h000, 32'h5A0B_0100);
+    csr_expect(12'h000, ID_VALUE);
     csr_write(12'h004, 32'h1);
     csr_expect(12'h004, 32'h1);
     csr_write(12'h004, 32'h0);
@@ -1898,10 +1919,10 @@
     csr_expect(12'h004, 32'h0);
     fork
       csr_write(12'h004, 32'h1);
-      csr_expect(12'h000, 32'h5A0B_0100);
+      csr_expect(12'h000, ID_VALUE);
     join
     fork
-      csr_expect(12'h000, 32'h5A0B_0100);
+      csr_expect(12'h000, ID_VALUE);
       csr_write(12'h004, 32'h0);
     join
     csr_expect(12'h004, 32'h0);
