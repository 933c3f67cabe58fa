deliberate test bug: TEST reads 0 in every mode, so the ring no longer reports capture

--- a/build/test_mode/src/rtl/top/rn_top_registers.sv
+++ b/build/test_mode/src/rtl/top/rn_top_registers.sv
@@ -123,7 +123,7 @@
     // The test mode is reported, never held here, because these registers
     // shift with the rest of the scan chain.
     if (access_addr == ADDRESS_TEST) begin
-      access_rdata = {31'd0, test_mode};
+      access_rdata = {31'd0, 1'b0};
       access_exists = 1'b1;
     end
   end
