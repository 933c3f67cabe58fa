deliberate test bug: a group transferred in a live restore's cycle while RN0 is held is dropped from the skid, as in release 1.0

--- a/build/eco/src/rtl/top/rn_top_input.sv
+++ b/build/eco/src/rtl/top/rn_top_input.sv
@@ -60,7 +60,7 @@
   always_comb begin
     if (restore) begin
       next_group_valid = group_space & transfer;
-      next_skid_valid = skid_load;
+      next_skid_valid = 1'b0;
     end else begin
       next_group_valid = group_space ? (skid_valid | transfer) : 1'b1;
       next_skid_valid = skid_valid ? ~group_space : skid_load;
