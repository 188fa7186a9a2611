// Runs of teq_tb, chosen by +test=NAME

  // Training on every line: delays, step, one full target line per partition
  task automatic train_all(int step = 6);
    int delays[MOST_CANDIDATES];
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int c = 0; c < candidates; c++) delays[c] = (5 * c + p) % 64;
      configure_partition(p, step + p % 2, delays);
      load_targets(p, p, 64, 3000);
      set_train(p, 8'hff);
    end
  endtask

  function automatic void report_results(string name);
    int results = 0;
    int markers = 0;
    foreach (part[p]) begin
      results += result_count[p];
      markers += marker_seen[p];
    end
    $display("%s: %0d cycles, %0d samples, %0d results, %0d markers, %0d beats, %0d APB accesses",
             name, cycle, sample_count, results, markers, beat_count, apb_count);
  endfunction

  function automatic int snr_winner(real snr[MOST_CANDIDATES]);
    int best = 0;
    for (int c = 1; c < candidates; c++) if (snr[c] > snr[best]) best = c;
    return best;
  endfunction

  // Sweep of one line with a given SNR for each candidate, and checks of its outcome
  task automatic sweep_line(int line, real snr[MOST_CANDIDATES], bit check_winner = 1);
    start_sweep(line);
    demodulate(line, snr);
    check_sweep_registers(line);
    if (check_winner && scores.best_cand(line) != snr_winner(snr))
      fail($sformatf("line %0d: the score model chose candidate %0d, the stimulus favours %0d", line, scores.best_cand(line), snr_winner(snr)));
    if (selected_mode[line] != 2 || selected_cand[line] != scores.best_cand(line))
      fail($sformatf("line %0d: last selection mode %0d candidate %0d after the sweep, expected chosen %0d",
                     line, selected_mode[line], selected_cand[line], scores.best_cand(line)));
  endtask

  task automatic sweep_profiled(int line, real top);
    real snr[MOST_CANDIDATES];
    snr_profile(line, top, snr);
    sweep_line(line, snr);
  endtask

  function automatic void snr_profile(int line, real top, ref real snr[MOST_CANDIDATES]);
    int winner = (line * 3 + 1) % candidates;
    for (int c = 0; c < candidates; c++) snr[c] = top - 12.0 - 3.0 * ((c + line) % 4);
    snr[winner] = top;
  endfunction

  // 1: sustained saturation
  task automatic run_workload();
    int rounds = 80;
    real worst = 0.0;
    int worst_partition = 0;
    void'($value$plusargs("rounds=%d", rounds));
    start_up();
    train_all();
    reg_write(16'h0004, 0);
    for (int line = 0; line < LINES_ALL; line++) choose_means(line, -6.0 - line % 5);

    for (int i = 0; i < 8; i++) begin
      automatic int line = i * 4 + i % 4;
      sweeps_running++;
      fork
        begin
          sweep_profiled(line, 36.0);
          sweeps_running--;
        end
      join_none
    end
    samples_begin(SAMPLES_ASCENDING);
    wait_cycles(600);
    measuring = 1;
    wait_cycles(rounds * 352 / 2);
    sample_shuffle = 1;
    samples_begin(SAMPLES_ROUNDS);
    wait_cycles(rounds * 352 / 2);
    measuring = 0;
    samples_begin(SAMPLES_OFF);
    wait (sweeps_running == 0);
    drain();

    foreach (part[p]) begin
      real mean = measured_results[p] > 1 ? real'(measured_last[p] - measured_first[p]) / (measured_results[p] - 1) : 1.0e9;
      $display("workload: partition %0d gave %0d results, %.2f cycles per sample", p, measured_results[p], mean);
      if (mean > worst) begin
        worst = mean;
        worst_partition = p;
      end
    end
    report_results("workload");
    $display("FIGURE sample_cycles %.2f", worst);
  endtask

  // 2: samples at the line rate, evenly and in bursts of 32
  task automatic run_realrate();
    int rounds = 40;
    longint delay_first_half;
    void'($value$plusargs("rounds=%d", rounds));
    start_up();
    train_all();
    reg_write(16'h0004, 0);
    for (int line = 0; line < LINES_ALL; line++) choose_means(line, -10.0);

    check_smp_ready = 1;
    samples_begin(SAMPLES_EVEN);
    fork
      begin
        wait_cycles(int'(rounds * SAMPLE_SPACING * LINES_ALL / 2));
        // bursts start where the next even round would
        wait (sample_next_line == 0);
        sample_shuffle = 0;
        samples_begin(SAMPLES_BURSTS, 13);
        wait_cycles(int'(rounds * SAMPLE_SPACING * LINES_ALL / 4));
        delay_first_half = result_delay_worst;
        result_delay_worst = 0;
        wait_cycles(int'(rounds * SAMPLE_SPACING * LINES_ALL / 4));
        samples_begin(SAMPLES_OFF);
      end
      sweep_profiled(9, 30.0);
    join
    drain();
    check_smp_ready = 0;
    $display("realrate: longest sample to result %0d cycles in the first bursts, %0d in the last", delay_first_half, result_delay_worst);
    if (result_delay_worst > delay_first_half + 44)
      fail($sformatf("the backlog grows: sample to result took up to %0d cycles, earlier %0d", result_delay_worst, delay_first_half));
    report_results("realrate");
  endtask

  // 3: selection latency over every phase of the pass period
  task automatic run_latency();
    int measurements = 52;
    void'($value$plusargs("measurements=%d", measurements));
    start_up();
    train_all();
    reg_write(16'h0004, 0);
    for (int line = 0; line < LINES_ALL; line++) choose_means(line, -10.0);

    samples_begin(SAMPLES_ASCENDING);
    wait_cycles(400);
    latency_phases("saturation", measurements);
    samples_begin(SAMPLES_EVEN);
    wait_cycles(800);
    latency_phases("real rate", measurements);
    samples_begin(SAMPLES_OFF);
    drain();
    for (int i = 0; i < 64; i++) if (latency_histogram[i] != 0) $display("latency: %0d cycles, %0d selections", i, latency_histogram[i]);
    $display("latency: %0d selections measured, largest %0d cycles without contention, %0d with contention",
             latency_count, latency_worst, latency_contended);
    if (latency_count < 2 * measurements * 7 / 8) fail($sformatf("only %0d selection latencies were measured", latency_count));
    report_results("latency");
    $display("FIGURE select_latency %0d", latency_worst);
  endtask

  // Sweeps in which the last beat of every scored window falls 0 to 51
  // cycles after a result of the line's partition. The window after each
  // issue is dropped, the next one scored.
  task automatic latency_phases(string rate, int measurements);
    int measured = 0;
    int line_index = 0;
    while (measured < measurements) begin
      int line = (line_index % 4) * 8 + (line_index / 4) % 8;
      int p = line / 8;
      int symbols = 1 << (window_reg + 1);
      line_index++;
      start_sweep(line);
      while (!scores.done[line]) begin
        int results;
        send_window(line, 20.0);
        for (int s = 0; s < symbols - 1; s++) send_symbol(line, s == 0, 0, 20.0);
        while (line_beats[line] != 0) @(posedge clk);
        results = result_count[p];
        while (result_count[p] == results) @(posedge clk);
        wait_cycles(measured % 52);
        send_symbol(line, symbols == 1, 1, 20.0, 1);
        measured++;
      end
      while (line_beats[line] != 0) @(posedge clk);
    end
    wait_cycles(40);
    $display("latency: %s done, %0d windows timed, largest so far %0d cycles", rate, measured, latency_worst);
  endtask

  // 4: whole sweeps through APB with the bench as the demodulator
  task automatic run_sweep();
    real snr[MOST_CANDIDATES];
    int first_best;
    start_up();
    train_all();
    reg_check(16'h0004);
    reg_check(16'h0008);
    reg_write(16'h0004, 0);
    reg_check(16'h0004);
    for (int line = 0; line < LINES_ALL; line++) choose_means(line, -4.0 - 2.0 * (line % 8));
    samples_begin(SAMPLES_EVEN);

    // one line in each partition, side by side
    fork
      sweep_profiled(3, 40.0);
      sweep_profiled(12, 34.0);
      sweep_profiled(21, 28.0);
      sweep_profiled(30, 45.0);
    join
    reg_check(16'h0010);
    $display("sweep: lines 3, 12, 21, 30 chose %0d, %0d, %0d, %0d", scores.best_cand(3), scores.best_cand(12),
             scores.best_cand(21), scores.best_cand(30));

    // a second sweep whose scores all stay below the first one's best
    first_best = scores.best_score(3);
    for (int c = 0; c < candidates; c++) snr[c] = 8.0 + c % 3;
    snr[6] = 18.0;
    sweep_line(3, snr);
    if (scores.best_score(3) >= first_best)
      fail($sformatf("line 3: the second sweep's best %0d is not below the first's %0d", scores.best_score(3), first_best));
    $display("sweep: line 3 swept again, best %0d (first sweep %0d), candidate %0d", scores.best_score(3), first_best,
             scores.best_cand(3));

    // a sweep started between the two symbols of a window, which is dropped
    send_symbol(12, 1, 0, 40.0);
    while (line_beats[12] != 0) @(posedge clk);
    start_sweep(12);
    send_symbol(12, 0, 1, 40.0);
    snr_profile(13, 36.0, snr);
    demodulate(12, snr);
    check_sweep_registers(12);
    if (scores.best_cand(12) != snr_winner(snr))
      fail($sformatf("line 12: the sweep started mid-window chose %0d, the stimulus favours %0d", scores.best_cand(12), snr_winner(snr)));

    // done bits clear on a write of one
    reg_check(16'h0010);
    reg_write(16'h0010, (1 << 3) | (1 << 30));
    reg_check(16'h0010);

    // four-symbol windows and another gap
    reg_write(16'h0004, 1);
    reg_write(16'h0008, 16);
    reg_check(16'h0008);
    snr_profile(25, 38.0, snr);
    sweep_line(25, snr);

    samples_begin(SAMPLES_OFF);
    drain();
    for (int line = 0; line < LINES_ALL; line++) reg_check(16'h0100 + 4 * line);
    reg_check(16'h0010);
    reg_check(16'h0014);
    report_results("sweep");
  endtask

  task automatic run_test();
    case (test_name)
      "workload": run_workload();
      "realrate": run_realrate();
      "latency": run_latency();
      "sweep": run_sweep();
      default: fail($sformatf("no run named %s", test_name));
    endcase
  endtask
