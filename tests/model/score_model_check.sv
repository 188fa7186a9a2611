// Self-check of the score unit reference model
module score_model_check;
  import teq_score_model_pkg::*;

  localparam int Candidates = 8;

  int passed = 0;
  int failed = 0;
  int corrupt = 0;

  function automatic void check(bit condition, string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endfunction

  function automatic void send_symbol(teq_score_model model, int line, int re[32], int im[32],
                                      bit first, bit last);
    for (int bin = 0; bin < 32; bin++)
      model.beat(line, bin, re[bin], im[bin], first, last);
  endfunction

  function automatic int issue_count(teq_score_model model, int line);
    int count = 0;
    foreach (model.issued[index])
      if (model.issued[index].line == line) count++;
    return count;
  endfunction

  // noiseless channel
  function automatic void noiseless_channel();
    teq_score_model model = new(Candidates);
    teq_bin_source source = new(11);
    real levels[6] = '{-40.0, -30.0, -20.0, -10.0, -3.0, 0.0};
    int re[32], im[32];
    int wrong;

    foreach (levels[index]) begin
      for (int k = 1; k <= 4; k++) begin
        model.set_window(k - 1);
        source.symbol(levels[index], 200.0, re, im);
        for (int symbol = 1; symbol <= (1 << k); symbol++)
          send_symbol(model, 0, re, im, symbol == 1, symbol == (1 << k));
        wrong = 0;
        for (int bin = 0; bin < 32; bin++)
          if (model.last_bits[0][bin] != 15 || model.last_float_bits[0][bin] != 15.0) wrong++;
        check(wrong == 0 && model.last_window_score[0] == 480,
              $sformatf("noiseless %0.0f dBFS k %0d: %0d bins off 15, score %0d",
                        levels[index], k, wrong, model.last_window_score[0]));
      end
    end
    check(model.order_error == 0 && model.windows_completed[0] == 24, "noiseless windows in order");
  endfunction

  // fixed against float bits, and the Welford mean against the exact mean
  function automatic void precision_sweep();
    teq_score_model model = new(Candidates);
    teq_bin_source source = new(23);
    int re[16][32], im[16][32];
    int gaps[2] = '{24, 0};
    int symbols, difference, worst, bin_total, window_bad;
    int sum_difference, sum_magnitude;
    int level_worst, level_bins;
    int level_sum, level_magnitude;
    int histogram[-15:15];
    int mean_windows, mean_bad, mean_tight, mean_loose;
    real exact, offset, deviation, error, worst_tight, worst_loose;
    real score_error, worst_score_error;

    worst = 0;
    bin_total = 0;
    sum_difference = 0;
    sum_magnitude = 0;
    worst_score_error = 0.0;
    worst_tight = 0.0;
    worst_loose = 0.0;
    mean_windows = 0;
    mean_bad = 0;
    mean_tight = 0;
    mean_loose = 0;
    foreach (histogram[index]) histogram[index] = 0;

    $display("level dBFS  bins   mean fixed-float  mean |diff|  worst |diff|");
    for (int level = -40; level <= 0; level += 5) begin
      level_worst = 0;
      level_bins = 0;
      level_sum = 0;
      level_magnitude = 0;
      for (int snr = 0; snr <= 60; snr += 5)
        foreach (gaps[gap_index])
          for (int k = 1; k <= 4; k++)
            for (int repeat_index = 0; repeat_index < 2; repeat_index++) begin
              model.set_gap(gaps[gap_index]);
              model.set_window(k - 1);
              symbols = 1 << k;
              for (int symbol = 0; symbol < symbols; symbol++) begin
                int symbol_re[32], symbol_im[32];
                source.symbol(real'(level), real'(snr), symbol_re, symbol_im);
                re[symbol] = symbol_re;
                im[symbol] = symbol_im;
                send_symbol(model, 9, symbol_re, symbol_im, symbol == 0, symbol == symbols - 1);
              end

              // bits per bin
              window_bad = 0;
              for (int bin = 0; bin < 32; bin++) begin
                difference = model.last_bits[9][bin] - int'(model.last_float_bits[9][bin]);
                histogram[difference]++;
                bin_total++;
                level_bins++;
                sum_difference += difference;
                level_sum += difference;
                if (difference < 0) difference = -difference;
                sum_magnitude += difference;
                level_magnitude += difference;
                if (difference > worst) worst = difference;
                if (difference > level_worst) level_worst = difference;
                if (difference > 1) window_bad++;
              end
              check(window_bad == 0,
                    $sformatf("%0d dBFS %0d dB k %0d gap %0d: %0d bins differ by more than 1",
                              level, snr, k, gaps[gap_index], window_bad));
              score_error = real'(model.last_window_score[9]) - model.last_float_score[9];
              if (score_error < 0.0) score_error = -score_error;
              if (score_error > worst_score_error) worst_score_error = score_error;

              // Welford mean, in steps of 1/16, within one step per symbol
              // wherever no sample lies more than 128 from the exact mean
              mean_windows++;
              for (int bin = 0; bin < 32; bin++)
                for (int part = 0; part < 2; part++) begin
                  exact = 0.0;
                  for (int symbol = 0; symbol < symbols; symbol++)
                    exact += real'(part == 0 ? re[symbol][bin] : im[symbol][bin]);
                  exact /= real'(symbols);
                  deviation = 0.0;
                  for (int symbol = 0; symbol < symbols; symbol++) begin
                    offset = real'(part == 0 ? re[symbol][bin] : im[symbol][bin]) - exact;
                    if (offset < 0.0) offset = -offset;
                    if (offset > deviation) deviation = offset;
                  end
                  error = real'(part == 0 ? model.mean_re(9, bin) : model.mean_im(9, bin))
                          - 16.0 * exact;
                  if (error < 0.0) error = -error;
                  error /= real'(symbols);
                  if (deviation <= 128.0) begin
                    mean_tight++;
                    if (error > worst_tight) worst_tight = error;
                    if (error > 1.0) mean_bad++;
                  end else begin
                    mean_loose++;
                    if (error > worst_loose) worst_loose = error;
                  end
                end
            end
      $display("%6d    %6d   %8.4f        %8.4f     %0d", level, level_bins,
               real'(level_sum) / real'(level_bins), real'(level_magnitude) / real'(level_bins),
               level_worst);
    end

    $display("all levels: %0d bins, mean fixed-float %0.4f, mean |diff| %0.4f, worst |diff| %0d",
             bin_total, real'(sum_difference) / real'(bin_total), real'(sum_magnitude) / real'(bin_total), worst);
    $display("fixed-float per bin: -1 %0d, 0 %0d, +1 %0d", histogram[-1], histogram[0], histogram[1]);
    $display("worst window score difference %0.0f of 480", worst_score_error);
    $display("Welford mean: %0d components with samples within 128 of the mean, worst error %0.3f/16 per symbol",
             mean_tight, worst_tight);
    $display("Welford mean: %0d other components, worst error %0.3f/16 per symbol", mean_loose, worst_loose);
    check(worst <= 1, "fixed bits within 1 of float bits on every bin");
    check(mean_tight > 0 && mean_bad == 0, "Welford mean within 1/16 per symbol of the exact mean");
    check(model.order_error == 0, "precision windows in order");
  endfunction

  // One sweep of a line as the demodulator would drive it. The first window
  // that starts after an issue goes at 60 dB, so a model that scored it would
  // pick the wrong candidate. Line other runs windows of its own in between.
  // Without start_mid_window the sweep has been started already, and seen is
  // the line's issue count from before that start.
  function automatic void run_sweep(teq_score_model model, teq_bin_source source, int line, int other,
                                    int snr_of[Candidates], bit start_mid_window, int seen,
                                    output int expected[Candidates], output int windows,
                                    output int repeats);
    int re[32], im[32];
    int count, snr, cand;
    bit fresh;

    foreach (expected[index]) expected[index] = -1;
    windows = 0;
    repeats = 0;
    if (start_mid_window) begin
      source.symbol(-20.0, 60.0, re, im);
      send_symbol(model, line, re, im, 1'b1, 1'b0);
      model.sweep_start(line);
      send_symbol(model, line, re, im, 1'b0, 1'b1);
      windows++;
    end

    while (!model.done[line] && windows < 100) begin
      count = issue_count(model, line);
      fresh = count != seen;
      seen = count;
      cand = model.selection_cand(line);
      snr = fresh ? 60 : snr_of[cand];
      for (int symbol = 1; symbol <= 2; symbol++) begin
        source.symbol(-20.0, real'(snr), re, im);
        send_symbol(model, line, re, im, symbol == 1, symbol == 2);
        source.symbol(-30.0, 20.0, re, im);
        send_symbol(model, other, re, im, symbol == 1, symbol == 2);
      end
      windows++;
      if (!fresh) begin
        if (expected[cand] != -1) repeats++;
        expected[cand] = model.last_window_score[line];
      end
    end
  endfunction

  function automatic int strict_best(int scores[Candidates]);
    int best = 0;
    for (int cand = 1; cand < Candidates; cand++)
      if (scores[cand] > scores[best]) best = cand;
    return best;
  endfunction

  function automatic bit selections_match(teq_score_model model, int line, int first_index, int chosen);
    int index = 0;
    for (int entry = first_index; entry < model.issued.size(); entry++) begin
      if (model.issued[entry].line != line) continue;
      if (index < Candidates) begin
        if (model.issued[entry].mode != 1 || model.issued[entry].cand != index) return 0;
      end else if (index == Candidates) begin
        if (model.issued[entry].mode != 2 || model.issued[entry].cand != chosen) return 0;
      end else begin
        return 0;
      end
      index++;
    end
    return index == Candidates + 1;
  endfunction

  // two sweeps of line 6, with line 20 running windows beside it
  function automatic void sweeps();
    teq_score_model model = new(Candidates);
    teq_bin_source source = new(37);
    int first_snr[Candidates] = '{15, 18, 21, 24, 27, 45, 33, 36};
    int second_snr[Candidates] = '{8, 10, 24, 14, 16, 18, 20, 22};
    int expected[Candidates];
    int windows, repeats, first_index, scored_before, wrong, first_best, intended, seen;

    model.set_window(0);

    // first sweep, started inside a window
    first_index = model.issued.size();
    scored_before = model.windows_scored[6];
    run_sweep(model, source, 6, 20, first_snr, 1'b1, issue_count(model, 6), expected, windows, repeats);
    intended = corrupt != 0 ? 4 : 5;
    check(strict_best(expected) == intended,
          $sformatf("first sweep: candidate %0d has the best window", intended));
    check(selections_match(model, 6, first_index, intended),
          "first sweep issues test 0 to 7, then the chosen candidate");
    check(windows == 1 + 2 * Candidates && repeats == 0
          && model.windows_scored[6] - scored_before == Candidates,
          $sformatf("first sweep: %0d windows, one under way and two per candidate", windows));
    wrong = 0;
    for (int cand = 0; cand < Candidates; cand++)
      if (model.score(6, cand) != expected[cand]) wrong++;
    check(wrong == 0, "first sweep: score memory holds the window after each dropped one");
    check(model.best_cand(6) == 5 && model.best_score(6) == expected[5], "first sweep: best score and candidate");
    check(model.done == 32'h0000_0040 && model.selection_mode(6) == 2 && !model.sweep_running(6),
          "first sweep: done bit of line 6 only");
    check(issue_count(model, 20) == 0 && model.score(20, 0) == -1 && model.windows_completed[20] > 0,
          "line 20 without sweep: windows dropped, nothing issued");
    first_best = model.best_score(6);

    // second sweep, started between windows, all scores below the first best
    model.clear_done(32'h0000_0040);
    first_index = model.issued.size();
    seen = issue_count(model, 6);
    model.sweep_start(6);
    check(model.best_score(6) == 0 && model.best_cand(6) == 0 && model.sweep_running(6)
          && model.best_register(6) == 32'h0410_0000,
          "sweep start clears the best and issues test 0");
    run_sweep(model, source, 6, 20, second_snr, 1'b0, seen, expected, windows, repeats);
    check(strict_best(expected) == 2, "second sweep: candidate 2 has the best window");
    check(selections_match(model, 6, first_index, 2),
          "second sweep issues test 0 to 7, then chosen 2");
    check(windows == 2 * Candidates && repeats == 0, $sformatf("second sweep: %0d windows, two per candidate", windows));
    check(model.best_cand(6) == 2 && model.best_score(6) == expected[2] && expected[2] < first_best,
          $sformatf("second sweep: best %0d (candidate %0d) below the first best %0d",
                    model.best_score(6), model.best_cand(6), first_best));
    check(model.order_error == 0, "sweep windows in order");
  endfunction

  // order errors stay with their own line
  function automatic void order_rules();
    teq_score_model model = new(Candidates);
    teq_bin_source source = new(41);
    int re[32], im[32];
    bit first, last;

    // line 3 skips bin 10 of its second symbol, line 4 goes on
    for (int symbol = 1; symbol <= 4; symbol++) begin
      first = symbol == 1;
      last = symbol == 4;
      source.symbol(-10.0, 40.0, re, im);
      if (symbol == 2) begin
        for (int bin = 0; bin < 32; bin++)
          if (bin != 10) model.beat(3, bin, re[bin], im[bin], first, last);
      end else begin
        send_symbol(model, 3, re, im, first, last);
      end
      send_symbol(model, 4, re, im, first, last);
    end
    check(model.order_error == 32'h0000_0008, $sformatf("skipped bin sets ORDER of line 3 only (%h)",
                                                        model.order_error));
    check(model.windows_completed[3] == 0 && model.windows_completed[4] == 1,
          "line 3 window dropped, line 4 window complete");

    // line 3 starts again with a new window
    model.clear_order(32'h0000_0008);
    for (int symbol = 1; symbol <= 4; symbol++) begin
      source.symbol(-10.0, 40.0, re, im);
      send_symbol(model, 3, re, im, symbol == 1, symbol == 4);
    end
    check(model.order_error == 0 && model.windows_completed[3] == 1, "line 3 in order again after fft_first");

    // line 7 opens a second window inside its first
    for (int symbol = 1; symbol <= 2; symbol++) begin
      source.symbol(-10.0, 40.0, re, im);
      send_symbol(model, 7, re, im, 1'b1, 1'b0);
    end
    check(model.order_error == 32'h0000_0080, "fft_first inside a window sets ORDER of line 7 only");
  endfunction

  initial begin
    if (!$value$plusargs("break=%d", corrupt)) corrupt = 0;
    noiseless_channel();
    precision_sweep();
    sweeps();
    order_rules();
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1);
    $finish;
  end

endmodule
