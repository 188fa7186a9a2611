// Start values of the partitions' cleared registers when rst_n is released, for
// a repeat of the top's gate-level run with this file added to its build
module diag_probe;
  initial begin
    wait (teq_tb.rst_n === 1'b1);
    $display("DIAG at release of rst_n (time %0t)", $time);
    $display("DIAG part0 reset_n %0d sel mode %p cand %p seq phase %p seen %p index %p train %0h tag mode %0d cand %0d pass_line %0d",
      teq_tb.dut.u_u_part0.reset_n, teq_tb.dut.u_u_part0.u_selection.mode, teq_tb.dut.u_u_part0.u_selection.cand,
      teq_tb.dut.u_u_part0.u_sequencer.line_phase, teq_tb.dut.u_u_part0.u_sequencer.line_seen, teq_tb.dut.u_u_part0.u_sequencer.line_index,
      teq_tb.dut.u_u_part0.u_config.train, teq_tb.dut.u_u_part0.u_probe_filter.result_mode, teq_tb.dut.u_u_part0.u_probe_filter.result_cand, teq_tb.dut.u_u_part0.u_sequencer.pass_line);
    $display("DIAG part1 reset_n %0d sel mode %p cand %p seq phase %p seen %p index %p train %0h tag mode %0d cand %0d pass_line %0d",
      teq_tb.dut.u_u_part1.reset_n, teq_tb.dut.u_u_part1.u_selection.mode, teq_tb.dut.u_u_part1.u_selection.cand,
      teq_tb.dut.u_u_part1.u_sequencer.line_phase, teq_tb.dut.u_u_part1.u_sequencer.line_seen, teq_tb.dut.u_u_part1.u_sequencer.line_index,
      teq_tb.dut.u_u_part1.u_config.train, teq_tb.dut.u_u_part1.u_probe_filter.result_mode, teq_tb.dut.u_u_part1.u_probe_filter.result_cand, teq_tb.dut.u_u_part1.u_sequencer.pass_line);
    $display("DIAG part2 reset_n %0d sel mode %p cand %p seq phase %p seen %p index %p train %0h tag mode %0d cand %0d pass_line %0d",
      teq_tb.dut.u_u_part2.reset_n, teq_tb.dut.u_u_part2.u_selection.mode, teq_tb.dut.u_u_part2.u_selection.cand,
      teq_tb.dut.u_u_part2.u_sequencer.line_phase, teq_tb.dut.u_u_part2.u_sequencer.line_seen, teq_tb.dut.u_u_part2.u_sequencer.line_index,
      teq_tb.dut.u_u_part2.u_config.train, teq_tb.dut.u_u_part2.u_probe_filter.result_mode, teq_tb.dut.u_u_part2.u_probe_filter.result_cand, teq_tb.dut.u_u_part2.u_sequencer.pass_line);
    $display("DIAG part3 reset_n %0d sel mode %p cand %p seq phase %p seen %p index %p train %0h tag mode %0d cand %0d pass_line %0d",
      teq_tb.dut.u_u_part3.reset_n, teq_tb.dut.u_u_part3.u_selection.mode, teq_tb.dut.u_u_part3.u_selection.cand,
      teq_tb.dut.u_u_part3.u_sequencer.line_phase, teq_tb.dut.u_u_part3.u_sequencer.line_seen, teq_tb.dut.u_u_part3.u_sequencer.line_index,
      teq_tb.dut.u_u_part3.u_config.train, teq_tb.dut.u_u_part3.u_probe_filter.result_mode, teq_tb.dut.u_u_part3.u_probe_filter.result_cand, teq_tb.dut.u_u_part3.u_sequencer.pass_line);
    for (int c = 0; c < 7; c++) $display("DIAG delays p0 %0d p1 %0d p2 %0d p3 %0d", teq_tb.dut.u_u_part0.u_config.delay[c], teq_tb.dut.u_u_part1.u_config.delay[c], teq_tb.dut.u_u_part2.u_config.delay[c], teq_tb.dut.u_u_part3.u_config.delay[c]);
    $finish;
  end
endmodule
bind teq_tb diag_probe u_diag_probe ();
