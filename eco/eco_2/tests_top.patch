Further top bench checks for release 3.1: the order run ends with a lone bin 31
of every line, so that each line's ORDER bit is set, read back after it has
held, and cleared under a random mask and then under its complement. The
checks sit in the new file tb/teq_tb_top_tests.svh, and the order run calls
them after its drain. Applied by make after the testbench patch.

diff -ruN a/tb/teq_tb.sv b/tb/teq_tb.sv
--- a/tb/teq_tb.sv
+++ b/tb/teq_tb.sv
@@ -1031,6 +1031,7 @@
     for (int word = 0; word < (candidates + 1) / 2; word++) reg_check(16'h1000 + 4 * (line * 8 + word));
   endtask
 
+  `include "teq_tb_top_tests.svh"
   `include "teq_tb_runs.svh"
   `include "teq_tb_lane_tests.svh"
 
diff -ruN a/tb/teq_tb_runs.svh b/tb/teq_tb_runs.svh
--- a/tb/teq_tb_runs.svh
+++ b/tb/teq_tb_runs.svh
@@ -785,6 +785,7 @@
     reg_check(16'h0010);
     samples_begin(SAMPLES_OFF);
     drain();
+    order_every_line();
     report_results("order");
   endtask
 
diff -ruN a/tb/teq_tb_top_tests.svh b/tb/teq_tb_top_tests.svh
--- a/tb/teq_tb_top_tests.svh
+++ b/tb/teq_tb_top_tests.svh
@@ -0,0 +1,24 @@
+// Further checks of teq_tb, called from its runs
+
+  // ORDER, bit by bit: a lone bin 31 of each line in turn breaks the order,
+  // since only a bin 0 may follow a bin 31. Every bit must then hold until a
+  // write of one to it, and a clear must leave the bits outside its mask.
+  task automatic order_every_line();
+    int mask = $urandom();
+
+    foreach (line_beats[line]) while (line_beats[line] != 0) @(posedge clk);
+    for (int line = 0; line < line_count; line++) push_beat(line, 31, 0, 0, 0, 1, 0);
+    foreach (line_beats[line]) while (line_beats[line] != 0) @(posedge clk);
+    if (scores.order_error != 32'hffff_ffff)
+      fail($sformatf("the models hold ORDER at 0x%08x after a lone bin 31 of every line, expected 0xffffffff", scores.order_error));
+
+    wait_cycles(100);
+    reg_check(16'h0014);
+    reg_write(16'h0014, mask);
+    reg_check(16'h0014);
+    wait_cycles(100);
+    reg_check(16'h0014);
+    reg_write(16'h0014, ~mask);
+    reg_check(16'h0014);
+    $display("order: every line's ORDER bit set, held and cleared under mask 0x%08x", mask);
+  endtask
