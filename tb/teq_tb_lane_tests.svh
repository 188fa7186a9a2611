// Runs of teq_tb on single passes of one line, whose results are worked out by hand

  // Result beats at the top's probe ports, taken as the probe monitor takes them
  typedef struct {
    int line;
    int mode;
    int cand;
    int data;
  } result_beat_t;

  result_beat_t result_log [PARTITIONS][$];

  always @(posedge clk) begin
    for (int p = 0; p < PARTITIONS; p++) begin
      if (rst_n && !core_in_reset && prb_valid[p] === 1'b1 && prb_ready[p] && prb_marker[p] === 1'b0)
        result_log[p].push_back('{line: int'(prb_line[p]), mode: int'(prb_mode[p]), cand: int'(prb_cand[p]),
                                  data: signed20(int'(prb_data[p]))});
    end
  end

  // One sample of one line, and its result with the tags and data expected
  task automatic lane_pass(int p, int line, int x, int mode, int cand, int expected, string what);
    int port_line = 8 * p + line;
    longint deadline;
    result_beat_t beat;
    result_log[p].delete();
    steady_value[port_line] = x;
    samples_begin(SAMPLES_ASCENDING);
    sample_next_line = port_line;

    // The driver loads the beat at the next rising edge. Samples are turned
    // off at the falling edge after it, so that no second beat follows.
    do @(negedge clk); while (smp_valid !== 1'b1);
    samples_begin(SAMPLES_OFF);

    deadline = cycle + 400;
    while (result_log[p].size() == 0 && cycle < deadline) @(posedge clk);
    if (result_log[p].size() == 0) fail($sformatf("lanes: no result for sample %0d of line %0d (%s)", x, port_line, what));
    beat = result_log[p].pop_front();
    if (beat.line != line || beat.mode != mode || beat.cand != cand)
      fail($sformatf("lanes: result of sample %0d (%s) tagged line %0d mode %0d candidate %0d, expected line %0d mode %0d candidate %0d",
                     x, what, beat.line, beat.mode, beat.cand, line, mode, cand));
    if (beat.data != expected)
      fail($sformatf("lanes: result of sample %0d (%s) is %0d, expected %0d", x, what, beat.data, expected));
    $display("lanes: line %0d sample %0d, %s: result %0d", port_line, x, what, beat.data);
  endtask

  task automatic wait_markers(int p, int count);
    longint deadline = cycle + 4000;
    while (marker_seen[p] < count) begin
      if (cycle > deadline) fail($sformatf("lanes: partition %0d sent %0d markers, expected %0d", p, marker_seen[p], count));
      @(posedge clk);
    end
  endtask

  // 13: an exact zero error, and a chosen candidate whose test saw no pass
  //
  // With step 0, every delay 0 and the samples 8, 100, -100, -92, the
  // training pass of -92 has an error of exactly 0 in every lane, although
  // tap 2 then holds 8 and its sample is 100. Any change to that product
  // gives the lane an error sign, and the next pass moves its taps 0 to 3.
  // The line's passes fall into the tests of candidates 0, 1 and 4 of a
  // sweep, and into its chosen candidate 5. Candidate 5's test sees no pass,
  // so the chosen filter is candidate 5's snapshot as the clear left it.
  task automatic run_lanes();
    int p = seed % PARTITIONS;
    int line = (seed + 2) % 8;
    int port_line = 8 * p + line;
    int chosen = 5;
    int delays[MOST_CANDIDATES] = '{default: 0};
    int markers;
    real snr[MOST_CANDIDATES];
    start_up();
    configure_partition(p, 0, delays);
    reg_write(partition_address(p, 16'h400 + 64 * line), -99 & 16'hffff);
    reg_write(partition_address(p, 16'h400 + 64 * line + 1), -92 & 16'hffff);

    // history before training, in bypass
    lane_pass(p, line, 8, 0, 0, 32, "bypass");
    lane_pass(p, line, 100, 0, 0, 400, "bypass");
    set_train(p, 1 << line);

    for (int c = 0; c < candidates; c++) snr[c] = 20.0 - 3.0 * (c % 4);
    snr[chosen] = 32.0;
    choose_means(port_line, -10.0);
    markers = marker_seen[p];
    start_sweep(port_line);
    fork
      demodulate(port_line, snr);
      begin
        // seed taps, error +1 against target -99
        wait_markers(p, markers + 1);
        lane_pass(p, line, -100, 1, 0, -400, "training start in test 0");

        // taps 16284, 100, 8, 0, so y is -92 * 2**14 exactly
        wait_markers(p, markers + 2);
        lane_pass(p, line, -92, 1, 1, -368, "zero error in test 1");

        // taps unchanged after the zero error
        wait_markers(p, markers + 5);
        lane_pass(p, line, 2000, 1, 4, 7948, "capture of candidate 4");

        wait_markers(p, markers + candidates + 1);
        lane_pass(p, line, 1000, 2, chosen, 0, "chosen candidate 5, never captured");
      end
    join
    check_sweep_registers(port_line);
    if (scores.best_cand(port_line) != chosen)
      fail($sformatf("lanes: the sweep of line %0d chose %0d, the run needs %0d", port_line, scores.best_cand(port_line), chosen));

    drain();
    report_results("lanes");
  endtask
