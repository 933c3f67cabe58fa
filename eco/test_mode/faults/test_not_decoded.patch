deliberate test bug: TEST is not decoded as a register, so its address answers status 0x05 as in release 1.2

--- a/build/test_mode/src/rtl/top/rn_top_registers.sv
+++ b/build/test_mode/src/rtl/top/rn_top_registers.sv
@@ -124,7 +124,6 @@
     // shift with the rest of the scan chain.
     if (access_addr == ADDRESS_TEST) begin
       access_rdata = {31'd0, test_mode};
-      access_exists = 1'b1;
     end
   end
 
