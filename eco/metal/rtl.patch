Release 1.2 change to the RTL of release 1.1: the ID register reads 0x5A0B_0102 (block code 0x5A0B,
release 1.2) and the TAP IDCODE has version 2, 0x25B0_B001 (interface specification, Registers and
Test access). Applied with patch -p1 after the release 1.1 patches of eco/, to a copy of the sources;
rtl/ and eco/ stay as released.

--- a/rtl/srob_csr.sv	2026-12-20 21:25:46.948232152 +0000
+++ b/rtl/srob_csr.sv	2026-12-20 21:25:47.190952001 +0000
@@ -36,7 +36,8 @@
   localparam logic [9:0] ADDRESS_COUNT      = 10'h040;
   localparam int         COUNTERS           = 12;
 
-  localparam logic [31:0] ID_VALUE = 32'h5A0B_0100;
+  // ID: [31:16] block code 0x5A0B, [15:8] major and [7:0] minor release (1.2)
+  localparam logic [31:0] ID_VALUE = 32'h5A0B_0102;
   localparam logic [1:0]  OKAY     = 2'b00;
   localparam logic [1:0]  SLVERR   = 2'b10;
 
--- a/rtl/srob_tap.sv	2026-12-20 21:25:46.944658442 +0000
+++ b/rtl/srob_tap.sv	2026-12-20 21:25:47.191298909 +0000
@@ -43,7 +43,8 @@
   localparam logic [3:0] MBIST_CTRL   = 4'b0100;
   localparam logic [3:0] MBIST_STATUS = 4'b0101;
 
-  localparam logic [31:0] IDCODE_VALUE = 32'h15B0_B001;
+  // IDCODE: [31:28] version 2 (release 1.2), [27:12] part number 0x5B0B, [11:1] manufacturer, [0] 1
+  localparam logic [31:0] IDCODE_VALUE = 32'h25B0_B001;
 
   logic [3:0]  state;
   logic [3:0]  state_next;
