deliberate test bug: dec_ready falls again in the cycle after every presented restore, as in release 1.0

--- a/build/eco/src/rtl/top/rename_top.sv
+++ b/build/eco/src/rtl/top/rename_top.sv
@@ -180,6 +180,7 @@
     .dec_dst           (dec_dst),
     .dec_cluster       (dec_cluster),
     .dec_branch        (dec_branch),
+    .restore_presented (restore_valid),
     .restore           (restore_live),
     .hold              (hold),
     .advance           (rename_done),
--- a/build/eco/src/rtl/top/rn_top_input.sv
+++ b/build/eco/src/rtl/top/rn_top_input.sv
@@ -20,6 +20,7 @@
   input  logic [SLOTS-1:0][2:0]  dec_cluster,
   input  logic [SLOTS-1:0]       dec_branch,
 
+  input  logic                   restore_presented,
   input  logic                   restore,
   input  logic                   hold,
   input  logic                   advance,
@@ -75,7 +76,7 @@
     end else begin
       group_valid <= next_group_valid;
       skid_valid <= next_skid_valid;
-      dec_ready <= ~next_skid_valid & ~hold & ~restore;
+      dec_ready <= ~next_skid_valid & ~hold & ~restore_presented & ~restore;
     end
   end
 
