deliberate test bug: a group transferred in a live restore's cycle is dropped from the group register, as in release 1.0

--- a/build/eco/src/rtl/top/rn_top_input.sv
+++ b/build/eco/src/rtl/top/rn_top_input.sv
@@ -59,7 +59,7 @@
   // so it is kept and goes where a transfer always goes.
   always_comb begin
     if (restore) begin
-      next_group_valid = group_space & transfer;
+      next_group_valid = 1'b0;
       next_skid_valid = skid_load;
     end else begin
       next_group_valid = group_space ? (skid_valid | transfer) : 1'b1;
