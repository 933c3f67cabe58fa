diff -ruN a/model/rename_model_pkg.sv b/model/rename_model_pkg.sv
--- a/model/rename_model_pkg.sv
+++ b/model/rename_model_pkg.sv
@@ -39,6 +39,9 @@
   localparam int RELEASE_PORTS = 4;
   localparam int CUT_RULES = 5;
 
+  // Ring address of node 0's TEST
+  localparam int TEST_ADDRESS = 'h0b;
+
   localparam int TAG_FREE = 0;
   localparam int TAG_HELD = 1;
   localparam int TAG_QUEUED = 2;
@@ -216,11 +219,15 @@
     // Per-part scratch
     int part_ops [CLUSTERS];
 
+    // Level of the test_mode pin, set by the bench. A core reset leaves it.
+    bit test_mode;
+
     function new();
       errors = 0;
       ready_checked = 0;
       ready_misses = 0;
       next_uid = 1;
+      test_mode = 1'b0;
       core_reset();
     endfunction
 
@@ -298,6 +305,17 @@
       end
     endfunction
 
+    // Ring answers at TEST_ADDRESS. Node 0 reports the pin and holds
+    // nothing, so a write is done and changes nothing. The tiles have no
+    // register there.
+    function int test_status(int node);
+      return node == 0 ? 'h01 : 'h05;
+    endfunction
+
+    function int test_value(int node);
+      return node == 0 ? int'(test_mode) : 0;
+    endfunction
+
     // Queries
 
     function int free_tags(int c);
diff -ruN a/tb/rename_tb.sv b/tb/rename_tb.sv
--- a/tb/rename_tb.sv
+++ b/tb/rename_tb.sv
@@ -840,6 +840,8 @@
     end
   end
 
+  always @(test_mode) if (model != null) model.test_mode = test_mode;
+
   // Ring master
 
   logic [8:0]  ring_send_queue [$];
@@ -1937,9 +1939,13 @@
     expect_hold = 1'b0;
     wait_cycles(40);
 
-    // Missing address, read-only register, a node that does not exist
-    ring_access(1'b0, 0, 'h0b, 0, value, status);
-    if ((status & 'h0e) != 'h04) bench_fail($sformatf("node 0 address 0b: status %02h", status));
+    // TEST, missing address, read-only register, a node that does not exist
+    ring_access(1'b0, 0, TEST_ADDRESS, 0, value, status);
+    if (status != model.test_status(0) || value != model.test_value(0))
+      bench_fail($sformatf("node 0 TEST: %0d, status %02h, expected %0d, status %02h", value, status,
+                           model.test_value(0), model.test_status(0)));
+    ring_access(1'b0, 0, 'h0c, 0, value, status);
+    if ((status & 'h0e) != 'h04) bench_fail($sformatf("node 0 address 0c: status %02h", status));
     ring_access(1'b0, 5, 'h09, 0, value, status);
     if ((status & 'h0e) != 'h04) bench_fail($sformatf("node 5 address 09: status %02h", status));
     ring_access(1'b1, 3, 'h00, 'h55, value, status);
@@ -2786,6 +2792,109 @@
     drain("after shift");
   endtask
 
+  // Node 0's TEST register
+
+  // test_mode moves only with the ring idle, on a falling clk edge
+  task automatic set_test_mode(bit level);
+    while (ring_send_queue.size() > 0 || ring_byte_count > 0) @(posedge ring_clk);
+    repeat (4) @(posedge ring_clk);
+    @(negedge clk);
+    test_mode = level;
+    wait_cycles(2);
+  endtask
+
+  function automatic void expect_test_read(int node, string what);
+    expect_access(1'b0, node, TEST_ADDRESS, model.test_value(node), what, 1'b0, model.test_status(node));
+  endfunction
+
+  function automatic void expect_test_write(int data, string what);
+    expect_access(1'b1, 0, TEST_ADDRESS, data, what, 1'b0, model.test_status(0));
+  endfunction
+
+  function automatic void expect_top_registers(string when);
+    expect_read(0, 'h00, 0, {"ID ", when});
+    expect_read(0, 'h01, 1, {"CTRL ", when});
+    expect_read(0, 'h02, model.cap_high, {"CAP ", when});
+  endfunction
+
+  task automatic run_test_mode();
+    int value;
+    int status;
+    int missing [4] = '{'h0c, 'h0d, 'h80, 'hff};
+    random_settings();
+    start_traffic(GEN_RANDOM);
+    wait_cycles(100);
+    write_cap(2, 2);
+
+    // Func reads 0
+    expect_top_registers("before TEST in func");
+    expect_test_read(0, "TEST in func");
+    expect_top_registers("after TEST in func");
+    check_batch();
+
+    // Write in func changes nothing
+    expect_test_write('hffff_ffff, "TEST write in func");
+    expect_test_read(0, "TEST after a write in func");
+    expect_top_registers("after a TEST write in func");
+    check_batch();
+
+    // Capture reads 1
+    set_test_mode(1'b1);
+    expect_test_read(0, "TEST in capture");
+    expect_top_registers("after TEST in capture");
+    check_batch();
+
+    // Write of 0 in capture
+    expect_test_write(0, "TEST write in capture");
+    expect_test_read(0, "TEST after a write in capture");
+    expect_top_registers("after a TEST write in capture");
+    check_batch();
+
+    // No TEST in the tiles
+    for (int n = 1; n <= CLUSTERS; n++) expect_test_read(n, $sformatf("node %0d TEST address in capture", n));
+    check_batch();
+
+    // Nothing above TEST in node 0
+    foreach (missing[i]) expect_status(0, missing[i], 'h05, $sformatf("node 0 address %02h in capture", missing[i]));
+    expect_top_registers("after the missing addresses");
+    check_batch();
+
+    // Func again reads 0
+    set_test_mode(1'b0);
+    expect_test_read(0, "TEST back in func");
+    expect_top_registers("back in func");
+    check_batch();
+
+    // Core reset in capture
+    set_test_mode(1'b1);
+    @(posedge clk);
+    #0.31 rst_n = 1'b0;
+    wait_cycles(8);
+    @(posedge ring_clk);
+    #0.37 rst_n = 1'b1;
+
+    // First access after the reset
+    ring_access(1'b0, 0, TEST_ADDRESS, 0, value, status);
+    // The ring sees the release through synchronizers, so one refusal is
+    // allowed, as in the core reset test. The retry must then read 1.
+    if (status == 'h02) begin
+      $display("note: TEST read in the first ring cycle after the core reset was refused");
+      ring_access(1'b0, 0, TEST_ADDRESS, 0, value, status);
+    end
+    if (status != model.test_status(0) || value != model.test_value(0))
+      bench_fail($sformatf("TEST after the core reset in capture: %0d, status %02h, expected %0d, status %02h",
+                           value, status, model.test_value(0), model.test_status(0)));
+    expect_top_registers("after the core reset in capture");
+    check_batch();
+
+    // Func after the reset
+    set_test_mode(1'b0);
+    expect_test_read(0, "TEST in func after the core reset");
+    check_batch();
+    wait_cycles(100);
+    drain("test_mode");
+  endtask
+
 
   // Restores and decode ready
   // Groups are offered in every cycle. A restore that names no live branch
@@ -2989,6 +3098,7 @@
       "meetings":    return 12000;
       "restores":    return 12000;
       "dead_mix":    return 12000;
+      "test_mode":   return 15000;
       default:       return 10000;
     endcase
   endfunction
@@ -3013,6 +3123,7 @@
       "dead_restores":    run_dead_restores();
       "restore_transfer": run_restore_transfer();
       "dead_mix":         run_dead_mix();
+      "test_mode":        run_test_mode();
       default:       bench_fail($sformatf("unknown test %s", name));
     endcase
   endtask
