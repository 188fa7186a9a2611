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
