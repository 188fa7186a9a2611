Testbench of ECO 2: INFO of the top reads layout revision 3, and the partitions' INFO bit 8
(STALL) is checked at start-up, at the end of every run whose probe links stayed high, after the
stalled link of the backpressure run, and by the stall run, which holds one probe link low through
the bit's set, clear, write and reset rules. Applied by make after the RTL patches.

diff --git a/designs/teq_partition.json b/designs/teq_partition.json
--- a/designs/teq_partition.json
+++ b/designs/teq_partition.json
@@ -70,7 +70,8 @@
       "+test=latency +seed=3",
       "+test=backpressure +seed=7",
       "+test=resets +seed=8",
-      "+test=firmware +seed=10"
+      "+test=firmware +seed=10",
+      "+test=stall +seed=12"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/designs/teq_partition_130.json b/designs/teq_partition_130.json
--- a/designs/teq_partition_130.json
+++ b/designs/teq_partition_130.json
@@ -70,7 +70,8 @@
       "+test=latency +seed=3",
       "+test=backpressure +seed=7",
       "+test=resets +seed=8",
-      "+test=firmware +seed=10"
+      "+test=firmware +seed=10",
+      "+test=stall +seed=12"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/designs/teq_top.json b/designs/teq_top.json
--- a/designs/teq_top.json
+++ b/designs/teq_top.json
@@ -86,7 +86,8 @@
       "+test=resets +seed=8",
       "+test=order +seed=9",
       "+test=firmware +seed=10",
-      "+test=running +seed=11"
+      "+test=running +seed=11",
+      "+test=stall +seed=12"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/designs/teq_top_130.json b/designs/teq_top_130.json
--- a/designs/teq_top_130.json
+++ b/designs/teq_top_130.json
@@ -86,7 +86,8 @@
       "+test=resets +seed=8",
       "+test=order +seed=9",
       "+test=firmware +seed=10",
-      "+test=running +seed=11"
+      "+test=running +seed=11",
+      "+test=stall +seed=12"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/tb/teq_tb.sv b/tb/teq_tb.sv
--- a/tb/teq_tb.sv
+++ b/tb/teq_tb.sv
@@ -10,8 +10,11 @@ module teq_tb;
   int candidates = 8;
   localparam int LINES_ALL = 32;
 
-  // INFO bits 7:4 in layout revision 2 (Interface document, section APB registers)
-  localparam int LAYOUT_REVISION = 2;
+  // INFO bits 7:4 in layout revision 3 (Interface document, section APB registers)
+  localparam int LAYOUT_REVISION = 3;
+
+  // STALL in partition INFO, release 3.1 on (Interface document, section Partition registers)
+  localparam int STALL_BIT = 8;
 
   // Loop bounds are variables, since the simulator's compiler unrolls loops
   // of constant bounds together with the tasks inlined into them, and the
@@ -212,6 +215,7 @@ module teq_tb;
   int marker_order [PARTITIONS][$];
   longint result_delay_worst = 0;
   longint last_result [PARTITIONS] = '{default: 0};
+  bit probe_link_held [PARTITIONS] = '{default: 0};
 
   // Failure
 
@@ -251,6 +255,7 @@ module teq_tb;
       score_before[line][c] = -1;
     end
     foreach (best_changed[line]) best_changed[line] = -1000;
+    foreach (probe_link_held[p]) probe_link_held[p] = 0;
     foreach (issue_cycle[line]) begin
       issue_cycle[line] = -1;
       selected_mode[line] = 0;
@@ -487,6 +492,12 @@ module teq_tb;
     end
   end
 
+  // Probe links seen low since the last core reset
+  always @(posedge clk) begin
+    for (int p = 0; p < PARTITIONS; p++)
+      if (rst_n && !core_in_reset && prb_ready[p] !== 1'b1) probe_link_held[p] = 1;
+  end
+
   // APB master
   int apb_read_value = 0;
   int score_meetings = 0;
@@ -911,8 +922,12 @@ module teq_tb;
     for (int p = 0; p < partition_count; p++) begin
       int lanes;
       reg_read(partition_address(p, 16'h012), lanes);
-      if (lanes != candidates)
-        fail($sformatf("INFO reads %0d candidates per line at the top, but partition %0d has %0d lanes", candidates, p, lanes));
+      if ((lanes & 4'hf) != candidates)
+        fail($sformatf("INFO reads %0d candidates per line at the top, but partition %0d has %0d lanes", candidates, p, lanes & 4'hf));
+      if (lanes[STALL_BIT])
+        fail($sformatf("STALL of partition %0d reads 1 after reset, expected 0", p));
+      if ((lanes & ~(32'h000f | (1 << STALL_BIT))) != 0)
+        fail($sformatf("INFO of partition %0d reads 0x%04x, but only bits 8 and 3:0 are defined", p, lanes));
     end
     if (candidates < 6 || candidates > 10) fail($sformatf("INFO reads %0d candidates, outside 6 to 10", candidates));
     scores = new(candidates);
@@ -1035,6 +1050,7 @@ module teq_tb;
     foreach (part[p]) part[p] = new(candidates, $sformatf("partition %0d", p));
     models_reset();
     run_test();
+    final_stall_check();
     $display("BENCH PASS");
     $finish;
   end
diff --git a/tb/teq_tb_runs.svh b/tb/teq_tb_runs.svh
--- a/tb/teq_tb_runs.svh
+++ b/tb/teq_tb_runs.svh
@@ -475,6 +475,7 @@
 
   // 7: random ready and valid gaps everywhere, then a stalled probe link
   task automatic run_backpressure();
+    int value;
     int results_before;
     int target_reads = 40;
     start_up();
@@ -566,6 +567,8 @@
     samples_begin(SAMPLES_OFF);
     drain(40000);
     for (int line = 0; line < partition_lines; line++) reg_check(16'h0100 + 4 * line);
+    reg_read(partition_address(0, 16'h012), value);
+    if (!value[STALL_BIT]) fail("STALL of partition 0 reads 0 after its probe link was stalled for 2000 cycles with samples waiting");
     report_results("backpressure");
   endtask
 
@@ -1053,6 +1056,135 @@
     report_results("running");
   endtask
 
+  // 12: STALL of partition INFO, from a probe link held low
+  // The checks of this run count their failures and go on, so that a design
+  // without the bit shows every check it misses; the run fails at its end.
+  int stall_errors = 0;
+
+  task automatic stall_check(bit passed, string message);
+    if (passed) return;
+    $display("ERROR at cycle %0d: %s", cycle, message);
+    stall_errors++;
+  endtask
+
+  task automatic read_stall(int p, output bit stall);
+    int value;
+    reg_read(partition_address(p, 16'h012), value);
+    stall_check((value & 4'hf) == candidates,
+                $sformatf("INFO of partition %0d reads %0d in bits 3:0, expected %0d candidates", p, value & 4'hf, candidates));
+    stall_check((value & ~(32'h000f | (1 << STALL_BIT))) == 0,
+                $sformatf("INFO of partition %0d reads 0x%04x, but only bits 8 and 3:0 are defined", p, value));
+    stall = value[STALL_BIT];
+  endtask
+
+  task automatic expect_stall(int p, bit expected, string when);
+    bit stall;
+    read_stall(p, stall);
+    stall_check(stall == expected, $sformatf("STALL of partition %0d reads %0d %s, expected %0d", p, stall, when, expected));
+  endtask
+
+  task automatic expect_stalls(int held, string when);
+    for (int p = 0; p < partition_count; p++) expect_stall(p, p == held, when);
+  endtask
+
+  // Read until STALL of a partition sets, for at most limit cycles
+  task automatic wait_stall(int p, int limit, string when);
+    longint started = cycle;
+    bit stall = 0;
+    while (!stall && cycle < started + limit) read_stall(p, stall);
+    stall_check(stall, $sformatf("STALL of partition %0d is still 0 %0d cycles after %s", p, cycle - started, when));
+    if (stall) $display("stall: STALL of partition %0d read 1 %0d cycles after %s", p, cycle - started, when);
+  endtask
+
+  task automatic run_stall();
+    int held = seed % PARTITIONS;
+    int delays[MOST_CANDIDATES];
+    int value;
+    bit stall;
+    int results;
+    longint released;
+    longint deadline;
+    start_up();
+
+    // registers beside INFO that its writes must leave alone
+    for (int c = 0; c < candidates; c++) delays[c] = (7 * c + 3) % 64;
+    configure_partition(held, 5, delays);
+    set_train(held, 8'h5a);
+    load_targets(held, 1, 4, 3000);
+
+    // samples at saturation with every link free: passes under way do not set it
+    samples_begin(SAMPLES_ASCENDING);
+    wait_cycles(800);
+    expect_stalls(-1, "with samples at saturation and every probe link free");
+
+    // link held low until the bit sets, the other partitions clear
+    probe_stall[held] = 1;
+    wait_stall(held, 2000, "its probe link was held low");
+    expect_stalls(held, $sformatf("while the probe link of partition %0d is held low", held));
+    deadline = cycle + 1000;
+    while (smp_ready !== 1'b0 && cycle < deadline) @(posedge clk);
+    stall_check(smp_ready === 1'b0, $sformatf("smp_ready stayed high with the probe link of partition %0d held low", held));
+
+    // a clear while the stall goes on does not take
+    reg_write(partition_address(held, 16'h012), 1 << STALL_BIT);
+    expect_stall(held, 1, "after a clear during a stall that goes on");
+
+    // stall over: the bit holds, a write of 0 to bit 8 leaves it, a write of 1 clears it
+    probe_stall[held] = 0;
+    released = cycle;
+    results = result_count[held];
+    while (result_count[held] == results || cycle < released + 300) @(posedge clk);
+    expect_stall(held, 1, "after the stall ended, before any clear");
+    reg_write(partition_address(held, 16'h012), 16'hffff & ~(1 << STALL_BIT));
+    expect_stall(held, 1, "after a write of 0xfeff to INFO");
+    reg_write(partition_address(held, 16'h012), 1 << STALL_BIT);
+    expect_stall(held, 0, "after a write of 0x0100 to INFO with the stall over");
+    reg_write(partition_address(held, 16'h012), 16'hffff);
+    expect_stalls(-1, $sformatf("after a write of 0xffff to INFO of partition %0d", held));
+    for (int c = 0; c < candidates; c++) reg_check(partition_address(held, c));
+    reg_check(partition_address(held, 16'h010));
+    reg_check(partition_address(held, 16'h011));
+    for (int i = 0; i < 4; i++) reg_check(partition_address(held, 16'h400 + 64 + i));
+    reg_check(16'h0000);
+
+    // rst_n in mid-stall, the link held through the reset and the clear
+    probe_stall[held] = 1;
+    wait_stall(held, 2000, "its probe link was held low again");
+    wait_cycles(100);
+    core_reset(3);
+    reg_read(16'h0018, value);
+    stall_check(!value[held], $sformatf("READY reads 0x%x right after rst_n, expected partition %0d still clearing", value, held));
+    read_stall(held, stall);
+    stall_check(!stall, $sformatf("STALL of partition %0d reads 1 in the first access after the clear that followed rst_n", held));
+    $display("stall: the first INFO read after rst_n completed %0d cycles after the release", apb_finished - core_released);
+    stall_check(apb_finished >= core_released + 512,
+                $sformatf("the first INFO read after rst_n completed %0d cycles after the release, before the clear ended",
+                          apb_finished - core_released));
+    reg_read(16'h0018, value);
+    stall_check(value[held], $sformatf("READY reads 0x%x after the first access to partition %0d, expected its clear done", value, held));
+    for (int p = 0; p < partition_count; p++) if (p != held) expect_stall(p, 0, "after rst_n and the clear");
+    wait_stall(held, 2000, "the clear ended with its probe link held low");
+
+    probe_stall[held] = 0;
+    samples_begin(SAMPLES_OFF);
+    drain();
+    reg_write(partition_address(held, 16'h012), 1 << STALL_BIT);
+    expect_stalls(-1, "at the end of the run, after a clear");
+    report_results("stall");
+    if (stall_errors != 0) fail($sformatf("%0d STALL checks failed", stall_errors));
+  endtask
+
+  // STALL at the end of every run, in partitions whose probe link stayed high
+  task automatic final_stall_check();
+    int value;
+    for (int p = 0; p < partition_count; p++) begin
+      if (probe_link_held[p]) continue;
+      reg_read(partition_address(p, 16'h012), value);
+      if (value[STALL_BIT])
+        fail($sformatf("STALL of partition %0d reads 1 at the end of run %s, whose probe link %0d stayed high", p, test_name, p));
+    end
+  endtask
+
   task automatic run_test();
     case (test_name)
       "workload": run_workload();
@@ -1066,6 +1198,7 @@
       "order": run_order();
       "firmware": run_firmware();
       "running": run_running();
+      "stall": run_stall();
       default: fail($sformatf("no run named %s", test_name));
     endcase
   endtask
