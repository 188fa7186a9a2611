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

  // Waits of partition accesses, timed at the APB port
  //
  // The core half acknowledges a partition register access at the 12th clk
  // edge after the take edge (Interface document, section Access timing). A
  // TARGET write that finds a free slot does the same, and a TARGET read two
  // edges later, after the capture register. A wait for a free slot adds its
  // cycles, at most one for each candidate (Specification, section
  // Configuration link). apb_ready rises at the third apb_clk edge after the
  // acknowledge's clk edge, so that edge lies 40 to 60 ns before it, which
  // leaves two or three clk edges. The earliest gives the least wait that the
  // access can have had, which must not exceed the bound (INFO's candidate
  // count, or 0 for a register). The latest gives the most, which must not be
  // below 0. Only accesses taken at their setup edge are timed.
  localparam int REGISTER_EDGE = 12;
  localparam int CAPTURE_EDGES = 2;

  int waits_counted = 0;
  int wait_longest [2] = '{0, 0};
  int wait_longest_most [2] = '{0, 0};
  int wait_histogram [16];

  task automatic partition_wait(int address, bit write);
    int word = (address >> 2) & 11'h7ff;
    bit target = word >= 11'h400 && word < 11'h600;
    int base = REGISTER_EDGE + (target && !write ? CAPTURE_EDGES : 0);
    int bound = target ? candidates : 0;
    int earliest;
    int latest;
    if ((address & 16'hffff) < 16'h8000) return;
    if (access_quiet < 4 * 20.0)
      fail($sformatf("the timed access to 0x%04x followed the access before it by %.1f ns only", address, access_quiet));
    earliest = int'($floor((ready_rose - 60.0 - access_first_edge) / clk_period)) + 2;
    latest = int'($ceil((ready_rose - 40.0 - access_first_edge) / clk_period));
    if (earliest - base > bound)
      fail($sformatf("the %s of partition word 0x%03x waited at least %0d cycles, more than %0d (acknowledge at clk edge %0d to %0d)",
                     write ? "write" : "read", word, earliest - base, bound, earliest, latest));
    if (latest < base)
      fail($sformatf("the %s of partition word 0x%03x was acknowledged by clk edge %0d, before edge %0d",
                     write ? "write" : "read", word, latest, base));
    waits_counted++;
    if (target) begin
      if (earliest - base > wait_longest[write]) wait_longest[write] = earliest - base;
      if (latest - base > wait_longest_most[write]) wait_longest_most[write] = latest - base;
      wait_histogram[earliest - base < 0 ? 0 : earliest - base]++;
    end
  endtask

  // A pause that lets the bridge return to idle, so that it takes the next access at its setup edge
  task automatic bridge_pause();
    repeat (4) @(posedge apb_clk);
  endtask
