// Random stimulus at every input port of teq_top, for the lockstep pair
`timescale 1ns/1ps

module lockstep_top_tb;

  localparam int PARTITIONS = 4;
  localparam int LINES = 32;
  localparam int PHASE_CYCLES = 5000;

  int seed = 1;
  longint run_cycles = 150000;

  // Clocks as the bench has them: apb_clk edges stay off the clk edges
  real period_ns = 8.695;
  logic clk = 0;
  logic apb_clk = 0;
  longint cycle = 0;

  initial forever #(period_ns / 2.0) clk = ~clk;

  initial begin
    #3.302;
    forever #10 apb_clk = ~apb_clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Design ports
  logic        rst_n = 0;
  logic        apb_rst_n = 0;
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

  function automatic bit chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  // Phases
  // Each phase draws its own rates, so that the FIFOs fill, the probe links
  // stall for long stretches and the bridge sees both sparse and dense
  // accesses within one run.
  int sample_percent = 0;
  int fft_gap_percent = 0;
  int fft_broken_percent = 0;
  int probe_style [PARTITIONS];
  int probe_percent [PARTITIONS];
  int apb_gap_max = 0;
  int apb_chain_percent = 0;
  int core_reset_rate = 0;
  int apb_reset_rate = 0;
  bit capture_mode = 0;
  int phases = 0;
  int capture_phases = 0;

  function automatic void new_phase();
    int rates [5] = '{0, 5, 10, 20, 100};
    sample_percent = rates[$urandom_range(4)];
    fft_gap_percent = chance(50) ? 0 : $urandom_range(80);
    fft_broken_percent = chance(70) ? 0 : $urandom_range(1, 20);
    foreach (probe_style[p]) begin
      probe_style[p] = $urandom_range(2);
      probe_percent[p] = $urandom_range(100);
    end
    apb_gap_max = chance(30) ? 0 : $urandom_range(1, 40);
    apb_chain_percent = $urandom_range(100);
    core_reset_rate = chance(75) ? 0 : $urandom_range(1, 2);
    apb_reset_rate = chance(60) ? 0 : $urandom_range(1, 3);
    capture_mode = chance(10);
    phases++;
  endfunction

  // Resets
  // Both resets move at the falling edge of their own clock, half a cycle
  // away from every edge that samples them. scan_mode changes only between
  // phases and, while high, passes the resets around the synchronizers.
  int core_resets = 0;
  int apb_resets = 0;
  int core_hold = 0;
  int apb_hold = 0;

  always @(negedge clk) begin
    if (cycle == 10) begin
      rst_n = 1;
    end else if (core_hold > 0) begin
      core_hold--;
      if (core_hold == 0) rst_n = 1;
    end else if (cycle > 10 && $urandom_range(PHASE_CYCLES - 1) < core_reset_rate) begin
      rst_n = 0;
      core_hold = $urandom_range(2, 40);
      core_resets++;
    end
    if (cycle % PHASE_CYCLES == 0) begin
      scan_mode = capture_mode;
      capture_phases += capture_mode;
    end
  end

  always @(negedge apb_clk) begin
    if (cycle >= 10 && apb_resets == 0 && !apb_rst_n) begin
      apb_rst_n = 1;
    end else if (apb_hold > 0) begin
      apb_hold--;
      if (apb_hold == 0) apb_rst_n = 1;
    end else if (cycle > 10 && $urandom_range(PHASE_CYCLES - 1) < apb_reset_rate) begin
      apb_rst_n = 0;
      apb_hold = $urandom_range(2, 20);
      apb_resets++;
    end
  end

  // Scan data, never shifted since scan_en stays low
  always @(posedge clk) scan_in <= 20'($urandom);

  // Samples
  int samples = 0;

  always @(posedge clk) begin
    if (smp_valid && smp_ready === 1'b1) samples++;
    if (!smp_valid || smp_ready === 1'b1) begin
      smp_valid <= chance(sample_percent);
      smp_line  <= 5'($urandom);
      smp_data  <= 12'($urandom);
    end
  end

  // Lines that the FFT stream and the sweeps share most of the time
  int hot_lines [4];
  int window_symbols = 4;

  function automatic int pick_line();
    return chance(75) ? hot_lines[$urandom_range(3)] : $urandom_range(LINES - 1);
  endfunction

  // FFT bins: symbols of 32 beats in order, windows of window_symbols
  // symbols, a mean for each bin and a noise level for each window, and in
  // some phases a broken beat in some symbols
  int bin_mean_re [LINES][32];
  int bin_mean_im [LINES][32];
  int line_symbol [LINES];
  int line_noise [LINES];
  int beats = 0;
  int broken_beats = 0;
  int symbols = 0;

  typedef struct {
    bit [4:0]  line;
    bit [4:0]  bin;
    bit [15:0] re;
    bit [15:0] im;
    bit        first;
    bit        last;
  } beat_t;

  beat_t fft_queue [$];

  function automatic bit [15:0] clip16(int value);
    if (value > 32767) return 16'h7fff;
    if (value < -32768) return 16'h8000;
    return 16'(value);
  endfunction

  function automatic void queue_symbol();
    int line = pick_line();
    int number = line_symbol[line] + 1;
    int broken = chance(fft_broken_percent) ? $urandom_range(31) : -1;
    int noise;
    if (number == 1) begin
      int levels [5] = '{0, 8, 64, 512, 4096};
      line_noise[line] = levels[$urandom_range(4)];
    end
    noise = line_noise[line];
    for (int bin = 0; bin < 32; bin++) begin
      beat_t beat;
      beat.line  = 5'(line);
      beat.bin   = 5'(bin);
      beat.re    = clip16(bin_mean_re[line][bin] + (noise > 0 ? $urandom_range(2 * noise) - noise : 0));
      beat.im    = clip16(bin_mean_im[line][bin] + (noise > 0 ? $urandom_range(2 * noise) - noise : 0));
      beat.first = number == 1;
      beat.last  = number >= window_symbols;
      if (bin == broken) begin
        case ($urandom_range(3))
          0: beat.bin = 5'($urandom);
          1: beat.line = 5'($urandom);
          2: beat.first = !beat.first;
          default: beat.last = !beat.last;
        endcase
        broken_beats++;
      end
      fft_queue.push_back(beat);
    end
    line_symbol[line] = number >= window_symbols ? 0 : number;
    symbols++;
  endfunction

  always @(posedge clk) begin
    if (fft_valid && fft_ready === 1'b1) beats++;
    if (!fft_valid || fft_ready === 1'b1) begin
      if (fft_queue.size() == 0) queue_symbol();
      if (chance(fft_gap_percent)) begin
        fft_valid <= 0;
        fft_re <= 16'($urandom);
      end else begin
        beat_t beat;
        beat = fft_queue.pop_front();
        fft_valid <= 1;
        fft_line  <= beat.line;
        fft_bin   <= beat.bin;
        fft_re    <= beat.re;
        fft_im    <= beat.im;
        fft_first <= beat.first;
        fft_last  <= beat.last;
      end
    end
  end

  // The stream starts again after a core reset, since the score unit forgets
  // its open windows.
  always @(negedge rst_n) begin
    foreach (line_symbol[line]) line_symbol[line] = 0;
    window_symbols = 4;
  end

  // Probe back-pressure: always ready, ready at a rate, or long stalls
  int results [PARTITIONS] = '{default: 0};
  int markers [PARTITIONS] = '{default: 0};
  int beats_by_mode [4] = '{default: 0};
  int chosen_markers = 0;
  int stall [PARTITIONS] = '{default: 0};

  always @(posedge clk) begin
    for (int p = 0; p < PARTITIONS; p++) begin
      if (prb_valid[p] === 1'b1 && prb_ready[p]) begin
        if (prb_marker[p]) markers[p]++;
        else results[p]++;
        if (prb_marker[p] && prb_mode[p] == 2) chosen_markers++;
        beats_by_mode[prb_mode[p]]++;
      end
      case (probe_style[p])
        0: prb_ready[p] <= 1;
        1: prb_ready[p] <= chance(probe_percent[p]);
        default: begin
          if (stall[p] > 0) begin
            stall[p]--;
            prb_ready[p] <= 0;
          end else begin
            prb_ready[p] <= 1;
            if (chance(2)) stall[p] = $urandom_range(20, 2000);
          end
        end
      endcase
    end
  end

  // APB master
  // Addresses come from every part of the register map, unlisted ones
  // included, with random data. SWEEP writes name the hot lines most of the
  // time, and WINDOW writes mostly keep windows short, so that sweeps finish.
  localparam int KINDS = 6;
  int reads [KINDS] = '{default: 0};
  int writes [KINDS] = '{default: 0};
  int errors = 0;
  int abandoned = 0;
  int sweeps = 0;
  int done_seen = 0;
  int apb_wait = 0;
  bit apb_busy = 0;
  int apb_kind = 0;

  function automatic void next_access();
    int kind = $urandom_range(99);
    logic [15:0] addr;
    logic [31:0] data = $urandom;
    bit write = chance(45);
    if (kind < 20) begin
      apb_kind = 0;
      addr = 16'(4 * $urandom_range(7));
      if (write && addr == 16'h000C) data[4:0] = 5'(pick_line());
      if (write && addr == 16'h0004) data[1:0] = chance(80) ? 2'd0 : 2'($urandom);
      if (write && addr == 16'h0008 && chance(70)) data[7:0] = 8'($urandom_range(8, 60));
    end else if (kind < 35) begin
      apb_kind = 1;
      addr = 16'h0100 + 16'(4 * (chance(60) ? hot_lines[$urandom_range(3)] : $urandom_range(LINES - 1)));
    end else if (kind < 45) begin
      apb_kind = 2;
      addr = 16'h1000 + 16'(4 * $urandom_range(255));
    end else if (kind < 85) begin
      int word;
      apb_kind = 3;
      case ($urandom_range(9))
        0, 1, 2: word = $urandom_range(15);
        3, 4: word = 'h010 + $urandom_range(2);
        5: word = $urandom_range('h013, 'h3ff);
        6, 7, 8: word = 'h400 + $urandom_range(511);
        default: word = $urandom_range('h600, 'h7ff);
      endcase
      addr = 16'h8000 + 16'('h2000 * $urandom_range(3)) + 16'(4 * word);
      if (write && word < 16) data[5:0] = chance(70) ? 6'($urandom_range(12)) : 6'($urandom);
    end else if (kind < 95) begin
      apb_kind = 4;
      addr = 16'($urandom_range(16'h001c, 16'h7fff));
    end else begin
      apb_kind = 5;
      addr = 16'($urandom);
    end
    addr[1:0] = 2'($urandom);
    apb_addr  <= addr;
    apb_write <= write;
    apb_wdata <= data;
    apb_sel   <= 1;
    apb_enable <= 0;
  endfunction

  always @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      if (apb_busy) abandoned++;
      apb_busy = 0;
      apb_sel <= 0;
      apb_enable <= 0;
    end else if (apb_busy && !apb_enable) begin
      apb_enable <= 1;
    end else if (apb_busy && apb_ready === 1'b1) begin
      if (apb_write) writes[apb_kind]++;
      else reads[apb_kind]++;
      if (apb_slverr) errors++;
      if (apb_write && apb_kind == 0 && apb_addr[15:2] == 3) sweeps++;
      if (apb_write && apb_kind == 0 && apb_addr[15:2] == 1) window_symbols = 2 << apb_wdata[1:0];
      if (!apb_write && apb_kind == 0 && apb_addr[15:2] == 4 && apb_rdata != 0) done_seen++;
      apb_busy = 0;
      apb_sel <= 0;
      apb_enable <= 0;
      apb_wait = $urandom_range(apb_gap_max);
      if (chance(apb_chain_percent)) begin
        next_access();
        apb_busy = 1;
      end
    end else if (!apb_busy) begin
      if (apb_wait > 0) begin
        apb_wait--;
        apb_addr  <= 16'($urandom);
        apb_wdata <= $urandom;
        apb_write <= chance(50);
      end else begin
        next_access();
        apb_busy = 1;
      end
    end
  end

  // Run
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", run_cycles));
    void'($urandom(seed));
    foreach (hot_lines[i]) hot_lines[i] = $urandom_range(LINES - 1);
    foreach (bin_mean_re[line, bin]) begin
      bin_mean_re[line][bin] = $urandom_range(16000) - 8000;
      bin_mean_im[line][bin] = $urandom_range(16000) - 8000;
    end
    foreach (line_symbol[line]) line_symbol[line] = 0;
    new_phase();
    while (cycle < run_cycles) begin
      @(posedge clk);
      if (cycle % PHASE_CYCLES == 0) begin
        new_phase();
        if (chance(30)) hot_lines[$urandom_range(3)] = $urandom_range(LINES - 1);
      end
    end
    $display("STIMULUS teq_top: %0d cycles in %0d phases (%0d with scan_mode high), %0d samples, %0d beats in %0d symbols, %0d of them broken",
             cycle, phases, capture_phases, samples, beats, symbols, broken_beats);
    $display("STIMULUS teq_top: probe results %0d %0d %0d %0d, markers %0d %0d %0d %0d (%0d chosen), beats by mode %0d %0d %0d %0d",
             results[0], results[1], results[2], results[3], markers[0], markers[1], markers[2], markers[3], chosen_markers,
             beats_by_mode[0], beats_by_mode[1], beats_by_mode[2], beats_by_mode[3]);
    $display("STIMULUS teq_top: APB reads %0d local, %0d BEST, %0d SCORE, %0d partition, %0d below 0x8000, %0d anywhere",
             reads[0], reads[1], reads[2], reads[3], reads[4], reads[5]);
    $display("STIMULUS teq_top: APB writes %0d local, %0d BEST, %0d SCORE, %0d partition, %0d below 0x8000, %0d anywhere",
             writes[0], writes[1], writes[2], writes[3], writes[4], writes[5]);
    $display("STIMULUS teq_top: %0d errors, %0d abandoned, %0d sweeps started, %0d DONE reads not 0, %0d core and %0d APB resets",
             errors, abandoned, sweeps, done_seen, core_resets, apb_resets);
    $finish;
  end

endmodule
