// Runs of teq_tb, chosen by +test=NAME

  // Training on every line: delays, step, one full target line per partition
  task automatic train_all(int step = 6);
    int delays[MOST_CANDIDATES];
    for (int p = 0; p < partition_count; p++) begin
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
    $display("%s: %0d cycles, %0d samples, %0d results, %0d markers, %0d beats, %0d APB accesses, %0d captures",
             name, cycle, sample_count, results, markers, beat_count, apb_count,
             part[0].captures() + part[1].captures() + part[2].captures() + part[3].captures());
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

  task automatic sweep_profiled(int line, real top, int winner = -1);
    real snr[MOST_CANDIDATES];
    snr_profile(line, top, snr, winner);
    sweep_line(line, snr);
  endtask

  function automatic void snr_profile(int line, real top, ref real snr[MOST_CANDIDATES], input int winner = -1);
    if (winner < 0) winner = (line * 3 + 1) % candidates;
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
    for (int line = 0; line < line_count; line++) choose_means(line, -6.0 - line % 5);

    for (int i = 0; i < partition_lines; i++) begin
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
    while (sweeps_running != 0) @(posedge clk);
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
    for (int line = 0; line < line_count; line++) choose_means(line, -10.0);

    check_smp_ready = 1;
    samples_begin(SAMPLES_EVEN);
    fork
      begin
        wait_cycles(int'(rounds * SAMPLE_SPACING * LINES_ALL / 2));
        // bursts start where the next even round would
        while (sample_next_line != 0) @(posedge clk);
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

  // Selections that reach a line near slot 32 of its own pass
  //
  // A pass samples its line's selection in slot 32, and its result reaches the
  // port in slot 55. A selection applied by slot 32 has its marker at the port
  // in slot 32 or earlier, since both leave through the same output register
  // and slices. So the first result after a marker carries the new tags if it
  // follows the marker by 23 cycles or more, and the old tags otherwise, as
  // long as neither waits on the probe link.
  localparam int SAMPLED_DISTANCE = 23;

  int slot_line = -1;
  int slot_moves [2] = '{0, 0};

  task automatic first_result_after_marker(int line, longint distance, int tags);
    bit sampled = distance >= SAMPLED_DISTANCE;
    int expected = sampled ? marker_tags[line] : tags_before[line];
    if (line != slot_line) return;
    if (tags != expected)
      fail($sformatf("line %0d: the first result %0d cycles after the marker of %s carries %s, expected %s",
                     line, distance, tags_text(marker_tags[line]), tags_text(tags), tags_text(expected)));
    // moves to another coefficient memory at slot 32
    if (tags_before[line] / 16 != 0 && marker_tags[line] / 16 != 0 && (tags_before[line] % 16) / 4 != (marker_tags[line] % 16) / 4
        && (distance == SAMPLED_DISTANCE || distance == SAMPLED_DISTANCE - 1))
      slot_moves[sampled]++;
  endtask

  function automatic string tags_text(int tags);
    string names[4] = '{"bypass", "test", "chosen", "mode 3"};
    return $sformatf("%s %0d", names[tags / 16], tags % 16);
  endfunction

  // A sweep of a line that trains at saturation. The last beat of each scored
  // window is timed against the result of the line whose pass comes just
  // before, so that the selection it issues is applied in slot 32 of the
  // line's next pass or one cycle later, by turns. That result reaches the port
  // in slot 11 of the line's pass, and a beat queued three cycles after it
  // has its selection applied in slot 32, as the first result after the marker
  // shows by following it 23 cycles later.
  localparam int SLOT_AIM = 3;

  task automatic slot_sweep(int line, int winner, int side);
    real snr[MOST_CANDIDATES];
    int preceding = 8 * (line / 8) + (line + 7) % 8;
    for (int c = 0; c < candidates; c++) snr[c] = 12.0;
    snr[winner] = 40.0;
    slot_line = line;
    start_sweep(line);
    while (!scores.done[line]) begin
      int results;
      longint target;
      int cand = selected_cand[line];
      send_window(line, snr[cand]);
      window_but_last_beat(line, snr[cand]);
      results = line_results[preceding];
      while (line_results[preceding] == results) @(posedge clk);
      target = line_result_cycle[preceding] + SLOT_AIM + side;
      do @(negedge clk); while (cycle < target);
      push_beat(line, 31, bin_mean_re[line][31], bin_mean_im[line][31], 0, 1, 0);
      while (line_beats[line] != 0) @(posedge clk);
      side = 1 - side;
    end
    check_sweep_registers(line);
    expect_best_candidate(line, winner);
  endtask

  // 3: selection latency over every phase of the pass period
  task automatic run_latency();
    int measurements = 52;
    int histogram_size = 64;
    void'($value$plusargs("measurements=%d", measurements));
    start_up();
    train_all();
    reg_write(16'h0004, 0);
    for (int line = 0; line < line_count; line++) choose_means(line, -10.0);

    samples_begin(SAMPLES_ASCENDING);
    wait_cycles(400);
    latency_phases("saturation", measurements);

    // Two sweeps of line 5 with opposite turns. Each move to another
    // coefficient memory (test 4, test 8 at ten candidates, and the chosen
    // candidate, four below the last) then comes just in time for slot 32 in
    // one sweep and one cycle too late in the other.
    slot_sweep(5, candidates - 5, 0);
    slot_sweep(5, candidates - 5, 1);
    slot_line = -1;
    $display("latency: %0d moves to another coefficient memory applied in slot 32, %0d one cycle late", slot_moves[1], slot_moves[0]);
    if (slot_moves[0] < (candidates + 3) / 4 || slot_moves[1] < (candidates + 3) / 4)
      fail($sformatf("only %0d and %0d moves to another coefficient memory met slot 32 on either side", slot_moves[1], slot_moves[0]));
    samples_begin(SAMPLES_EVEN);
    wait_cycles(800);
    latency_phases("real rate", measurements);
    samples_begin(SAMPLES_OFF);
    drain();
    for (int i = 0; i < histogram_size; i++) if (latency_histogram[i] != 0) $display("latency: %0d cycles, %0d selections", i, latency_histogram[i]);
    $display("latency: %0d selections measured, largest %0d cycles without contention, %0d with contention",
             latency_count, latency_worst, latency_contended);
    if (latency_count < 2 * measurements * 7 / 8) fail($sformatf("only %0d selection latencies were measured", latency_count));
    expect_probed("latency", 0, candidates - 2, 0);
    expect_probed("latency", 0, candidates - 1, 0);
    expect_probed("latency", 0, candidates - 5, 1);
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
  // Sweep starts of another line that meet the end of a scored window of a
  // sweeping line, at 20 cycles before to 19 cycles after its last beat, so
  // that some arrive with the window's end or with its compare and wait
  task automatic timed_sweep_starts(int line, int other);
    real snr[MOST_CANDIDATES];
    real other_snr[MOST_CANDIDATES];
    int symbols;
    snr_profile(line, 33.0, snr);
    snr_profile(other, 31.0, other_snr);
    start_sweep(line);
    for (int offset = 0; offset < 40 && !scores.done[line]; offset++) begin
      int cand = selected_cand[line];
      int shift = offset - 20;
      symbols = 1 << (window_reg + 1);
      for (int s = 0; s < symbols - 1; s++) send_symbol(line, s == 0, 0, snr[cand]);
      while (line_beats[line] != 0) @(posedge clk);
      for (int bin = 0; bin < bin_count - 1; bin++) push_beat(line, bin, bin_mean_re[line][bin], bin_mean_im[line][bin], 0, 1, 0);
      while (line_beats[line] != 0) @(posedge clk);
      fork
        begin
          wait_cycles(shift < 0 ? -shift : 0);
          push_beat(line, 31, bin_mean_re[line][31], bin_mean_im[line][31], 0, 1, 0);
        end
        begin
          wait_cycles(shift > 0 ? shift : 0);
          start_sweep(other);
        end
      join
    end
    fork
      demodulate(line, snr);
      demodulate(other, other_snr);
    join
    check_sweep_registers(line);
    check_sweep_registers(other);
  endtask

  task automatic run_sweep();
    real snr[MOST_CANDIDATES];
    int first_best;
    start_up();
    train_all();
    reg_check(16'h0004);
    reg_check(16'h0008);
    reg_write(16'h0004, 0);
    reg_check(16'h0004);
    for (int line = 0; line < line_count; line++) choose_means(line, -4.0 - 2.0 * (line % 8));
    samples_begin(SAMPLES_EVEN);

    // One line in each partition, side by side. Line 3 ends on the last
    // candidate but one, and its second sweep below on the last one, so that
    // BEST's candidate field shows both.
    fork
      sweep_profiled(3, 40.0, candidates - 2);
      sweep_profiled(12, 34.0);
      sweep_profiled(21, 28.0);
      sweep_profiled(30, 45.0);
    join
    reg_check(16'h0010);
    expect_best_candidate(3, candidates - 2);
    $display("sweep: lines 3, 12, 21, 30 chose %0d, %0d, %0d, %0d", scores.best_cand(3), scores.best_cand(12),
             scores.best_cand(21), scores.best_cand(30));

    // a second sweep whose scores all stay below the first one's best
    first_best = scores.best_score(3);
    for (int c = 0; c < candidates; c++) snr[c] = 8.0 + c % 3;
    snr[candidates - 1] = 18.0;
    sweep_line(3, snr);
    expect_best_candidate(3, candidates - 1);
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

    // a sweep restarted while it runs
    start_sweep(21);
    snr_profile(22, 30.0, snr);
    send_window(21, snr[0]);
    send_window(21, snr[0]);
    send_window(21, snr[1]);
    start_sweep(21);
    demodulate(21, snr);
    check_sweep_registers(21);
    if (scores.best_cand(21) != snr_winner(snr))
      fail($sformatf("line 21: the restarted sweep chose %0d, the stimulus favours %0d", scores.best_cand(21), snr_winner(snr)));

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

    // sweep starts that meet another line's window end or compare
    timed_sweep_starts(7, 18);

    // Every line of every partition: targets of both signs for each line, so
    // that every lane's error takes both signs, then a sweep of all 32 lines at
    // once, so that each partition's issue register serves every line and
    // several at a time. The done bits are then cleared under random masks.
    reg_write(16'h0004, 0);
    for (int p = 0; p < partition_count; p++)
      for (int l = 0; l < partition_lines; l++) load_targets(p, l, 16, 3000);
    for (int line = 0; line < line_count; line++) begin
      automatic int sweep_line_number = line;
      sweeps_running++;
      fork
        begin
          sweep_profiled(sweep_line_number, 30.0 + sweep_line_number % 7);
          sweeps_running--;
        end
      join_none
    end
    while (sweeps_running != 0) @(posedge clk);
    reg_check(16'h0010);
    for (int i = 0; i < 6; i++) begin
      int mask = {$urandom_range(16'hffff), $urandom_range(16'hffff)};
      reg_write(16'h0010, mask);
      reg_check(16'h0010);
    end
    reg_write(16'h0010, 32'hffff_ffff);
    reg_check(16'h0010);
    $display("sweep: all %0d lines swept at once", line_count);

    // A line whose bins are one LSB or less and carry no noise: the deviation
    // sum stays zero, so each bin's bits follow its power alone and stay below 15
    choose_means(14, -90.0);
    for (int c = 0; c < candidates; c++) snr[c] = 300.0;
    sweep_line(14, snr, 0);
    $display("sweep: line 14 at one LSB with no noise scored %0d", scores.best_score(14));

    samples_begin(SAMPLES_OFF);
    drain();
    for (int line = 0; line < line_count; line++) reg_check(16'h0100 + 4 * line);
    reg_check(16'h0010);
    reg_check(16'h0014);
    expect_probed("sweep", -1, candidates - 2, 1);
    expect_probed("sweep", -1, candidates - 1, 1);
    report_results("sweep");
  endtask

  // 5: score precision from -40 dBFS to full scale and SNR 0 to 60 dB
  teq_bin_source bin_source [LINES_ALL];
  int precision_windows = 0;
  real precision_worst = 0.0;
  int precision_bins = 0;

  task automatic precision_window(int line, real level_dbfs, real snr_db);
    int symbols = 1 << (window_reg + 1);
    for (int s = 0; s < symbols; s++) begin
      int re[32];
      int im[32];
      bin_source[line].symbol(level_dbfs, snr_db, re, im);
      while (line_beats[line] != 0) @(posedge clk);
      for (int bin = 0; bin < bin_count; bin++) push_beat(line, bin, re[bin], im[bin], s == 0, s == symbols - 1, beat_gap());
    end
    while (line_beats[line] != 0) @(posedge clk);

    // bits of every bin against the floating-point reference
    for (int bin = 0; bin < bin_count; bin++) begin
      real difference = real'(scores.last_bits[line][bin]) - scores.last_float_bits[line][bin];
      if (difference < 0.0) difference = -difference;
      if (difference > precision_worst) precision_worst = difference;
      if (difference > 1.0)
        fail($sformatf("line %0d bin %0d at %.0f dBFS, SNR %.0f dB: %0d bits against %.3f in floating point",
                       line, bin, level_dbfs, snr_db, scores.last_bits[line][bin], scores.last_float_bits[line][bin]));
      precision_bins++;
    end
    precision_windows++;
  endtask

  task automatic precision_sweep(int line, int first);
    real levels[9] = '{-40.0, -34.0, -28.0, -22.0, -16.0, -10.0, -6.0, -3.0, 0.0};
    real ratios[8] = '{0.0, 10.0, 20.0, 30.0, 40.0, 50.0, 60.0, 300.0};
    int index = first;
    start_sweep(line);
    while (!scores.done[line]) begin
      precision_window(line, levels[index % 9], ratios[(index / 9) % 8]);
      index += 5;
    end
    check_sweep_registers(line);
  endtask

  task automatic run_precision();
    int sweeps = 8;
    void'($value$plusargs("sweeps=%d", sweeps));
    start_up();
    foreach (bin_source[line]) bin_source[line] = new(seed * 100 + line);
    for (int i = 0; i < sweeps; i++) begin
      automatic int line = (i % 4) * 8 + i / 4;
      sweeps_running++;
      fork
        begin
          precision_sweep(line, i * 11);
          sweeps_running--;
        end
      join_none
    end
    while (sweeps_running != 0) @(posedge clk);

    // The quiet end of the range: -40 and -34 dBFS with no noise and with 60 dB
    // SNR, where the deviation sum is zero or small and the bits are not held at 15
    begin
      real levels[4] = '{-40.0, -40.0, -34.0, -40.0};
      real ratios[4] = '{300.0, 60.0, 300.0, 50.0};
      int index = 0;
      start_sweep(5);
      while (!scores.done[5]) begin
        precision_window(5, levels[index % 4], ratios[index % 4]);
        index++;
      end
      check_sweep_registers(5);
    end
    drain();
    for (int i = 0; i < sweeps; i++) reg_check(16'h0100 + 4 * ((i % 4) * 8 + i / 4));
    reg_check(16'h0100 + 4 * 5);
    $display("precision: %0d windows, %0d bins, largest difference from floating point %.3f bits", precision_windows,
             precision_bins, precision_worst);
    report_results("precision");
  endtask

  // 6: windows of 4 and 16 symbols, bins back to back or with one idle cycle
  int gap_position = 1;

  task automatic gap_window(int line, real snr_db, bit with_gaps);
    int symbols = 1 << (window_reg + 1);
    for (int s = 0; s < symbols; s++) begin
      send_symbol(line, s == 0, s == symbols - 1, snr_db, 1, with_gaps ? gap_position : -1);
      if (with_gaps) gap_position = gap_position % 31 + 1;
    end
  endtask

  task automatic gap_sweep(int line, real top, bit with_gaps);
    real snr[MOST_CANDIDATES];
    int windows = 0;
    snr_profile(line, top, snr);
    start_sweep(line);
    while (!scores.done[line]) begin
      gap_window(line, snr[selected_cand[line]], with_gaps);
      if (++windows > 40) fail($sformatf("the sweep of line %0d did not finish", line));
    end
    while (line_beats[line] != 0) @(posedge clk);
    check_sweep_registers(line);
    if (scores.best_cand(line) != snr_winner(snr))
      fail($sformatf("line %0d: the score model chose %0d, the stimulus favours %0d", line, scores.best_cand(line), snr_winner(snr)));
  endtask

  task automatic run_windows();
    start_up();
    for (int line = 0; line < line_count; line++) choose_means(line, -8.0 - line % 6);

    // four symbols, back to back, two lines whose symbols follow each other
    reg_write(16'h0004, 1);
    fork
      gap_sweep(2, 40.0, 0);
      gap_sweep(19, 35.0, 0);
    join

    // sixteen symbols, back to back
    reg_write(16'h0004, 3);
    gap_sweep(10, 30.0, 0);

    // one idle cycle after each bin position in turn
    reg_write(16'h0004, 1);
    fork
      gap_sweep(27, 38.0, 1);
      gap_sweep(4, 33.0, 1);
    join
    reg_write(16'h0004, 3);
    gap_sweep(13, 42.0, 1);
    drain();
    report_results("windows");
  endtask

  // 7: random ready and valid gaps everywhere, then a stalled probe link
  task automatic run_backpressure();
    int value;
    int results_before;
    int target_reads = 40;
    start_up();
    train_all();
    reg_write(16'h0004, 0);
    for (int line = 0; line < line_count; line++) choose_means(line, -6.0);

    foreach (probe_ready_pct[p]) probe_ready_pct[p] = 30 + 15 * p;
    sample_gap_pct = 30;
    fft_gap_pct = 30;
    apb_gap_max = 4;
    sample_shuffle = 1;
    samples_begin(SAMPLES_ROUNDS);
    for (int i = 0; i < partition_count; i++) begin
      automatic int line = i * 9;
      sweeps_running++;
      fork
        begin
          sweep_profiled(line, 30.0);
          sweeps_running--;
        end
      join_none
    end
    for (int i = 0; i < target_reads; i++) begin
      int p = $urandom_range(3);
      reg_check(partition_address(p, 16'h400 + $urandom_range(511)));
    end
    while (sweeps_running != 0) @(posedge clk);
    samples_begin(SAMPLES_OFF);
    drain(40000);
    $display("backpressure: random handshakes done at cycle %0d", cycle);

    // eight selections for partition 0 while its probe link is stalled
    foreach (probe_ready_pct[p]) probe_ready_pct[p] = 100;
    sample_gap_pct = 0;
    fft_gap_pct = 0;
    apb_gap_max = 0;
    samples_begin(SAMPLES_ASCENDING);
    wait_cycles(300);
    probe_stall[0] = 1;
    wait_cycles(200);
    results_before = result_count[0];
    for (int line = 0; line < partition_lines; line++) start_sweep(line);
    for (int line = 0; line < partition_lines; line++) begin
      fork
        automatic int window_line = line;
        begin
          send_window(window_line, 20.0);
          send_window(window_line, 20.0);
        end
      join_none
    end
    wait_cycles(2000);
    if (result_count[0] != results_before) fail("partition 0 sent a beat while its probe link was stalled");
    marker_order[0].delete();
    probe_stall[0] = 0;
    wait_cycles(200);
    if (marker_order[0].size() < 8) fail($sformatf("only %0d markers left partition 0 after its link returned", marker_order[0].size()));
    for (int i = 0; i < partition_lines; i++) begin
      if (marker_order[0][i] != i)
        fail($sformatf("marker %0d after the stall was for line %0d, expected line %0d (lowest line first)", i, marker_order[0][i], i));
    end

    // finish the sweeps with the link free
    for (int line = 0; line < partition_lines; line++) begin
      automatic int sweep_line_number = line;
      sweeps_running++;
      fork
        begin
          real snr[MOST_CANDIDATES];
          snr_profile(sweep_line_number, 30.0, snr);
          while (line_beats[sweep_line_number] != 0) @(posedge clk);
          demodulate(sweep_line_number, snr);
          sweeps_running--;
        end
      join_none
    end
    while (sweeps_running != 0) @(posedge clk);

    // Stalls of the same link while its lines run the chosen filters of
    // different candidates: a result then waits at the partition's output with
    // ready low while the next one, tagged with another candidate, is queued
    for (int i = 0; i < 3; i++) begin
      probe_stall[0] = 1;
      wait_cycles(300);
      probe_stall[0] = 0;
      wait_cycles(150 + 37 * i);
    end
    samples_begin(SAMPLES_OFF);
    drain(40000);
    for (int line = 0; line < partition_lines; line++) reg_check(16'h0100 + 4 * line);
    reg_read(partition_address(0, 16'h012), value);
    if (!value[STALL_BIT]) fail("STALL of partition 0 reads 0 after its probe link was stalled for 2000 cycles with samples waiting");
    expect_probed("backpressure", 0, candidates - 2, 0);
    expect_probed("backpressure", 0, candidates - 1, 1);
    report_results("backpressure");
  endtask

  // 8: resets
  bit traffic_on = 0;

  task automatic window_traffic();
    int line = 0;
    while (traffic_on) begin
      send_window(line, 25.0);
      line = (line + 5) % LINES_ALL;
    end
  endtask

  task automatic first_access_check(string after);
    int value;
    reg_read(16'h0000, value);
    if (apb_abandoned) fail($sformatf("the first APB access after %s was abandoned", after));
    if (value != info_word()) fail($sformatf("the first APB access after %s read INFO as 0x%x, expected 0x%x", after, value, info_word()));
  endtask

  // An access abandoned by apb_rst_n may or may not have written; the
  // models take what a read then shows.
  task automatic settle_write(int address, int data, int old_value);
    int value;
    reg_read(address, value);
    value &= (address >= 16'h8000) ? 16'hffff : 32'hff;
    if (value != (data & ((address >= 16'h8000) ? 16'hffff : 32'hff)) && value != old_value)
      fail($sformatf("0x%04x reads 0x%x after an abandoned write of 0x%x, expected the write or the old 0x%x", address, value, data, old_value));
    if (address == 16'h0008) begin
      gap_reg = value;
      scores.set_gap(value);
    end else begin
      void'(part[(address - 16'h8000) >> 13].config_write((address >> 2) & 11'h7ff, value, apb_started, apb_finished));
    end
  endtask

  // Train again once the samples in flight have their results
  task automatic retrain();
    samples_begin(SAMPLES_OFF);
    while (smp_valid) @(posedge clk);
    foreach (part[p]) while (part[p].samples.size() != 0) @(posedge clk);
    train_all();
    samples_begin(SAMPLES_ROUNDS);
  endtask

  task automatic run_resets();
    int value;
    int transfer_cycles = 26;
    int apb_transfer_cycles = 14;
    int short_resets = 9;
    start_up();
    train_all();
    for (int line = 0; line < line_count; line++) choose_means(line, -6.0);
    reg_write(16'h0004, 0);
    sample_shuffle = 1;
    samples_begin(SAMPLES_ROUNDS);
    traffic_on = 1;
    fork
      window_traffic();
    join_none

    // rst_n alone in mid-traffic, in each cycle of an access through the bridge
    for (int delay = 0; delay < transfer_cycles; delay++) begin
      int kind = delay % 3;
      int address = kind == 0 ? 16'h0008 : partition_address(delay % 4, kind == 1 ? 16'h400 + $urandom_range(511) : 16'h002);
      int data = $urandom_range(16'hffff);
      wait_cycles($urandom_range(20, 200));
      fork
        if (kind == 2) reg_check(address);
        else reg_write(address, data);
        begin
          wait (apb_sel);
          wait_cycles(delay);
          core_reset(2 + delay % 3);
        end
      join
      if (delay % 5 == 0) begin
        reg_read(16'h0018, value);
        if (value == 4'hf && cycle < core_released + 400) fail($sformatf("READY is 0xf %0d cycles after rst_n", cycle - core_released));
      end
      wait_ready();
      if (kind != 2) reg_check(address);
    end
    retrain();
    $display("resets: rst_n alone %0d times, %0d of them after apb_ready rose", core_resets, ready_resets);

    // apb_rst_n in each cycle of a transfer through the bridge
    for (int delay = 0; delay < apb_transfer_cycles; delay++) begin
      int kind = delay % 3;
      int address = kind == 0 ? 16'h0008 : kind == 1 ? partition_address(delay % 4, 16'h400 + $urandom_range(511)) : partition_address(1, 16'h003);
      int old_value;
      int data = $urandom_range(255);
      reg_read(address, old_value);
      old_value &= address >= 16'h8000 ? 16'hffff : 32'hff;
      fork
        begin
          if (kind == 2) reg_check(address);
          else reg_write(address, data);
        end
        begin
          @(posedge apb_clk);
          repeat (delay) @(posedge apb_clk);
          apb_reset(2);
        end
      join
      first_access_check("apb_rst_n");
      if (kind != 2) settle_write(address, data, old_value);
      wait_cycles($urandom_range(20, 60));
    end

    // an abandoned write to a partition that is still clearing
    core_reset(2);
    wait_cycles(20);
    fork
      reg_write(partition_address(2, 16'h400 + 77), 16'h1234);
      begin
        repeat (4) @(posedge apb_clk);
        apb_reset(2);
      end
    join
    first_access_check("apb_rst_n during a target write to a clearing partition");
    wait_ready();
    settle_write(partition_address(2, 16'h400 + 77), 16'h1234, 0);
    $display("resets: apb_rst_n alone %0d times", apb_resets);

    // shortest resets, alone and together, at random points of the traffic
    for (int i = 0; i < short_resets; i++) begin
      wait_cycles($urandom_range(50, 700));
      case (i % 3)
        0: core_reset(2);
        1: apb_reset(2);
        default: both_resets();
      endcase
      first_access_check("a reset of minimum length");
      if (i % 3 != 1) begin
        wait_ready();
        retrain();
      end
    end

    traffic_on = 0;
    wait_cycles(200);
    samples_begin(SAMPLES_OFF);
    drain(40000);
    $display("resets: %0d core resets and %0d APB resets", core_resets, apb_resets);
    report_results("resets");
  endtask

  // 9: FFT beats that break the order
  task automatic broken_window(int line, real snr_db, int fault);
    int symbols = 1 << (window_reg + 1);
    int other = (line + 16) % LINES_ALL;
    for (int s = 0; s < symbols; s++) begin
      bit first = s == 0;
      bit last = s == symbols - 1;
      while (line_beats[line] != 0 || line_beats[other] != 0) @(posedge clk);
      case (fault)
        // a bin left out
        1: if (s == symbols / 2) begin
             for (int bin = 0; bin < bin_count; bin++) if (bin != 5) push_beat(line, bin, bin_mean_re[line][bin], bin_mean_im[line][bin], first, last, 0);
             continue;
           end
        // a beat of another line inside the symbol
        2: if (s == 1) begin
             for (int bin = 0; bin < bin_count; bin++) begin
               push_beat(line, bin, bin_mean_re[line][bin], bin_mean_im[line][bin], first, last, 0);
               if (bin == 11) push_beat(other, 0, 100, 100, 1, 0, 0);
             end
             continue;
           end
        // fft_last on the wrong symbol
        3: last = s == symbols - 2;
        // no fft_first
        4: first = 0;
        // fft_first again inside the window
        5: first = first || s == 1;
        default: ;
      endcase
      send_symbol(line, first, last, snr_db, 1);
    end
    while (line_beats[line] != 0 || line_beats[other] != 0) @(posedge clk);
  endtask

  task automatic broken_sweep(int line, int first_fault);
    real snr[MOST_CANDIDATES];
    int windows = 0;
    int fault = first_fault;
    snr_profile(line, 32.0, snr);
    start_sweep(line);
    while (!scores.done[line]) begin
      broken_window(line, snr[selected_cand[line]], windows % 3 == 1 ? fault : 0);
      if (windows % 3 == 1) fault = fault % 5 + 1;
      if (++windows > 80) fail($sformatf("the sweep of line %0d did not finish", line));
    end
    check_sweep_registers(line);
  endtask

  task automatic run_order();
    start_up();
    for (int line = 0; line < line_count; line++) choose_means(line, -8.0);
    reg_write(16'h0004, 1);
    samples_begin(SAMPLES_EVEN);
    fork
      broken_sweep(1, 1);
      broken_sweep(6, 3);
      sweep_profiled(28, 36.0);
    join
    reg_check(16'h0014);
    $display("order: ORDER reads 0x%08x", scores.order_error);
    reg_write(16'h0014, scores.order_error & 32'h0000_00ff);
    reg_check(16'h0014);
    for (int line = 0; line < line_count; line++) reg_check(16'h0100 + 4 * line);
    reg_check(16'h0010);
    samples_begin(SAMPLES_OFF);
    drain();
    order_every_line();
    report_results("order");
  endtask

  // 10: firmware accesses that meet the passes and the score writes
  // Reads of the score word that each scored window writes, timed against the
  // window's last beat, one cycle later in each window of a sweep. A SCORE read
  // sampled in cycle c (the third clk edge after its take edge) reads the
  // memory at edge c + 2, and the score is written at edge 9 with the compare.
  // A read sampled up to cycle 6 must return the old word, and from cycle 7,
  // where it meets the write and waits a cycle, the new one.
  localparam int SCORE_READ_MEETS = 7;

  int score_reads_met = 0;

  task automatic timed_score_sweep(int line, int first_shift);
    real snr[MOST_CANDIDATES];
    int shift = first_shift;
    snr_profile(line, 33.0, snr);
    start_sweep(line);
    while (!scores.done[line]) begin
      int cand = selected_cand[line];
      int earlier = scores.score(line, cand);
      int other = cand ^ 1;
      int half = 16 * (cand % 2);
      int score;
      int value;
      int sampled;
      int expected = 0;
      int mask = 0;
      send_window(line, snr[cand]);
      window_but_last_beat(line, snr[cand]);
      timed_window_end(line, shift, 0, 16'h1000 + 4 * (line * 8 + cand / 2), 0, value, sampled);
      score = sampled >= SCORE_READ_MEETS ? scores.score(line, cand) : earlier;
      if (score >= 0) begin
        expected |= (score & 16'hffff) << half;
        mask |= 32'hffff << half;
      end
      if (other < candidates && scores.score(line, other) >= 0) begin
        expected |= (scores.score(line, other) & 16'hffff) << (16 - half);
        mask |= 32'hffff << (16 - half);
      end
      if (((value ^ expected) & mask) != 0)
        fail($sformatf("SCORE read of line %0d sampled in cycle %0d after the window end of candidate %0d returned 0x%08x, expected 0x%08x (mask 0x%08x)",
                       line, sampled, cand, value, expected, mask));
      if (sampled == SCORE_READ_MEETS) score_reads_met++;
      shift++;
    end
    while (line_beats[line] != 0) @(posedge clk);
    check_sweep_registers(line);
  endtask

  // Reads of a line's BEST word that meet the compares of its sweep. Each
  // scored window's last beat goes from 3 cycles before to 3 cycles after the
  // read is queued, which brings some reads into the cycle of the compare.
  // Every candidate has a higher SNR than the one before, so each compare
  // replaces the best.
  task automatic timed_best_sweep(int line, int first_shift);
    real snr[MOST_CANDIDATES];
    int shift = first_shift;
    for (int c = 0; c < candidates; c++) snr[c] = 10.0 + 5.0 * c;
    start_sweep(line);
    while (!scores.done[line]) begin
      int cand = selected_cand[line];
      int symbols = 1 << (window_reg + 1);
      send_window(line, snr[cand]);
      for (int s = 0; s < symbols - 1; s++) send_symbol(line, s == 0, 0, snr[cand]);
      while (line_beats[line] != 0) @(posedge clk);
      for (int bin = 0; bin < bin_count - 1; bin++) push_beat(line, bin, bin_mean_re[line][bin], bin_mean_im[line][bin], 0, 1, 0);
      while (line_beats[line] != 0) @(posedge clk);
      fork
        begin
          wait_cycles(shift < 0 ? -shift : 0);
          push_beat(line, 31, bin_mean_re[line][31], bin_mean_im[line][31], 0, 1, 0);
        end
        begin
          wait_cycles(shift > 0 ? shift : 0);
          reg_check(16'h0100 + 4 * line);
        end
      join
      shift++;
    end
    while (line_beats[line] != 0) @(posedge clk);
    check_sweep_registers(line);
  endtask

  task automatic run_firmware();
    int writes = 120;
    void'($value$plusargs("writes=%d", writes));
    start_up();
    train_all();
    reg_write(16'h0004, 0);
    for (int line = 0; line < line_count; line++) choose_means(line, -6.0);
    samples_begin(SAMPLES_ASCENDING);

    // target words that the passes are reading, read back, and delay registers, all timed
    waits_timed = 1;
    for (int i = 0; i < writes; i++) begin
      int p = i % 4;
      int line = p;
      int word = $urandom_range(63);
      bridge_pause();
      reg_write(partition_address(p, 16'h400 + line * 64 + word), $urandom_range(16'hffff));
      if (i % 3 == 0) begin
        bridge_pause();
        reg_check(partition_address(p, 16'h400 + line * 64 + $urandom_range(63)));
      end
      if (i % 8 == 5) begin
        bridge_pause();
        reg_check(partition_address(p, i % candidates));
      end
    end
    waits_timed = 0;
    for (int w = 0; w < 16; w++) if (wait_histogram[w] != 0) $display("firmware: %0d TARGET accesses waited at least %0d cycles", wait_histogram[w], w);
    $display("firmware: %0d partition accesses timed, longest TARGET wait %0d to %0d cycles for a write and %0d to %0d for a read, bound %0d",
             waits_counted, wait_longest[1], wait_longest_most[1], wait_longest[0], wait_longest_most[0], candidates);
    if (wait_longest[0] == 0 && wait_longest[1] == 0) fail("no TARGET access was seen waiting for a slot of the pass");

    // sweeps whose score writes meet reads of the same word, from 20 cycles before the window end on
    begin
      int first_shifts[4] = '{-20, -10, SCORE_READ_MEETS - 4, SCORE_READ_MEETS + 6};
      for (int i = 0; i < partition_count; i++) timed_score_sweep(i * 8 + i, first_shifts[i]);
    end
    if (score_reads_met == 0) fail("no timed SCORE read met the write of its word");

    // BEST reads that meet the compares, in a second sweep at other phases of apb_clk too
    timed_best_sweep(15, -3);
    timed_best_sweep(15, -3);

    // the address map: unlisted addresses, ignored byte address bits, read-only registers
    reg_check(16'h001C);
    reg_check(16'h0180);
    reg_check(16'h0FFC);
    reg_check(16'h1400);
    reg_check(16'h7FFC);
    reg_write(16'h0020, 32'hffff_ffff);
    reg_write(16'h0000, 5);
    reg_write(16'h0018, 0);
    reg_check(16'h0000);
    reg_check(16'h0018);
    reg_write(16'h0008 | 2, 40);
    reg_check(16'h0008 | 1);
    reg_check(16'h0008 | 3);
    reg_write(partition_address(1, 16'h012), 3);
    reg_write(partition_address(1, 16'h013), 3);
    reg_write(partition_address(1, candidates), 3);
    reg_write(partition_address(1, 16'h7ff), 3);
    for (int word = 0; word < 16'h14; word++) reg_check(partition_address(1, word));
    reg_check(partition_address(1, 16'h7ff));
    reg_check(partition_address(1, 16'h3ff));
    reg_check(partition_address(1, 16'h600));

    // Coefficients at both limits: two lines of one partition whose samples
    // hold at +1000 and at -1000, trained with step 0 towards a target of 32767.
    // No coefficients within sat16 reach that output from such samples
    // (16 * 32768 * 1000 < 32767 * 16384), so each line's error keeps its sign
    // and its coefficients run into one limit; sweeps then check every
    // candidate's results on both lines.
    begin
      int sat_part = 2;
      int at_limit[2] = '{0, 0};
      teq_line_state state;
      samples_begin(SAMPLES_OFF);
      drain();
      reg_write(partition_address(sat_part, 16'h010), 0);
      for (int l = 5; l <= 6; l++) begin
        for (int i = 0; i < 64; i++) reg_write(partition_address(sat_part, 16'h400 + l * 64 + i), 32767);
        steady_value[sat_part * 8 + l] = l == 5 ? 1000 : -1000;
      end
      samples_begin(SAMPLES_ASCENDING);
      wait_cycles(90 * 352);
      for (int l = 5; l <= 6; l++) begin
        state = part[sat_part].states[l][0];
        for (int c = 0; c < candidates; c++) begin
          int count = 0;
          for (int k = 0; k < TAPS; k++) if (state.working[c][k] == (l == 5 ? 32767 : -32768)) count++;
          if (count == 0) fail($sformatf("candidate %0d of line %0d has no coefficient at its limit", c, sat_part * 8 + l));
          at_limit[l - 5] += count;
        end
      end
      $display("firmware: %0d coefficients at 32767 on line %0d, %0d at -32768 on line %0d", at_limit[0], sat_part * 8 + 5,
               at_limit[1], sat_part * 8 + 6);
      fork
        sweep_profiled(sat_part * 8 + 5, 30.0);
        sweep_profiled(sat_part * 8 + 6, 30.0);
      join
      steady_value.delete();
    end

    samples_begin(SAMPLES_OFF);
    drain();
    for (int p = 0; p < partition_count; p++)
      for (int word = 0; word < line_words; word++) reg_check(partition_address(p, 16'h400 + p * 64 + word));
    $display("firmware: %0d score reads met a score write (%0d of them timed), %0d BEST reads met a compare, widest model state count %0d",
             score_meetings + score_reads_met, score_reads_met, best_meetings,
             part[0].widest > part[1].widest ? part[0].widest : part[1].widest);
    report_results("firmware");
  endtask

  // 11: the running bit of BEST around the compare that sets DONE
  // One sweep per read. The last candidate's scored window ends while a read
  // of the line's BEST word is under way, and the read's sample cycle is
  // counted from the edge at which that window's last beat is transferred.
  // Cycles 0 to 8 must return the word from before the compare with bit 26
  // set, cycle 9 (the compare) and later the final word with it clear.
  localparam int COMPARE_CYCLE = 9;
  localparam int LAST_AIMED = COMPARE_CYCLE + 1;

  task automatic running_sweep(int line, int aim, output int sampled);
    real snr[MOST_CANDIDATES];
    int last = candidates - 1;
    int value;
    int word_before;
    int word_after;
    int expected;

    // on odd lines the last candidate also takes the best at its compare
    for (int c = 0; c < candidates; c++) snr[c] = 12.0 + 2.0 * ((3 * c + line) % candidates);
    if (line % 2 == 1) snr[last] = 40.0;

    start_sweep(line);
    while (selected_cand[line] != last) begin
      send_window(line, snr[selected_cand[line]]);
      send_window(line, snr[selected_cand[line]]);
      while (line_beats[line] != 0) @(posedge clk);
    end

    // the dropped window, then the scored one with its last beat timed against the read
    send_window(line, snr[last]);
    window_but_last_beat(line, snr[last]);
    timed_window_end(line, aim, 0, 16'h0100 + 4 * line, 0, value, sampled);

    if (best_changed[line] != window_closed[line])
      fail($sformatf("line %0d: the models did not change BEST at the last candidate's window end", line));
    if (!scores.done[line]) fail($sformatf("line %0d: the models did not finish the sweep", line));

    word_before = best_before[line];
    word_after = best_word(line);
    expected = sampled < COMPARE_CYCLE ? word_before : word_after;
    $display("running: BEST[%0d] sampled in cycle %0d after the last candidate's window end, read 0x%08x, before 0x%08x, after 0x%08x",
             line, sampled, value, word_before, word_after);
    if (value[26] != expected[26])
      fail($sformatf("BEST[%0d] read sampled %0d cycles after the last candidate's window end has running bit %0d, expected %0d (read 0x%08x, expected 0x%08x)",
                     line, sampled, value[26], expected[26], value, expected));
    if (((value ^ expected) & ~(1 << 26)) != 0)
      fail($sformatf("BEST[%0d] read sampled %0d cycles after the last candidate's window end returned 0x%08x, expected 0x%08x beside the running bit",
                     line, sampled, value, expected));
    check_sweep_registers(line);
  endtask

  // SWEEP writes and BEST reads that meet a window end or a compare
  // Line A's sweep is restarted by a SWEEP write timed against a scored window
  // end of line B, in another partition. A write sampled in cycle c (the third
  // clk edge after its take edge) is performed at the next edge and starts the
  // sweep at edge c + 2, so c = -1 meets B's window end (edge 1) and c = 7 B's
  // compare (edge 9). Every restart must read BEST[A] = 0x04100000 (running,
  // test 0, best 0). A's own scored window then ends while a read of BEST[A]
  // samples in the same cycle c. Up to cycle 8 it must return 0x04100000, and
  // from cycle 9 test 1 with candidate 0 as the best, 0x04500000 with its score.
  localparam int START_WORD = 32'h0410_0000;
  localparam int TEST_1_WORD = 32'h0450_0000;
  localparam int FIRST_MEETING = -1;

  task automatic meeting_sweeps();
    int a_line = 3;
    int b_line = 30;

    for (int aim = FIRST_MEETING; aim <= LAST_AIMED; aim++) begin
      int value;
      int sampled;
      int after;
      int expected;

      // B's dropped window, then the scored one whose end the write meets
      if (scores.done[b_line] || !scores.sweep_running(b_line)) start_sweep(b_line);
      send_window(b_line, 20.0);
      window_but_last_beat(b_line, 20.0);
      timed_window_end(b_line, aim, 1, 16'h000C, a_line, value, sampled);
      $display("running: SWEEP write of line %0d sampled in cycle %0d after the window end of line %0d", a_line, sampled, b_line);

      reg_read(16'h0100 + 4 * a_line, value);
      if (value != START_WORD)
        fail($sformatf("BEST[%0d] reads 0x%08x after a SWEEP write sampled in cycle %0d after the window end of line %0d, expected 0x%08x",
                       a_line, value, sampled, b_line, START_WORD));
      reg_check(16'h0100 + 4 * a_line);
      reg_check(16'h0100 + 4 * b_line);
      reg_check(16'h0010);

      // A's dropped window, then the scored one whose end the read meets
      send_window(a_line, 20.0);
      window_but_last_beat(a_line, 20.0);
      timed_window_end(a_line, aim, 0, 16'h0100 + 4 * a_line, 0, value, sampled);
      after = TEST_1_WORD | scores.score(a_line, 0);
      if (best_before[a_line] != START_WORD || best_word(a_line) != after)
        fail($sformatf("line %0d: the models hold BEST at 0x%08x before and 0x%08x after the window end, expected 0x%08x and 0x%08x",
                       a_line, best_before[a_line], best_word(a_line), START_WORD, after));
      expected = sampled < COMPARE_CYCLE ? START_WORD : after;
      $display("running: BEST[%0d] read sampled in cycle %0d after the window end of test 0, read 0x%08x, expected 0x%08x",
               a_line, sampled, value, expected);
      if (value != expected)
        fail($sformatf("BEST[%0d] read sampled in cycle %0d after the window end of test 0 returned 0x%08x, expected 0x%08x",
                       a_line, sampled, value, expected));
      check_sweep_registers(a_line);
    end
    $display("running: SWEEP writes and BEST reads in each of cycles %0d to %0d after a scored window end", FIRST_MEETING, LAST_AIMED);
  endtask

  // The sweep starts and reads that meet another line's window end, then one
  // sweep for each cycle from 0 to 10 with its read aimed at that cycle
  task automatic run_running();
    int sweeps = 0;
    start_up();
    reg_write(16'h0004, 0);
    for (int line = 0; line < line_count; line++) choose_means(line, -8.0);
    meeting_sweeps();

    for (int aim = 0; aim <= LAST_AIMED; aim++) begin
      int line = (5 * sweeps + 2) % LINES_ALL;
      int sampled;
      running_sweep(line, aim, sampled);
      sweeps++;
    end
    $display("running: %0d sweeps read BEST in each of cycles 0 to %0d after the last candidate's window end", sweeps, LAST_AIMED);
    report_results("running");
  endtask

  // 12: STALL of partition INFO, from a probe link held low
  // The checks of this run count their failures and go on, so that a design
  // without the bit shows every check it misses; the run fails at its end.
  int stall_errors = 0;

  task automatic stall_check(bit passed, string message);
    if (passed) return;
    $display("ERROR at cycle %0d: %s", cycle, message);
    stall_errors++;
  endtask

  task automatic read_stall(int p, output bit stall);
    int value;
    reg_read(partition_address(p, 16'h012), value);
    stall_check((value & 4'hf) == candidates,
                $sformatf("INFO of partition %0d reads %0d in bits 3:0, expected %0d candidates", p, value & 4'hf, candidates));
    stall_check((value & ~(32'h000f | (1 << STALL_BIT))) == 0,
                $sformatf("INFO of partition %0d reads 0x%04x, but only bits 8 and 3:0 are defined", p, value));
    stall = value[STALL_BIT];
  endtask

  task automatic expect_stall(int p, bit expected, string when);
    bit stall;
    read_stall(p, stall);
    stall_check(stall == expected, $sformatf("STALL of partition %0d reads %0d %s, expected %0d", p, stall, when, expected));
  endtask

  task automatic expect_stalls(int held, string when);
    for (int p = 0; p < partition_count; p++) expect_stall(p, p == held, when);
  endtask

  // Read until STALL of a partition sets, for at most limit cycles
  task automatic wait_stall(int p, int limit, string when);
    longint started = cycle;
    bit stall = 0;
    while (!stall && cycle < started + limit) read_stall(p, stall);
    stall_check(stall, $sformatf("STALL of partition %0d is still 0 %0d cycles after %s", p, cycle - started, when));
    if (stall) $display("stall: STALL of partition %0d read 1 %0d cycles after %s", p, cycle - started, when);
  endtask

  task automatic run_stall();
    int held = seed % PARTITIONS;
    int delays[MOST_CANDIDATES];
    int value;
    bit stall;
    int results;
    longint released;
    longint deadline;
    start_up();

    // registers beside INFO that its writes must leave alone
    for (int c = 0; c < candidates; c++) delays[c] = (7 * c + 3) % 64;
    configure_partition(held, 5, delays);
    set_train(held, 8'h5a);
    load_targets(held, 1, 4, 3000);

    // samples at saturation with every link free: passes under way do not set it
    samples_begin(SAMPLES_ASCENDING);
    wait_cycles(800);
    expect_stalls(-1, "with samples at saturation and every probe link free");

    // link held low until the bit sets, the other partitions clear
    probe_stall[held] = 1;
    wait_stall(held, 2000, "its probe link was held low");
    expect_stalls(held, $sformatf("while the probe link of partition %0d is held low", held));
    deadline = cycle + 1000;
    while (smp_ready !== 1'b0 && cycle < deadline) @(posedge clk);
    stall_check(smp_ready === 1'b0, $sformatf("smp_ready stayed high with the probe link of partition %0d held low", held));

    // a clear while the stall goes on does not take
    reg_write(partition_address(held, 16'h012), 1 << STALL_BIT);
    expect_stall(held, 1, "after a clear during a stall that goes on");

    // stall over: the bit holds, a write of 0 to bit 8 leaves it, a write of 1 clears it
    probe_stall[held] = 0;
    released = cycle;
    results = result_count[held];
    while (result_count[held] == results || cycle < released + 300) @(posedge clk);
    expect_stall(held, 1, "after the stall ended, before any clear");
    reg_write(partition_address(held, 16'h012), 16'hffff & ~(1 << STALL_BIT));
    expect_stall(held, 1, "after a write of 0xfeff to INFO");
    reg_write(partition_address(held, 16'h012), 1 << STALL_BIT);
    expect_stall(held, 0, "after a write of 0x0100 to INFO with the stall over");
    reg_write(partition_address(held, 16'h012), 16'hffff);
    expect_stalls(-1, $sformatf("after a write of 0xffff to INFO of partition %0d", held));
    for (int c = 0; c < candidates; c++) reg_check(partition_address(held, c));
    reg_check(partition_address(held, 16'h010));
    reg_check(partition_address(held, 16'h011));
    for (int i = 0; i < 4; i++) reg_check(partition_address(held, 16'h400 + 64 + i));
    reg_check(16'h0000);

    // rst_n in mid-stall, the link held through the reset and the clear
    probe_stall[held] = 1;
    wait_stall(held, 2000, "its probe link was held low again");
    wait_cycles(100);
    core_reset(3);
    reg_read(16'h0018, value);
    stall_check(!value[held], $sformatf("READY reads 0x%x right after rst_n, expected partition %0d still clearing", value, held));
    read_stall(held, stall);
    stall_check(!stall, $sformatf("STALL of partition %0d reads 1 in the first access after the clear that followed rst_n", held));
    $display("stall: the first INFO read after rst_n completed %0d cycles after the release", apb_finished - core_released);
    stall_check(apb_finished >= core_released + 512,
                $sformatf("the first INFO read after rst_n completed %0d cycles after the release, before the clear ended",
                          apb_finished - core_released));
    reg_read(16'h0018, value);
    stall_check(value[held], $sformatf("READY reads 0x%x after the first access to partition %0d, expected its clear done", value, held));
    for (int p = 0; p < partition_count; p++) if (p != held) expect_stall(p, 0, "after rst_n and the clear");
    wait_stall(held, 2000, "the clear ended with its probe link held low");

    probe_stall[held] = 0;
    samples_begin(SAMPLES_OFF);
    drain();
    reg_write(partition_address(held, 16'h012), 1 << STALL_BIT);
    expect_stalls(-1, "at the end of the run, after a clear");
    report_results("stall");
    if (stall_errors != 0) fail($sformatf("%0d STALL checks failed", stall_errors));
  endtask

  // STALL at the end of every run, in partitions whose probe link stayed high
  task automatic final_stall_check();
    int value;
    for (int p = 0; p < partition_count; p++) begin
      if (probe_link_held[p]) continue;
      reg_read(partition_address(p, 16'h012), value);
      if (value[STALL_BIT])
        fail($sformatf("STALL of partition %0d reads 1 at the end of run %s, whose probe link %0d stayed high", p, test_name, p));
    end
  endtask

  task automatic run_test();
    case (test_name)
      "workload": run_workload();
      "realrate": run_realrate();
      "latency": run_latency();
      "sweep": run_sweep();
      "precision": run_precision();
      "windows": run_windows();
      "backpressure": run_backpressure();
      "resets": run_resets();
      "order": run_order();
      "firmware": run_firmware();
      "running": run_running();
      "stall": run_stall();
      "lanes": run_lanes();
      default: fail($sformatf("no run named %s", test_name));
    endcase
  endtask
