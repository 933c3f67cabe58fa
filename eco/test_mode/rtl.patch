Release 1.3: node 0 reports the block's test mode in TEST (0x0b)

Reason: the register ring must carry the test mode. Node 0 answered every
address from 0x0b up with status 0x05, and no register of any node held or
reported a test mode. TEST reads the test_mode pin in bit 0, 0 in func and
1 in capture, and holds no state: the mode stays with the test_mode and
scan_en pins, because every ring register is a scan flop and a mode held in
one would change as its chain shifts. A write completes and changes nothing,
as for every read-only register. The tiles' nodes are unchanged.

diff -ru a/rtl/top/rename_top.sv b/rtl/top/rename_top.sv
--- a/rtl/top/rename_top.sv
+++ b/rtl/top/rename_top.sv
@@ -461,7 +461,8 @@
     .part_valid         (grp_valid),
     .copy_valid         (cpy_valid),
     .event_stall        (event_stall),
-    .event_restore      (restore_live)
+    .event_restore      (restore_live),
+    .test_mode          (test_mode)
   );
 
   // Tiles
diff -ru a/rtl/top/rn_top_registers.sv b/rtl/top/rn_top_registers.sv
--- a/rtl/top/rn_top_registers.sv
+++ b/rtl/top/rn_top_registers.sv
@@ -1,4 +1,4 @@
-// Ring registers of node 0: ID, CTRL, CAP and the RN2 event counters
+// Ring registers of node 0: ID, CTRL, CAP, the RN2 event counters and TEST
 module rn_top_registers (
   input  logic        clk,
   input  logic        rst_n,
@@ -16,7 +16,9 @@
   input  logic [7:0]  part_valid,
   input  logic [3:0]  copy_valid,
   input  logic [3:0]  event_stall,
-  input  logic        event_restore
+  input  logic        event_restore,
+
+  input  logic        test_mode
 );
 
   localparam logic [7:0] ADDRESS_ID = 8'h00;
@@ -24,6 +26,7 @@
   localparam logic [7:0] ADDRESS_CAP = 8'h02;
   localparam logic [7:0] ADDRESS_FIRST_COUNTER = 8'h03;
   localparam int COUNTERS = 8;
+  localparam logic [7:0] ADDRESS_TEST = 8'h0b;
 
   logic                      count_enable;
   logic                      clear;
@@ -117,6 +120,12 @@
         access_exists = 1'b1;
       end
     end
+    // The test mode is reported, never held here, because these registers
+    // shift with the rest of the scan chain.
+    if (access_addr == ADDRESS_TEST) begin
+      access_rdata = {31'd0, test_mode};
+      access_exists = 1'b1;
+    end
   end
 
 endmodule
