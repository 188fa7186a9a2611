// Self-checking testbench of teq_top
`timescale 1ns/1ps

module teq_tb;
  import teq_model_pkg::*;
  import teq_score_model_pkg::*;

  localparam int MOST_CANDIDATES = 16;
`ifdef TEQ_CANDIDATES
  localparam int EXPECTED_CANDIDATES = `TEQ_CANDIDATES;
`else
  localparam int EXPECTED_CANDIDATES = 7;
`endif
  localparam int PARTITIONS = 4;
  // from INFO, read by start_up before any check
  int candidates = 0;
  localparam int LINES_ALL = 32;

  // INFO bits 7:4 in layout revision 5 (Interface document, section APB registers)
  localparam int LAYOUT_REVISION = 5;

  // STALL in partition INFO, release 3.1 on (Interface document, section Partition registers)
  localparam int STALL_BIT = 8;

  // Loop bounds are variables, since the simulator's compiler unrolls loops
  // of constant bounds together with the tasks inlined into them, and the
  // bench then took twenty minutes to build.
  int bin_count = 32;
  int line_count = LINES_ALL;
  int partition_count = PARTITIONS;
  int partition_lines = 8;
  int line_words = 64;

  // Sample stream shapes
  localparam int SAMPLES_OFF = 0;
  localparam int SAMPLES_ASCENDING = 1;
  localparam int SAMPLES_ROUNDS = 2;
  localparam int SAMPLES_EVEN = 3;
  localparam int SAMPLES_BURSTS = 4;

  // Cycles between two samples at the line rate (115 MHz / 276 kHz / 32)
  localparam real SAMPLE_SPACING = 115.0e6 / 276.0e3 / 32.0;

  typedef struct {
    int line;
    int bin;
    int re;
    int im;
    bit first;
    bit last;
    int gap;
  } beat_t;

  // Clocks and resets
  real period_ns = 8.695;
  logic clk = 0;
  logic apb_clk = 0;
  logic rst_n = 0;
  logic apb_rst_n = 0;
  longint cycle = 0;
  longint core_released = 0;
  bit core_in_reset = 1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // At 1 ps precision the clk half period rounds to 4.348 ns, so every clk
  // edge lies on a multiple of 4 ps. apb_clk edges lie 2 ps off that grid, so
  // no edge of one clock coincides with an edge of the other.
  initial begin
    #3.302;
    forever #10 apb_clk = ~apb_clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Design ports
  logic        smp_valid = 0;
  logic        smp_ready;
  logic [4:0]  smp_line = 0;
  logic [11:0] smp_data = 0;
  logic        fft_valid = 0;
  logic        fft_ready;
  logic [15:0] fft_re = 0;
  logic [15:0] fft_im = 0;
  logic [4:0]  fft_bin = 0;
  logic [4:0]  fft_line = 0;
  logic        fft_first = 0;
  logic        fft_last = 0;
  logic        prb_valid [PARTITIONS];
  logic        prb_ready [PARTITIONS] = '{default: 0};
  logic [19:0] prb_data [PARTITIONS];
  logic [2:0]  prb_line [PARTITIONS];
  logic [3:0]  prb_cand [PARTITIONS];
  logic [1:0]  prb_mode [PARTITIONS];
  logic        prb_marker [PARTITIONS];
  logic [15:0] apb_addr = 0;
  logic        apb_sel = 0;
  logic        apb_enable = 0;
  logic        apb_write = 0;
  logic [31:0] apb_wdata = 0;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  logic        scan_en = 0;
  logic        scan_mode = 0;
  logic [19:0] scan_in = 0;
  logic [19:0] scan_out;

  teq_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .smp_valid    (smp_valid),
    .smp_ready    (smp_ready),
    .smp_line     (smp_line),
    .smp_data     (smp_data),
    .fft_valid    (fft_valid),
    .fft_ready    (fft_ready),
    .fft_re       (fft_re),
    .fft_im       (fft_im),
    .fft_bin      (fft_bin),
    .fft_line     (fft_line),
    .fft_first    (fft_first),
    .fft_last     (fft_last),
    .prb0_valid   (prb_valid[0]),
    .prb0_ready   (prb_ready[0]),
    .prb0_data    (prb_data[0]),
    .prb0_line    (prb_line[0]),
    .prb0_cand    (prb_cand[0]),
    .prb0_mode    (prb_mode[0]),
    .prb0_marker  (prb_marker[0]),
    .prb1_valid   (prb_valid[1]),
    .prb1_ready   (prb_ready[1]),
    .prb1_data    (prb_data[1]),
    .prb1_line    (prb_line[1]),
    .prb1_cand    (prb_cand[1]),
    .prb1_mode    (prb_mode[1]),
    .prb1_marker  (prb_marker[1]),
    .prb2_valid   (prb_valid[2]),
    .prb2_ready   (prb_ready[2]),
    .prb2_data    (prb_data[2]),
    .prb2_line    (prb_line[2]),
    .prb2_cand    (prb_cand[2]),
    .prb2_mode    (prb_mode[2]),
    .prb2_marker  (prb_marker[2]),
    .prb3_valid   (prb_valid[3]),
    .prb3_ready   (prb_ready[3]),
    .prb3_data    (prb_data[3]),
    .prb3_line    (prb_line[3]),
    .prb3_cand    (prb_cand[3]),
    .prb3_mode    (prb_mode[3]),
    .prb3_marker  (prb_marker[3]),
    .apb_clk      (apb_clk),
    .apb_rst_n    (apb_rst_n),
    .apb_addr     (apb_addr),
    .apb_sel      (apb_sel),
    .apb_enable   (apb_enable),
    .apb_write    (apb_write),
    .apb_wdata    (apb_wdata),
    .apb_rdata    (apb_rdata),
    .apb_ready    (apb_ready),
    .apb_slverr   (apb_slverr),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Models
  teq_partition_model part [PARTITIONS];
  teq_score_model scores;
  int issued_seen = 0;
  int selected_mode [LINES_ALL] = '{default: 0};
  int selected_cand [LINES_ALL] = '{default: 0};
  int window_reg = 1;
  int gap_reg = 24;

  // Scores before the last beat of each window, for reads that meet a score write
  int score_before [LINES_ALL][MOST_CANDIDATES];
  longint score_changed [LINES_ALL][MOST_CANDIDATES];

  // BEST words before the last beat of each scored window, for reads that meet its compare
  int best_before [LINES_ALL];
  longint best_changed [LINES_ALL];

  // Run settings
  string test_name = "workload";
  int seed = 1;
  int probe_ready_pct [PARTITIONS] = '{default: 100};
  bit probe_stall [PARTITIONS] = '{default: 0};
  int sample_mode = SAMPLES_OFF;
  int sample_gap_pct = 0;
  int sample_amplitude = 2047;
  // lines whose samples all take one value, by line
  int steady_value [int];
  bit sample_shuffle = 0;
  int fft_gap_pct = 0;
  int apb_gap_max = 0;
  bit check_smp_ready = 0;

  // Counters and figures
  int sample_count = 0;
  int beat_count = 0;
  int result_count [PARTITIONS] = '{default: 0};
  int marker_seen [PARTITIONS] = '{default: 0};
  int apb_count = 0;
  int sweeps_running = 0;
  bit verbose = 0;
  bit measuring = 0;
  int measured_results [PARTITIONS] = '{default: 0};
  longint measured_first [PARTITIONS] = '{default: 0};
  longint measured_last [PARTITIONS] = '{default: 0};
  longint issue_cycle [LINES_ALL] = '{default: -1};
  bit issue_stalled [LINES_ALL] = '{default: 0};
  int latency_worst = -1;
  int latency_contended = -1;
  int latency_count = 0;
  int latency_histogram [64] = '{default: 0};
  int marker_order [PARTITIONS][$];
  longint result_delay_worst = 0;
  longint last_result [PARTITIONS] = '{default: 0};
  bit probe_link_held [PARTITIONS] = '{default: 0};

  // Results by partition and tags, and the last result and marker of each line
  int tagged_results [PARTITIONS][4][MOST_CANDIDATES];
  int line_results [LINES_ALL] = '{default: 0};
  longint line_result_cycle [LINES_ALL] = '{default: 0};
  longint marker_cycle [LINES_ALL] = '{default: 0};
  int marker_tags [LINES_ALL] = '{default: 0};
  int tags_before [LINES_ALL] = '{default: 0};
  bit marker_unanswered [LINES_ALL] = '{default: 0};

  // Failure

  task automatic fail(string message);
    $display("ERROR at cycle %0d: %s", cycle, message);
    $display("BENCH FAIL");
    $fflush();
    $error("%s", message);
    $finish;
  endtask

  task automatic check_text(string message);
    if (message != "") fail(message);
  endtask

  // Selections issued by the score unit go to the partition models
  function automatic void forward_issues(longint when);
    while (issued_seen < scores.issued.size()) begin
      teq_selection_t entry = scores.issued[issued_seen];
      issued_seen++;
      part[entry.line / 8].select(entry.line % 8, entry.mode, entry.cand);
      selected_mode[entry.line] = entry.mode;
      selected_cand[entry.line] = entry.cand;
      issue_cycle[entry.line] = when;
      issue_stalled[entry.line] = 0;
    end
  endfunction

  function automatic void models_reset();
    foreach (part[p]) part[p].reset();
    scores.reset();
    issued_seen = scores.issued.size();
    window_reg = 1;
    gap_reg = 24;
    foreach (score_changed[line, c]) begin
      score_changed[line][c] = -1000;
      score_before[line][c] = -1;
    end
    foreach (best_changed[line]) best_changed[line] = -1000;
    foreach (probe_link_held[p]) probe_link_held[p] = 0;
    foreach (issue_cycle[line]) begin
      issue_cycle[line] = -1;
      selected_mode[line] = 0;
      selected_cand[line] = 0;
      marker_tags[line] = 0;
      marker_unanswered[line] = 0;
    end
  endfunction

  // Core reset tracking
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_in_reset <= 1;
    end else if (core_in_reset) begin
      core_in_reset <= 0;
      core_released <= cycle;
    end
  end

  // Port rules in every cycle. A reset that was asserted from time zero is
  // not judged, since registers start unknown until its first clock edge.
  bit core_reset_edge = 0;
  bit apb_reset_edge = 0;

  always @(negedge rst_n) core_reset_edge = 1;
  always @(negedge apb_rst_n) apb_reset_edge = 1;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (core_reset_edge && smp_ready === 1'b1) fail("smp_ready is high while rst_n is asserted");
      if (core_reset_edge && fft_ready === 1'b1) fail("fft_ready is high while rst_n is asserted");
    end else if (!core_in_reset && cycle > core_released + 4) begin
      if (fft_ready !== 1'b1) fail("fft_ready is low while the core domain is out of reset");
      if (check_smp_ready && smp_ready !== 1'b1) fail("smp_ready fell although every round of samples fits the FIFOs");
    end
  end

  always @(posedge apb_clk) begin
    if (!apb_rst_n && apb_reset_edge && apb_ready === 1'b1) fail("apb_ready is high while apb_rst_n is asserted");
  end

  // Core release edge
  // fft_ready must rise with exactly the third clk edge after rst_n rises
  // (Interface document, section Resets), which a synchronizer stage short or
  // long would move by one edge.
  int release_edges = 0;
  bit release_pending = 0;

  always @(posedge rst_n) begin
    release_edges = 0;
    release_pending = 1;
  end

  always @(posedge clk) begin
    if (release_pending && rst_n === 1'b1) release_edges++;
  end

  always @(negedge clk) begin
    if (rst_n !== 1'b1) begin
      release_pending = 0;
    end else if (release_pending) begin
      if (fft_ready !== (release_edges >= 3))
        fail($sformatf("fft_ready is %b after %0d clk edges since rst_n rose, expected high from the third", fft_ready, release_edges));
      if (release_edges >= 3) release_pending = 0;
    end
  end

  // Sample driver
  int sample_next_line = 0;
  int sample_round [LINES_ALL];
  int sample_round_index = LINES_ALL;
  longint sample_start = 0;
  longint sample_number = 0;

  function automatic int next_line_of_round(bit shuffled);
    if (sample_round_index >= LINES_ALL) begin
      foreach (sample_round[i]) sample_round[i] = i;
      if (shuffled) sample_round.shuffle();
      sample_round_index = 0;
    end
    return sample_round[sample_round_index++];
  endfunction

  function automatic bit sample_due();
    real due;
    case (sample_mode)
      SAMPLES_EVEN: due = sample_start + sample_number * SAMPLE_SPACING;
      SAMPLES_BURSTS: due = sample_start + (sample_number / LINES_ALL) * SAMPLE_SPACING * LINES_ALL;
      default: due = 0;
    endcase
    return real'(cycle) >= due;
  endfunction

  task automatic samples_begin(int mode, int delay = 0);
    sample_mode = mode;
    sample_start = cycle + delay;
    sample_number = 0;
    sample_round_index = LINES_ALL;
    sample_next_line = 0;
  endtask

  always @(posedge clk) begin
    automatic bit loaded = smp_valid;
    if (smp_valid && smp_ready && rst_n) begin
      automatic int line = smp_line;
      part[line / 8].sample(line % 8, int'($signed(smp_data)), cycle);
      if (verbose) $display("%0d: sample line %0d data %0d", cycle, line, $signed(smp_data));
      sample_count++;
      loaded = 0;
    end
    if (!loaded) begin
      smp_valid <= 0;
      if (sample_mode != SAMPLES_OFF && sample_due() && $urandom_range(99) >= sample_gap_pct) begin
        automatic int line;
        case (sample_mode)
          SAMPLES_ASCENDING, SAMPLES_EVEN: begin
            line = sample_next_line;
            sample_next_line = (sample_next_line + 1) % LINES_ALL;
          end
          default: line = next_line_of_round(sample_shuffle);
        endcase
        smp_valid <= 1;
        smp_line <= line[4:0];
        if (steady_value.exists(line)) begin
          smp_data <= 12'(steady_value[line]);
        end else begin
          smp_data <= 12'($urandom_range(2 * sample_amplitude) - sample_amplitude);
        end
        sample_number++;
      end
    end
  end

  // FFT driver
  beat_t fft_queue[$];
  beat_t fft_on_port;
  int fft_wait = 0;
  int line_beats [LINES_ALL] = '{default: 0};
  longint window_closed [LINES_ALL] = '{default: -1000};
  realtime window_closed_time [LINES_ALL];

  task automatic fft_take(beat_t beat);
    int earlier[MOST_CANDIDATES];
    int best_earlier = best_word(beat.line);
    for (int c = 0; c < candidates; c++) earlier[c] = scores.score(beat.line, c);
    scores.beat(beat.line, beat.bin, beat.re, beat.im, beat.first, beat.last);
    for (int c = 0; c < candidates; c++) begin
      if (scores.score(beat.line, c) != earlier[c]) begin
        score_before[beat.line][c] = earlier[c];
        score_changed[beat.line][c] = cycle;
      end
    end
    forward_issues(cycle);
    if (best_word(beat.line) != best_earlier) begin
      best_before[beat.line] = best_earlier;
      best_changed[beat.line] = cycle;
    end
    beat_count++;
    line_beats[beat.line]--;
    if (beat.last && beat.bin == 31) begin
      window_closed[beat.line] = cycle;
      window_closed_time[beat.line] = $realtime;
    end
  endtask

  always @(posedge clk) begin
    automatic bit loaded = fft_valid;
    if (fft_valid && fft_ready && rst_n) begin
      fft_take(fft_on_port);
      loaded = 0;
    end
    if (!loaded) begin
      fft_valid <= 0;
      if (fft_queue.size() != 0) begin
        if (fft_wait < fft_queue[0].gap) begin
          fft_wait++;
        end else begin
          automatic beat_t beat = fft_queue.pop_front();
          fft_wait = 0;
          fft_on_port = beat;
          fft_valid <= 1;
          fft_line <= beat.line[4:0];
          fft_bin <= beat.bin[4:0];
          fft_re <= beat.re[15:0];
          fft_im <= beat.im[15:0];
          fft_first <= beat.first;
          fft_last <= beat.last;
        end
      end
    end
  end

  function automatic int beat_gap();
    return (fft_gap_pct > 0 && $urandom_range(99) < fft_gap_pct) ? $urandom_range(1, 3) : 0;
  endfunction

  function automatic void push_beat(int line, int bin, int re, int im, bit first, bit last, int gap);
    beat_t beat = '{line: line, bin: bin, re: re, im: im, first: first, last: last, gap: gap};
    fft_queue.push_back(beat);
    line_beats[line]++;
  endfunction

  // Probe monitors
  bit probe_held [PARTITIONS] = '{default: 0};
  logic [30:0] probe_beat [PARTITIONS];
  longint probe_seen [PARTITIONS] = '{default: 0};

  task automatic probe_take(int p);
    int line = p * 8 + int'(prb_line[p]);
    int data = int'(prb_data[p]);
    if (verbose) $display("%0d: probe %0d %s line %0d mode %0d cand %0d data %0d", cycle, p, prb_marker[p] ? "marker" : "result",
                          prb_line[p], prb_mode[p], prb_cand[p], signed20(data));
    if (prb_marker[p]) begin
      check_text(part[p].marker(prb_line[p], prb_mode[p], prb_cand[p], data));
      marker_seen[p]++;
      marker_order[p].push_back(prb_line[p]);
      tags_before[line] = marker_tags[line];
      marker_tags[line] = 16 * int'(prb_mode[p]) + int'(prb_cand[p]);
      marker_cycle[line] = cycle;
      marker_unanswered[line] = 1;
      if (issue_cycle[line] >= 0) begin
        int latency = int'(probe_seen[p] - 1 - issue_cycle[line] - 2);
        if (issue_stalled[line]) begin
          if (latency > latency_contended) latency_contended = latency;
        end else begin
          if (latency > latency_worst) latency_worst = latency;
          latency_histogram[latency < 0 ? 0 : latency > 63 ? 63 : latency]++;
          latency_count++;
        end
        issue_cycle[line] = -1;
      end
    end else begin
      longint started = part[p].samples.size() != 0 ? part[p].samples[0].start : cycle;
      check_text(part[p].result(prb_line[p], prb_mode[p], prb_cand[p], data, cycle));
      result_count[p]++;
      tagged_results[p][prb_mode[p]][prb_cand[p]]++;
      line_results[line]++;
      line_result_cycle[line] = cycle;
      if (marker_unanswered[line]) begin
        marker_unanswered[line] = 0;
        first_result_after_marker(line, cycle - marker_cycle[line], 16 * int'(prb_mode[p]) + int'(prb_cand[p]));
      end
      if (cycle - started > result_delay_worst) result_delay_worst = cycle - started;
      if (measuring) begin
        if (measured_results[p] == 0) measured_first[p] = cycle;
        measured_last[p] = cycle;
        measured_results[p]++;
      end
    end
  endtask

  always @(posedge clk) begin
    for (int p = 0; p < PARTITIONS; p++) begin
      automatic logic [30:0] beat = {prb_marker[p], prb_mode[p], prb_cand[p], prb_line[p], prb_data[p]};
      if (!rst_n || core_in_reset) begin
        probe_held[p] = 0;
      end else begin
        if (probe_held[p] && (prb_valid[p] !== 1'b1 || beat !== probe_beat[p]))
          fail($sformatf("probe %0d dropped or changed a beat before its transfer", p));
        if (prb_valid[p] === 1'b1 && !probe_held[p]) probe_seen[p] = cycle;
        if (prb_valid[p] === 1'b1 && !prb_ready[p]) begin
          for (int line = p * 8; line < p * 8 + 8; line++) if (issue_cycle[line] >= 0) issue_stalled[line] = 1;
        end
        if (prb_valid[p] === 1'b1 && prb_ready[p]) begin
          probe_take(p);
          probe_held[p] = 0;
        end else begin
          probe_held[p] = prb_valid[p] === 1'b1;
          probe_beat[p] = beat;
        end
      end
      prb_ready[p] <= !probe_stall[p] && $urandom_range(99) < probe_ready_pct[p];
    end
  end

  // Probe links seen low since the last core reset
  always @(posedge clk) begin
    for (int p = 0; p < PARTITIONS; p++)
      if (rst_n && !core_in_reset && prb_ready[p] !== 1'b1) probe_link_held[p] = 1;
  end

  // APB master
  int apb_read_value = 0;
  int score_meetings = 0;
  int core_resets = 0;
  int apb_resets = 0;
  longint apb_started = 0;
  longint apb_finished = 0;

  // Core sample of each access. The bridge takes an access at the apb_clk
  // edge that ends its setup phase, once the acknowledge of the one before
  // has fallen, and a register read returns the state after the third clk
  // edge that follows (Interface, APB registers). The APB master marks that
  // edge itself, since a monitor that samples apb_sel at the edge can see
  // the master's own assignment there in some simulators. Times rather than
  // cycle numbers are kept for the same reason.
  event setup_edge;
  realtime access_sampled = 0.0;
  realtime access_quiet = 0.0;
  realtime access_end = 0.0;
  realtime access_first_edge = 0.0;
  realtime ready_rose = 0.0;
  bit waits_timed = 0;
  bit access_edge_met = 0;
  realtime clk_edge_time = -1.0;
  realtime clk_period = 0.0;

  always @(posedge clk) begin
    clk_period = $realtime - clk_edge_time;
    clk_edge_time = $realtime;
  end

  always @(posedge apb_ready) ready_rose = $realtime;

  always @(setup_edge) begin
    fork
      begin
        automatic realtime taken = $realtime;
        automatic realtime quiet = taken - access_end;
        automatic bit met = clk_edge_time == taken;
        automatic realtime first;
        @(posedge clk);
        first = $realtime;
        if ($realtime == taken) met = 1;
        repeat (2) @(posedge clk);
        access_sampled = $realtime;
        access_edge_met = met;
        access_quiet = quiet;
        access_first_edge = first;
      end
    join_none
  end

  // APB master. Accesses queue up for one process, so each call site of the
  // register tasks stays small. An access is abandoned when apb_rst_n is
  // asserted before its transfer.
  typedef struct {
    bit write;
    int address;
    int data;
    int rdata;
    bit slverr;
    bit abandoned;
    bit reset_after_ready;
    longint started;
    longint finished;
  } apb_job_t;

  apb_job_t apb_jobs[$];
  apb_job_t apb_done;
  int apb_tickets = 0;
  int apb_served = 0;
  bit apb_abandoned = 0;

  // An access is performed once apb_ready has risen (Interface, Resets). When
  // rst_n falls in the cycle between that edge and the one at which the
  // transfer completes, the access came before the reset: a write is cleared
  // by it and a read returns the value from before it.
  bit apb_reset_after_ready = 0;
  bit ready_reset_seen = 0;
  int ready_resets = 0;
  int ready_reset_expected = 0;
  int ready_reset_mask = 0;

  initial begin
    forever begin
      apb_job_t job;
      while (apb_jobs.size() == 0) @(posedge apb_clk);
      job = apb_jobs[0];
      repeat (apb_gap_max > 0 ? $urandom_range(apb_gap_max) : 0) @(posedge apb_clk);
      while (!apb_rst_n) @(posedge apb_clk);
      @(posedge apb_clk);
      apb_sel <= 1;
      apb_enable <= 0;
      apb_write <= job.write;
      apb_addr <= job.address[15:0];
      apb_wdata <= job.data;
      ready_reset_seen = 0;
      job.started = cycle;
      @(posedge apb_clk);
      -> setup_edge;
      if (apb_rst_n) begin
        apb_enable <= 1;
        do @(posedge apb_clk); while (apb_ready !== 1'b1 && apb_rst_n);
      end
      job.abandoned = !apb_rst_n;
      job.reset_after_ready = ready_reset_seen;
      job.rdata = apb_rdata;
      job.slverr = apb_slverr;
      apb_sel <= 0;
      apb_enable <= 0;
      job.finished = cycle;
      access_end = $realtime;
      apb_count++;
      if (verbose) $display("%0d: APB %s 0x%04x 0x%08x -> 0x%08x %0d%s", cycle, job.write ? "write" : "read", job.address, job.data,
                            job.rdata, job.slverr, job.abandoned ? " abandoned" : "");
      void'(apb_jobs.pop_front());
      apb_done = job;
      apb_served++;
    end
  end

  task automatic apb_access(input bit write, input int address, input int data, output int rdata, output bit slverr);
    apb_job_t job = '{write: write, address: address, data: data, rdata: 0, slverr: 0, abandoned: 0, reset_after_ready: 0, started: 0, finished: 0};
    int ticket = apb_tickets++;
    apb_jobs.push_back(job);
    while (apb_served <= ticket) @(posedge apb_clk);
    rdata = apb_done.rdata;
    slverr = apb_done.slverr;
    apb_abandoned = apb_done.abandoned;
    apb_reset_after_ready = apb_done.reset_after_ready;
    apb_started = apb_done.started;
    apb_finished = apb_done.finished;
  endtask

  function automatic bit listed(int address);
    address &= 16'hfffc;
    return address <= 16'h0018 || (address >= 16'h0100 && address < 16'h0180)
        || (address >= 16'h1000 && address < 16'h1400) || address >= 16'h8000;
  endfunction

  function automatic int best_word(int line);
    bit running = selected_mode[line] == 1;
    return (scores.best_score(line) & 16'hffff) | (scores.best_cand(line) << 16)
         | (selected_mode[line] << 20) | (selected_cand[line] << 22) | (running << 26);
  endfunction

  function automatic int info_word();
    return (LAYOUT_REVISION << 4) | candidates;
  endfunction

  // Expected read data, with the bits that are defined
  function automatic void expected_read(int address, output int value, output int mask);
    int word = (address & 16'hffff) >> 2;
    value = 0;
    mask = 32'hffff_ffff;
    address &= 16'hfffc;
    if (address == 16'h0000) value = info_word();
    else if (address == 16'h0004) value = window_reg;
    else if (address == 16'h0008) value = gap_reg;
    else if (address == 16'h0010) value = scores.done;
    else if (address == 16'h0014) value = scores.order_error;
    else if (address == 16'h0018) value = 4'hf;
    else if (address >= 16'h0100 && address < 16'h0180) value = best_word((address - 16'h0100) >> 2);
    else if (address >= 16'h1000 && address < 16'h1400) begin
      int line = (word & 8'hff) >> 3;
      int low = (word & 7) * 2 < candidates ? scores.score(line, (word & 7) * 2) : -1;
      int high = (word & 7) * 2 + 1 < candidates ? scores.score(line, (word & 7) * 2 + 1) : -1;
      mask = 0;
      if (low >= 0) begin
        value |= low & 16'hffff;
        mask |= 32'h0000_ffff;
      end
      if (high >= 0) begin
        value |= (high & 16'hffff) << 16;
        mask |= 32'hffff_0000;
      end
    end else if (address >= 16'h8000) begin
      int p = (address - 16'h8000) >> 13;
      value = part[p].config_read(word & 11'h7ff);
    end
  endfunction

  // A score read that meets the score write may return either score; other
  // reads are exact. The write follows the window's last beat by a few cycles.
  function automatic void score_meeting(int address, ref int expected, ref int mask);
    int word = ((address & 16'hffff) >> 2) & 8'hff;
    address &= 16'hfffc;
    if (address < 16'h1000 || address >= 16'h1400) return;
    for (int half = 0; half < 2; half++) begin
      int line = word >> 3;
      int cand = (word & 7) * 2 + half;
      if (cand < candidates && score_changed[line][cand] >= apb_started - 16 && score_changed[line][cand] <= apb_finished) begin
        if (((apb_read_value >> (16 * half)) & 16'hffff) == (score_before[line][cand] & 16'hffff) && score_before[line][cand] >= 0)
          expected = (expected & ~(32'hffff << (16 * half))) | ((score_before[line][cand] & 16'hffff) << (16 * half));
        else if (score_before[line][cand] < 0)
          mask &= ~(32'hffff << (16 * half));
        score_meetings++;
      end
    end
  endfunction

  // A BEST read that meets the compare of its line's scored window returns
  // bits 26:0 whole from before the compare or whole from after it, since the
  // best, the selection and the running bit change at one edge.
  int best_meetings = 0;

  function automatic void best_meeting(int address, ref int expected, ref int mask);
    int line = ((address & 16'hffff) >> 2) & 31;
    address &= 16'hfffc;
    if (address < 16'h0100 || address >= 16'h0180) return;
    if (best_changed[line] < apb_started - 16 || best_changed[line] > apb_finished) return;
    if (((apb_read_value ^ best_before[line]) & mask) == 0) expected = best_before[line];
    best_meetings++;
  endfunction

  task automatic perform_read(int address, output int value);
    bit slverr;
    apb_access(0, address, 0, value, slverr);
    apb_read_value = value;
    if (apb_abandoned) return;
    if (waits_timed) partition_wait(address, 0);
    if (slverr !== !listed(address))
      fail($sformatf("APB read of 0x%04x: slverr %0d, expected %0d", address, slverr, !listed(address)));
  endtask

  // Read and compare with the models
  task automatic perform_check(int address);
    int value;
    int expected;
    int mask;
    perform_read(address, value);
    if (apb_abandoned) return;
    if (apb_reset_after_ready) begin
      expected = ready_reset_expected;
      mask = ready_reset_mask;
    end else begin
      expected_read(address, expected, mask);
    end
    score_meeting(address, expected, mask);
    best_meeting(address, expected, mask);
    if (((value ^ expected) & mask) != 0)
      fail($sformatf("APB read of 0x%04x returned 0x%08x, expected 0x%08x (mask 0x%08x)", address, value, expected, mask));
  endtask

  task automatic perform_write(int address, int data);
    bit slverr;
    int unused;
    int line = data & 31;

    // The sweep may issue its test 0 before the access completes, so the
    // models take it first. No beat of the line is in flight meanwhile.
    if ((address & 16'hfffc) == 16'h000C) begin
      if (line_beats[line] != 0) fail($sformatf("bench started a sweep of line %0d with beats in flight", line));
      scores.sweep_start(line);
      forward_issues(-1);
    end

    apb_access(1, address, data, unused, slverr);
    if (apb_abandoned) return;
    if (waits_timed) partition_wait(address, 1);
    // A write to a listed read-only register is taken as ignored, and its slverr is not judged.
    if (!listed(address) && slverr !== 1'b1)
      fail($sformatf("APB write of 0x%04x: slverr %0d, expected 1 for an unlisted address", address, slverr));
    if (listed(address) && address >= 16'h8000 && slverr !== 1'b0)
      fail($sformatf("APB write of 0x%04x: slverr %0d, expected 0", address, slverr));
    // performed before the reset that followed, which cleared it in the models too
    if (apb_reset_after_ready) return;
    address &= 16'hfffc;
    case (address)
      16'h0004: begin
        window_reg = data & 3;
        scores.set_window(window_reg);
      end
      16'h0008: begin
        gap_reg = data & 255;
        scores.set_gap(gap_reg);
      end
      16'h000C: begin
        if (line_beats[line] != 0) fail($sformatf("line %0d had beats queued during its sweep start", line));
      end
      16'h0010: scores.clear_done(data);
      16'h0014: scores.clear_order(data);
      default: begin
        if (address >= 16'h8000) begin
          int p = (address - 16'h8000) >> 13;
          check_text(part[p].config_write((address >> 2) & 11'h7ff, data & 16'hffff, apb_started, apb_finished));
        end
      end
    endcase
  endtask

  // Register accesses with their checks and model updates run in one
  // process, so that each call site of these tasks stays small.
  typedef struct {
    int kind;
    int address;
    int data;
    int value;
  } register_job_t;

  localparam int REGISTER_READ = 0;
  localparam int REGISTER_CHECK = 1;
  localparam int REGISTER_WRITE = 2;

  register_job_t register_jobs[$];
  register_job_t register_done;
  int register_tickets = 0;
  int register_served = 0;

  initial begin
    forever begin
      register_job_t job;
      while (register_jobs.size() == 0) @(posedge clk);
      job = register_jobs[0];
      case (job.kind)
        REGISTER_READ: perform_read(job.address, job.value);
        REGISTER_CHECK: perform_check(job.address);
        default: perform_write(job.address, job.data);
      endcase
      void'(register_jobs.pop_front());
      register_done = job;
      register_served++;
    end
  end

  task automatic register_access(int kind, int address, int data, output int value);
    register_job_t job = '{kind: kind, address: address, data: data, value: 0};
    int ticket = register_tickets++;
    register_jobs.push_back(job);
    while (register_served <= ticket) @(posedge clk);
    value = register_done.value;
  endtask

  task automatic reg_read(int address, output int value);
    register_access(REGISTER_READ, address, 0, value);
  endtask

  task automatic reg_check(int address);
    int value;
    register_access(REGISTER_CHECK, address, 0, value);
  endtask

  task automatic reg_write(int address, int data);
    int value;
    register_access(REGISTER_WRITE, address, data, value);
  endtask

  function automatic int partition_address(int p, int word);
    return 16'h8000 + 16'h2000 * p + 4 * word;
  endfunction

  // Resets. The models follow rst_n at its assertion; an APB access in
  // flight is left to its own task.
  // rst_n falls: an access whose apb_ready is already high was performed
  // before the reset, so its read value is taken from the models first
  function automatic void core_reset_falls();
    if (apb_ready === 1'b1 && apb_sel && apb_enable && apb_rst_n) begin
      ready_reset_seen = 1;
      ready_resets++;
      if (apb_jobs.size() != 0) expected_read(apb_jobs[0].address, ready_reset_expected, ready_reset_mask);
    end
    rst_n = 0;
  endfunction

  task automatic core_reset(int length);
    #(period_ns * ($urandom_range(10, 90) / 100.0));
    core_reset_falls();
    if (verbose) $display("%0d: rst_n asserted for %0d cycles", cycle, length);
    models_reset();
    #(period_ns * length);
    rst_n = 1;
    core_resets++;
  endtask

  task automatic apb_reset(int length);
    #(20.0 * ($urandom_range(10, 90) / 100.0));
    apb_rst_n = 0;
    #(20.0 * length);
    apb_rst_n = 1;
    apb_resets++;
  endtask

  task automatic both_resets();
    #(period_ns * ($urandom_range(10, 90) / 100.0));
    core_reset_falls();
    apb_rst_n = 0;
    models_reset();
    #(period_ns * 2);
    rst_n = 1;
    #(40.0 - period_ns * 2);
    apb_rst_n = 1;
    core_resets++;
    apb_resets++;
  endtask

  task automatic wait_ready();
    int value = 0;
    while (value != 4'hf) begin
      reg_read(16'h0018, value);
      if (!apb_abandoned && value != 4'hf && cycle > core_released + 700)
        fail($sformatf("READY is 0x%x %0d cycles after reset, expected 0xf", value, cycle - core_released));
    end
  endtask

  // Common sequences

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic start_up();
    int value;
    rst_n = 0;
    apb_rst_n = 0;
    wait_cycles(10);
    @(negedge clk);
    rst_n = 1;
    @(negedge apb_clk);
    apb_rst_n = 1;
    reg_read(16'h0018, value);
    while (value != 4'hf) begin
      if (cycle > core_released + 700) fail($sformatf("READY is 0x%x 700 cycles after reset, expected 0xf", value));
      reg_read(16'h0018, value);
    end
    // candidates per line, as the score unit and every partition see them,
    // and the layout revision above them
    reg_read(16'h0000, value);
    candidates = value & 4'hf;
    if (((value >> 4) & 4'hf) != LAYOUT_REVISION)
      fail($sformatf("INFO reads layout revision %0d in bits 7:4, expected %0d", (value >> 4) & 4'hf, LAYOUT_REVISION));
    if ((value >> 8) != 0) fail($sformatf("INFO reads 0x%08x, but bits 31:8 must read 0", value));
    for (int p = 0; p < partition_count; p++) begin
      int lanes;
      reg_read(partition_address(p, 16'h012), lanes);
      if ((lanes & 4'hf) != candidates)
        fail($sformatf("INFO reads %0d candidates per line at the top, but partition %0d has %0d lanes", candidates, p, lanes & 4'hf));
      if (lanes[STALL_BIT])
        fail($sformatf("STALL of partition %0d reads 1 after reset, expected 0", p));
      if ((lanes & ~(32'h000f | (1 << STALL_BIT))) != 0)
        fail($sformatf("INFO of partition %0d reads 0x%04x, but only bits 8 and 3:0 are defined", p, lanes));
    end
    if (candidates < 6 || candidates > 10) fail($sformatf("INFO reads %0d candidates, outside 6 to 10", candidates));
    // The count of the product that the bench was built for, so that a netlist of the other
    // product can't pass under it
    if (candidates != EXPECTED_CANDIDATES)
      fail($sformatf("INFO reads %0d candidates, but the bench was built for %0d", candidates, EXPECTED_CANDIDATES));
    scores = new(candidates);
    foreach (part[p]) part[p] = new(candidates, $sformatf("partition %0d", p));
    models_reset();
  endtask

  // Wait until every sample has its result and the FFT queue is empty
  task automatic drain(int limit = 20000);
    longint deadline = cycle + limit;
    bit busy = 1;
    while (busy) begin
      busy = fft_queue.size() != 0 || fft_valid || smp_valid;
      foreach (part[p]) if (part[p].samples.size() != 0) busy = 1;
      if (cycle > deadline) fail("the design did not drain its samples and beats");
      @(posedge clk);
    end
    wait_cycles(40);
    foreach (part[p]) check_text(part[p].drained());
  endtask

  // Partition set-up: delays, step and target words through APB
  task automatic configure_partition(int p, int step, int delays[MOST_CANDIDATES]);
    for (int c = 0; c < candidates; c++) reg_write(partition_address(p, c), delays[c]);
    reg_write(partition_address(p, 16'h010), step);
  endtask

  task automatic load_targets(int p, int line, int count, int amplitude);
    for (int i = 0; i < count; i++)
      reg_write(partition_address(p, 16'h400 + line * 64 + i), ($urandom_range(2 * amplitude) - amplitude) & 16'hffff);
  endtask

  task automatic set_train(int p, int bits);
    reg_write(partition_address(p, 16'h011), bits);
  endtask

  // Demodulator: one symbol of a line, bins of a steady mean and noise of a given SNR
  int bin_mean_re [LINES_ALL][32];
  int bin_mean_im [LINES_ALL][32];

  function automatic real gaussian();
    real u1 = (real'($urandom_range(1_000_000)) + 1.0) / 1_000_002.0;
    real u2 = real'($urandom_range(1_000_000)) / 1_000_001.0;
    return $sqrt(-2.0 * $ln(u1)) * $cos(6.283185307179586 * u2);
  endfunction

  function automatic void choose_means(int line, real level_dbfs);
    real amplitude = 32767.0 * (10.0 ** (level_dbfs / 20.0));
    for (int bin = 0; bin < bin_count; bin++) begin
      real angle = 6.283185307179586 * real'($urandom_range(999)) / 1000.0;
      bin_mean_re[line][bin] = int'(amplitude * $cos(angle) * 0.7);
      bin_mean_im[line][bin] = int'(amplitude * $sin(angle) * 0.7);
    end
  endfunction

  function automatic int clip16(real value);
    if (value > 32767.0) return 32767;
    if (value < -32768.0) return -32768;
    return int'(value);
  endfunction

  // Push one symbol once the line's previous one has left
  task automatic send_symbol(int line, bit first, bit last, real snr_db, bit back_to_back = 0, int gap_at = -1);
    real sigma = 0.0;
    real power = 0.0;
    for (int bin = 0; bin < bin_count; bin++) power += real'(bin_mean_re[line][bin]) ** 2 + real'(bin_mean_im[line][bin]) ** 2;
    sigma = $sqrt(power / 32.0 / 2.0 / (10.0 ** (snr_db / 10.0)));
    while (line_beats[line] != 0) @(posedge clk);
    for (int bin = 0; bin < bin_count; bin++) begin
      int re = clip16(real'(bin_mean_re[line][bin]) + sigma * gaussian());
      int im = clip16(real'(bin_mean_im[line][bin]) + sigma * gaussian());
      push_beat(line, bin, re, im, first, last, bin == gap_at ? 1 : back_to_back ? 0 : beat_gap());
    end
  endtask

  task automatic send_window(int line, real snr_db);
    int symbols = 1 << (window_reg + 1);
    for (int s = 0; s < symbols; s++) send_symbol(line, s == 0, s == symbols - 1, snr_db);
  endtask

  // Windows of a line until its sweep is done; the SNR follows the candidate under test
  task automatic demodulate(int line, real snr_of_cand[MOST_CANDIDATES], int most_windows = 40);
    int windows = 0;
    while (!scores.done[line]) begin
      send_window(line, snr_of_cand[selected_cand[line]]);
      windows++;
      if (windows > most_windows) fail($sformatf("the sweep of line %0d did not finish in %0d windows", line, most_windows));
    end
    while (line_beats[line] != 0) @(posedge clk);
  endtask

  task automatic start_sweep(int line);
    while (line_beats[line] != 0) @(posedge clk);
    reg_write(16'h000C, line);
  endtask

  // Settled reads of a line's results in the score unit
  task automatic check_sweep_registers(int line);
    while (cycle < window_closed[line] + 32) @(posedge clk);
    reg_check(16'h0100 + 4 * line);
    for (int word = 0; word < (candidates + 1) / 2; word++) reg_check(16'h1000 + 4 * (line * 8 + word));
  endtask

  // A scored window of a line but for its last beat, which is left to the caller
  task automatic window_but_last_beat(int line, real snr_db);
    int symbols = 1 << (window_reg + 1);
    for (int s = 0; s < symbols - 1; s++) send_symbol(line, s == 0, 0, snr_db);
    while (line_beats[line] != 0) @(posedge clk);
    for (int bin = 0; bin < bin_count - 1; bin++) push_beat(line, bin, bin_mean_re[line][bin], bin_mean_im[line][bin], 0, 1, 0);
    while (line_beats[line] != 0) @(posedge clk);
  endtask

  // First clk edge after a moment between edges
  function automatic realtime clk_edge_after(realtime moment);
    return clk_edge_time + $ceil((moment - clk_edge_time) / clk_period) * clk_period;
  endfunction

  // Last beat of a line's window and a register access, placed so that the
  // access samples (third clk edge after its take edge) a given number of
  // cycles after the edge that transfers the beat. Both leave from one apb_clk
  // edge. The APB master sees an access queued there at the next edge, sets it
  // up at the one after and takes it at the third. The beat is queued at a
  // falling clk edge, so the FFT driver loads it at the next rising edge and
  // it is transferred at the one after. Queued at rising edges, both went out
  // at that edge or the next, as the simulator chose which process to wake
  // first.
  task automatic timed_window_end(int line, int cycles, bit write, int address, int data, output int value, output int sampled);
    int apb_edges = 0;
    int falls;
    realtime queued;
    realtime take;
    realtime push;
    realtime first_fall;
    real offset;

    if (fft_queue.size() != 0 || fft_valid) fail($sformatf("a timed window end of line %0d found beats still queued", line));
    @(posedge apb_clk);
    queued = $realtime;
    first_fall = clk_edge_time + clk_period / 2.0;
    if (first_fall < queued) first_fall += clk_period;

    // a take edge on a clk edge can count either way, so the next one is used
    forever begin
      take = queued + 20.0 * (apb_edges + 3);
      offset = (take - clk_edge_time) / clk_period;
      offset -= $floor(offset);
      push = clk_edge_after(take) + (0.5 - cycles) * clk_period;
      if (push > first_fall - 0.001 && offset * clk_period > 0.001 && (1.0 - offset) * clk_period > 0.001) break;
      apb_edges++;
    end
    falls = int'((push - first_fall) / clk_period) + 1;

    fork
      begin
        repeat (falls) @(negedge clk);
        push_beat(line, 31, bin_mean_re[line][31], bin_mean_im[line][31], 0, 1, 0);
      end
      begin
        repeat (apb_edges) @(posedge apb_clk);
        if (write) reg_write(address, data);
        else reg_read(address, value);
      end
    join
    while (line_beats[line] != 0) @(posedge clk);

    // The acknowledge of the access before falls within three clk cycles of
    // its completion and crosses two apb_clk flops, so eight quiet apb_clk
    // cycles leave the setup edge as the edge that takes the access.
    if (access_edge_met) fail($sformatf("the setup edge of the access to 0x%04x met a clk edge", address));
    if (access_quiet < 8 * 20.0)
      fail($sformatf("the access to 0x%04x followed the access before it by %.1f ns only", address, access_quiet));
    sampled = int'((access_sampled - window_closed_time[line]) / clk_period);
    if (sampled != cycles)
      fail($sformatf("the access to 0x%04x sampled in cycle %0d after the window end of line %0d, aimed at cycle %0d",
                     address, sampled, line, cycles));
  endtask

  `include "teq_tb_top_tests.svh"
  `include "teq_tb_runs.svh"
  `include "teq_tb_lane_tests.svh"

  // Watchdog
  longint watchdog_cycles = 400000;

  always @(posedge clk) begin
    if (cycle > watchdog_cycles) fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, watchdog_cycles));
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", watchdog_cycles));
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    scores = new(candidates);
    foreach (part[p]) part[p] = new(candidates, $sformatf("partition %0d", p));
    models_reset();
    run_test();
    final_stall_check();
    $display("BENCH PASS");
    $finish;
  end

endmodule
