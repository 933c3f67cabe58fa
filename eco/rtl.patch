Release 1.1: dec_ready stays high after a restore that names no live branch

Reason: with eco/bench.patch alone on the frozen RTL (runs/eco_bench.rst,
"The 1.0 miss", run eco-miss-1), 9 of the 12 bench runs fail on lines such as
  ERROR cycle 114: dec_ready 0, the interface gives 1: after the restore in
    cycle 113, which names no live branch
  ERROR cycle 127: dec_ready 0, the interface gives 1: in the RS0 cycle of the
    live restore presented in cycle 126
because dec_ready's next state falls for every presented restore, before the
top has judged it, and a group transferred in a live restore's first cycle
is dropped. This patch removes restore_presented from RN0: dec_ready's next
state loses that term, and under a live restore only what RN0 and the skid
held before is cleared, so a group transferred in that cycle goes into the
group register or the skid by the ordinary rule.

diff -ru a/rtl/top/rename_top.sv b/rtl/top/rename_top.sv
--- a/rtl/top/rename_top.sv
+++ b/rtl/top/rename_top.sv
@@ -180,7 +180,6 @@
     .dec_dst           (dec_dst),
     .dec_cluster       (dec_cluster),
     .dec_branch        (dec_branch),
-    .restore_presented (restore_valid),
     .restore           (restore_live),
     .hold              (hold),
     .advance           (rename_done),
diff -ru a/rtl/top/rn_top_input.sv b/rtl/top/rn_top_input.sv
--- a/rtl/top/rn_top_input.sv
+++ b/rtl/top/rn_top_input.sv
@@ -1,8 +1,9 @@
 // Decode input register and skid (RN0)
 // dec_ready is a register, so a group offered while RN0 cannot move on is
-// caught in the skid, and ready falls once the skid is full. Ready is low
-// in the cycle after any restore is presented, before the top has judged
-// it, and once more while a live restore's part is applied.
+// caught in the skid, and ready falls once the skid is full. A live restore
+// clears what RN0 and the skid held before its judgement, and ready is low
+// for one cycle while its part is applied. A restore that names no live
+// branch leaves ready as it was.
 module rn_top_input
   import rename_pkg::*;
 (
@@ -19,7 +20,6 @@
   input  logic [SLOTS-1:0][2:0]  dec_cluster,
   input  logic [SLOTS-1:0]       dec_branch,
 
-  input  logic                   restore_presented,
   input  logic                   restore,
   input  logic                   hold,
   input  logic                   advance,
@@ -54,11 +54,13 @@
   assign group_load = group_space & (skid_valid | transfer);
   assign skid_load = transfer & ~group_space;
 
-  // The skid is only full while ready is low, so it never meets a transfer
+  // The skid is only full while ready is low, so it never meets a transfer.
+  // A group transferred in a live restore's cycle comes after the restore,
+  // so it is kept and goes where a transfer always goes.
   always_comb begin
     if (restore) begin
-      next_group_valid = 1'b0;
-      next_skid_valid = 1'b0;
+      next_group_valid = group_space & transfer;
+      next_skid_valid = skid_load;
     end else begin
       next_group_valid = group_space ? (skid_valid | transfer) : 1'b1;
       next_skid_valid = skid_valid ? ~group_space : skid_load;
@@ -73,7 +75,7 @@
     end else begin
       group_valid <= next_group_valid;
       skid_valid <= next_skid_valid;
-      dec_ready <= ~next_skid_valid & ~hold & ~restore_presented & ~restore;
+      dec_ready <= ~next_skid_valid & ~hold & ~restore;
     end
   end
 
