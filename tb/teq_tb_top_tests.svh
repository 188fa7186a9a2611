// Further checks of teq_tb, called from its runs

  // ORDER, bit by bit: a lone bin 31 of each line in turn breaks the order,
  // since only a bin 0 may follow a bin 31. Every bit must then hold until a
  // write of one to it, and a clear must leave the bits outside its mask.
  task automatic order_every_line();
    int mask = $urandom();

    foreach (line_beats[line]) while (line_beats[line] != 0) @(posedge clk);
    for (int line = 0; line < line_count; line++) push_beat(line, 31, 0, 0, 0, 1, 0);
    foreach (line_beats[line]) while (line_beats[line] != 0) @(posedge clk);
    if (scores.order_error != 32'hffff_ffff)
      fail($sformatf("the models hold ORDER at 0x%08x after a lone bin 31 of every line, expected 0xffffffff", scores.order_error));

    wait_cycles(100);
    reg_check(16'h0014);
    reg_write(16'h0014, mask);
    reg_check(16'h0014);
    wait_cycles(100);
    reg_check(16'h0014);
    reg_write(16'h0014, ~mask);
    reg_check(16'h0014);
    $display("order: every line's ORDER bit set, held and cleared under mask 0x%08x", mask);
  endtask

  // Captures and probe results of one candidate, in one partition or in all
  // (p = -1), each result already checked against the models as it came
  task automatic expect_probed(string run, int p, int cand, bit as_chosen);
    int captures = 0;
    int tested = 0;
    int chosen = 0;
    for (int q = 0; q < partition_count; q++) begin
      if (p >= 0 && q != p) continue;
      captures += part[q].candidate_captures(cand);
      tested += tagged_results[q][1][cand];
      chosen += tagged_results[q][2][cand];
    end
    $display("%s: candidate %0d in %s: %0d captures, %0d results under test, %0d as chosen", run, cand,
             p < 0 ? "every partition" : $sformatf("partition %0d", p), captures, tested, chosen);
    if (captures == 0 || tested == 0)
      fail($sformatf("%s: candidate %0d was never captured and probed under test", run, cand));
    if (as_chosen && chosen == 0)
      fail($sformatf("%s: candidate %0d was never probed as the chosen candidate", run, cand));
  endtask

  // BEST[L] bits 19:16 and the chosen selection in bits 25:20, read at the port
  task automatic expect_best_candidate(int line, int cand);
    int value;
    reg_read(16'h0100 + 4 * line, value);
    if (((value >> 16) & 4'hf) != cand || ((value >> 20) & 3) != 2 || ((value >> 22) & 4'hf) != cand)
      fail($sformatf("BEST[%0d] reads 0x%08x, expected candidate %0d in bits 19:16 and chosen %0d in bits 25:20",
                     line, value, cand, cand));
  endtask

