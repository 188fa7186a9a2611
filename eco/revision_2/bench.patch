Testbench for revision 2 of the top: INFO reads layout revision 2, a BEST read that meets a compare
is judged on bits 26:0 whole, and a new run reads BEST in each cycle up to the compare that sets DONE.

diff --git a/designs/teq_top.json b/designs/teq_top.json
index 4e1ebaf..9a79c93 100644
--- a/designs/teq_top.json
+++ b/designs/teq_top.json
@@ -85,7 +85,8 @@
       "+test=backpressure +seed=7",
       "+test=resets +seed=8",
       "+test=order +seed=9",
-      "+test=firmware +seed=10"
+      "+test=firmware +seed=10",
+      "+test=running +seed=11"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/tb/teq_tb.sv b/tb/teq_tb.sv
index 14aa705..6184ba4 100644
--- a/tb/teq_tb.sv
+++ b/tb/teq_tb.sv
@@ -10,8 +10,8 @@ module teq_tb;
   int candidates = 8;
   localparam int LINES_ALL = 32;
 
-  // INFO bits 7:4 in release 1.1 (Interface document, section APB registers)
-  localparam int LAYOUT_REVISION = 1;
+  // INFO bits 7:4 in layout revision 2 (Interface document, section APB registers)
+  localparam int LAYOUT_REVISION = 2;
 
   // Loop bounds are variables, since the simulator's compiler unrolls loops
   // of constant bounds together with the tasks inlined into them, and the
@@ -57,8 +57,11 @@ module teq_tb;
     forever #(period_ns / 2.0) clk = ~clk;
   end
 
+  // At 1 ps precision the clk half period rounds to 4.348 ns, so every clk
+  // edge lies on a multiple of 4 ps. apb_clk edges lie 2 ps off that grid, so
+  // no edge of one clock coincides with an edge of the other.
   initial begin
-    #3.3;
+    #3.302;
     forever #10 apb_clk = ~apb_clk;
   end
 
@@ -359,6 +362,7 @@ module teq_tb;
   int fft_wait = 0;
   int line_beats [LINES_ALL] = '{default: 0};
   longint window_closed [LINES_ALL] = '{default: -1000};
+  realtime window_closed_time [LINES_ALL];
 
   task automatic fft_take(beat_t beat);
     int earlier[MOST_CANDIDATES];
@@ -378,7 +382,10 @@ module teq_tb;
     end
     beat_count++;
     line_beats[beat.line]--;
-    if (beat.last && beat.bin == 31) window_closed[beat.line] = cycle;
+    if (beat.last && beat.bin == 31) begin
+      window_closed[beat.line] = cycle;
+      window_closed_time[beat.line] = $realtime;
+    end
   endtask
 
   always @(posedge clk) begin
@@ -488,6 +495,42 @@ module teq_tb;
   longint apb_started = 0;
   longint apb_finished = 0;
 
+  // Core sample of each access. The bridge takes an access at the apb_clk
+  // edge that ends its setup phase, once the acknowledge of the one before
+  // has fallen, and a register read returns the state after the third clk
+  // edge that follows (Interface, APB registers). The APB master marks that
+  // edge itself, since a monitor that samples apb_sel at the edge can see
+  // the master's own assignment there in some simulators. Times rather than
+  // cycle numbers are kept for the same reason.
+  event setup_edge;
+  realtime access_sampled = 0.0;
+  realtime access_quiet = 0.0;
+  realtime access_end = 0.0;
+  bit access_edge_met = 0;
+  realtime clk_edge_time = -1.0;
+  realtime clk_period = 0.0;
+
+  always @(posedge clk) begin
+    clk_period = $realtime - clk_edge_time;
+    clk_edge_time = $realtime;
+  end
+
+  always @(setup_edge) begin
+    fork
+      begin
+        automatic realtime taken = $realtime;
+        automatic realtime quiet = taken - access_end;
+        automatic bit met = clk_edge_time == taken;
+        @(posedge clk);
+        if ($realtime == taken) met = 1;
+        repeat (2) @(posedge clk);
+        access_sampled = $realtime;
+        access_edge_met = met;
+        access_quiet = quiet;
+      end
+    join_none
+  end
+
   // APB master. Accesses queue up for one process, so each call site of the
   // register tasks stays small. An access is abandoned when apb_rst_n is
   // asserted before its transfer.
@@ -535,6 +578,7 @@ module teq_tb;
       ready_reset_seen = 0;
       job.started = cycle;
       @(posedge apb_clk);
+      -> setup_edge;
       if (apb_rst_n) begin
         apb_enable <= 1;
         do @(posedge apb_clk); while (apb_ready !== 1'b1 && apb_rst_n);
@@ -546,6 +590,7 @@ module teq_tb;
       apb_sel <= 0;
       apb_enable <= 0;
       job.finished = cycle;
+      access_end = $realtime;
       apb_count++;
       if (verbose) $display("%0d: APB %s 0x%04x 0x%08x -> 0x%08x %0d%s", cycle, job.write ? "write" : "read", job.address, job.data,
                             job.rdata, job.slverr, job.abandoned ? " abandoned" : "");
@@ -635,10 +680,9 @@ module teq_tb;
     end
   endfunction
 
-  // A BEST read that meets the compare of its line's scored window returns the
-  // word from before the compare or the one after it, since the best and the
-  // selection change at one edge. The running bit is left out, because the
-  // last candidate's window end clears it eight cycles before its compare.
+  // A BEST read that meets the compare of its line's scored window returns
+  // bits 26:0 whole from before the compare or whole from after it, since the
+  // best, the selection and the running bit change at one edge.
   int best_meetings = 0;
 
   function automatic void best_meeting(int address, ref int expected, ref int mask);
@@ -646,7 +690,6 @@ module teq_tb;
     address &= 16'hfffc;
     if (address < 16'h0100 || address >= 16'h0180) return;
     if (best_changed[line] < apb_started - 16 || best_changed[line] > apb_finished) return;
-    mask &= ~(1 << 26);
     if (((apb_read_value ^ best_before[line]) & mask) == 0) expected = best_before[line];
     best_meetings++;
   endfunction
diff --git a/tb/teq_tb_runs.svh b/tb/teq_tb_runs.svh
index 55dfeed..8c7536c 100644
--- a/tb/teq_tb_runs.svh
+++ b/tb/teq_tb_runs.svh
@@ -945,6 +945,114 @@
     report_results("firmware");
   endtask
 
+  // 11: the running bit of BEST around the compare that sets DONE
+  // One sweep per read. The last candidate's scored window ends while a read
+  // of the line's BEST word is under way, and the read's sample cycle is
+  // counted from the edge at which that window's last beat is transferred.
+  // Cycles 1 to 8 must return the word from before the compare with bit 26
+  // set, cycle 9 (the compare) and later the final word with it clear.
+  localparam int COMPARE_CYCLE = 9;
+
+  task automatic running_sweep(int line, int shift, output int sampled);
+    real snr[MOST_CANDIDATES];
+    int last = candidates - 1;
+    int symbols = 1 << (window_reg + 1);
+    int value;
+    int word_before;
+    int word_after;
+    int expected;
+
+    // on odd lines the last candidate also takes the best at its compare
+    for (int c = 0; c < candidates; c++) snr[c] = 12.0 + 2.0 * ((3 * c + line) % candidates);
+    if (line % 2 == 1) snr[last] = 40.0;
+
+    start_sweep(line);
+    while (selected_cand[line] != last) begin
+      send_window(line, snr[selected_cand[line]]);
+      send_window(line, snr[selected_cand[line]]);
+      while (line_beats[line] != 0) @(posedge clk);
+    end
+
+    // the dropped window, then the scored one but for its last beat
+    send_window(line, snr[last]);
+    for (int s = 0; s < symbols - 1; s++) send_symbol(line, s == 0, 0, snr[last]);
+    while (line_beats[line] != 0) @(posedge clk);
+    for (int bin = 0; bin < bin_count - 1; bin++) push_beat(line, bin, bin_mean_re[line][bin], bin_mean_im[line][bin], 0, 1, 0);
+    while (line_beats[line] != 0) @(posedge clk);
+
+    // shift is the start of the read less that of the last beat, in cycles
+    fork
+      begin
+        wait_cycles(shift < 0 ? -shift : 0);
+        push_beat(line, 31, bin_mean_re[line][31], bin_mean_im[line][31], 0, 1, 0);
+      end
+      begin
+        wait_cycles(shift > 0 ? shift : 0);
+        reg_read(16'h0100 + 4 * line, value);
+      end
+    join
+    while (line_beats[line] != 0) @(posedge clk);
+
+    // The acknowledge of the access before falls within three clk cycles of
+    // its completion and crosses two apb_clk flops, so eight quiet apb_clk
+    // cycles leave the setup edge as the edge that takes the read.
+    if (access_edge_met) fail($sformatf("the setup edge of the BEST[%0d] read met a clk edge", line));
+    if (access_quiet < 8 * 20.0)
+      fail($sformatf("the BEST[%0d] read followed the access before it by %.1f ns only", line, access_quiet));
+    if (best_changed[line] != window_closed[line])
+      fail($sformatf("line %0d: the models did not change BEST at the last candidate's window end", line));
+    if (!scores.done[line]) fail($sformatf("line %0d: the models did not finish the sweep", line));
+
+    sampled = int'((access_sampled - window_closed_time[line]) / clk_period);
+    word_before = best_before[line];
+    word_after = best_word(line);
+    expected = sampled < COMPARE_CYCLE ? word_before : word_after;
+    if (verbose) $display("%0d: BEST[%0d] sampled in cycle %0d after the window end, read 0x%08x, before 0x%08x, after 0x%08x",
+                          cycle, line, sampled, value, word_before, word_after);
+    if (value[26] != expected[26])
+      fail($sformatf("BEST[%0d] read sampled %0d cycles after the last candidate's window end has running bit %0d, expected %0d (read 0x%08x, expected 0x%08x)",
+                     line, sampled, value[26], expected[26], value, expected));
+    if (((value ^ expected) & ~(1 << 26)) != 0)
+      fail($sformatf("BEST[%0d] read sampled %0d cycles after the last candidate's window end returned 0x%08x, expected 0x%08x beside the running bit",
+                     line, sampled, value, expected));
+    check_sweep_registers(line);
+  endtask
+
+  // Each sweep aims its read at the first cycle from 1 to 9 not sampled yet.
+  // The read's sample moves with the phase of apb_clk as well, which differs
+  // from sweep to sweep, so a miss is aimed again.
+  task automatic run_running();
+    bit seen [COMPARE_CYCLE + 1] = '{default: 0};
+    int missing = COMPARE_CYCLE;
+    int most_sweeps = 40;
+    int sweeps = 0;
+    int shift = -2;
+    start_up();
+    reg_write(16'h0004, 0);
+    for (int line = 0; line < line_count; line++) choose_means(line, -8.0);
+
+    while (missing != 0) begin
+      int line = (5 * sweeps + 2) % LINES_ALL;
+      int sampled;
+      int target = 1;
+      if (sweeps == most_sweeps) begin
+        string cycles = "";
+        for (int d = 1; d <= COMPARE_CYCLE; d++) if (!seen[d]) cycles = {cycles, $sformatf(" %0d", d)};
+        fail($sformatf("%0d sweeps left cycles%s after the window end without a BEST read", sweeps, cycles));
+      end
+      running_sweep(line, shift, sampled);
+      sweeps++;
+      if (sampled >= 1 && sampled <= COMPARE_CYCLE && !seen[sampled]) begin
+        seen[sampled] = 1;
+        missing--;
+      end
+      while (target < COMPARE_CYCLE && seen[target]) target++;
+      shift += target - sampled;
+    end
+    $display("running: %0d sweeps read BEST in each of cycles 1 to %0d after the last candidate's window end", sweeps, COMPARE_CYCLE);
+    report_results("running");
+  endtask
+
   task automatic run_test();
     case (test_name)
       "workload": run_workload();
@@ -957,6 +1065,7 @@
       "resets": run_resets();
       "order": run_order();
       "firmware": run_firmware();
+      "running": run_running();
       default: fail($sformatf("no run named %s", test_name));
     endcase
   endtask
