// Random stimulus at every input port of teq_partition, for the lockstep pair
`timescale 1ns/1ps

module lockstep_partition_tb;

  localparam int CANDIDATES = 7;
  localparam int PHASE_CYCLES = 5000;

  int seed = 1;
  longint run_cycles = 200000;

  real period_ns = 8.695;
  logic clk = 0;
  longint cycle = 0;

  initial forever #(period_ns / 2.0) clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  // Design ports
  logic        rst_n = 0;
  logic        smp_valid = 0;
  logic        smp_ready;
  logic [2:0]  smp_line = 0;
  logic [11:0] smp_data = 0;
  logic        prb_valid;
  logic        prb_ready = 0;
  logic [19:0] prb_data;
  logic [2:0]  prb_line;
  logic [3:0]  prb_cand;
  logic [1:0]  prb_mode;
  logic        prb_marker;
  logic        sel_valid = 0;
  logic        sel_ready;
  logic [2:0]  sel_line = 0;
  logic [3:0]  sel_cand = 0;
  logic [1:0]  sel_mode = 0;
  logic        cfg_req_valid = 0;
  logic        cfg_req_ready;
  logic        cfg_req_write = 0;
  logic [10:0] cfg_req_addr = 0;
  logic [15:0] cfg_req_wdata = 0;
  logic        cfg_rsp_valid;
  logic        cfg_rsp_ready = 0;
  logic [15:0] cfg_rsp_rdata;
  logic        scan_en = 0;
  logic        scan_mode = 0;
  logic [3:0]  scan_in = 0;
  logic [3:0]  scan_out;

  teq_partition #(
    .CANDIDATES (CANDIDATES)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .smp_valid     (smp_valid),
    .smp_ready     (smp_ready),
    .smp_line      (smp_line),
    .smp_data      (smp_data),
    .prb_valid     (prb_valid),
    .prb_ready     (prb_ready),
    .prb_data      (prb_data),
    .prb_line      (prb_line),
    .prb_cand      (prb_cand),
    .prb_mode      (prb_mode),
    .prb_marker    (prb_marker),
    .sel_valid     (sel_valid),
    .sel_ready     (sel_ready),
    .sel_line      (sel_line),
    .sel_cand      (sel_cand),
    .sel_mode      (sel_mode),
    .cfg_req_valid (cfg_req_valid),
    .cfg_req_ready (cfg_req_ready),
    .cfg_req_write (cfg_req_write),
    .cfg_req_addr  (cfg_req_addr),
    .cfg_req_wdata (cfg_req_wdata),
    .cfg_rsp_valid (cfg_rsp_valid),
    .cfg_rsp_ready (cfg_rsp_ready),
    .cfg_rsp_rdata (cfg_rsp_rdata),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  function automatic bit chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  // Phases
  // Each phase draws its own rates and its own kind of back-pressure on the
  // probe and response links, long stalls included, which the top's slices
  // never apply.
  int sample_percent = 0;
  int select_percent = 0;
  int request_percent = 0;
  int probe_style = 0;
  int probe_percent = 0;
  int response_style = 0;
  int response_percent = 0;
  int reset_rate = 0;
  bit capture_mode = 0;
  int phases = 0;
  int capture_phases = 0;

  function automatic void new_phase();
    int rates [5] = '{0, 2, 5, 20, 100};
    int select_rates [5] = '{0, 0, 1, 2, 10};
    sample_percent = rates[$urandom_range(1, 4)];
    select_percent = select_rates[$urandom_range(4)];
    request_percent = rates[$urandom_range(4)];
    probe_style = $urandom_range(2);
    probe_percent = $urandom_range(100);
    response_style = $urandom_range(2);
    response_percent = $urandom_range(100);
    reset_rate = chance(60) ? 0 : $urandom_range(1, 3);
    capture_mode = chance(10);
    phases++;
  endfunction

  // Reset at the falling edge, and scan_mode between phases
  int resets = 0;
  int reset_hold = 0;

  always @(negedge clk) begin
    if (cycle == 10) begin
      rst_n = 1;
    end else if (reset_hold > 0) begin
      reset_hold--;
      if (reset_hold == 0) rst_n = 1;
    end else if (cycle > 10 && $urandom_range(PHASE_CYCLES - 1) < reset_rate) begin
      rst_n = 0;
      reset_hold = $urandom_range(2, 40);
      resets++;
    end
    if (cycle % PHASE_CYCLES == 0) begin
      scan_mode = capture_mode;
      capture_phases += capture_mode;
    end
  end

  // Scan data, never shifted since scan_en stays low
  always @(posedge clk) scan_in <= 4'($urandom);

  // Samples
  int samples = 0;

  always @(posedge clk) begin
    if (smp_valid && smp_ready === 1'b1) samples++;
    if (!smp_valid || smp_ready === 1'b1) begin
      smp_valid <= chance(sample_percent);
      smp_line  <= 3'($urandom);
      smp_data  <= 12'($urandom);
    end
  end

  // Selections as the score unit issues them: modes 0 to 2 and candidates
  // below CANDIDATES
  int selections [3] = '{default: 0};

  always @(posedge clk) begin
    if (sel_valid && sel_ready === 1'b1) selections[sel_mode]++;
    if (!sel_valid || sel_ready === 1'b1) begin
      sel_valid <= chance(select_percent);
      sel_line  <= 3'($urandom);
      sel_cand  <= 4'($urandom_range(CANDIDATES - 1));
      sel_mode  <= 2'($urandom_range(2));
    end
  end

  // Configuration requests across the whole address space, with data that
  // keeps most delays and steps small enough for the lanes to train
  localparam int KINDS = 5;
  int reads [KINDS] = '{default: 0};
  int writes [KINDS] = '{default: 0};
  int request_kind = 0;
  int responses = 0;

  function automatic void next_request();
    logic [10:0] addr;
    logic [15:0] data = 16'($urandom);
    case ($urandom_range(9))
      0, 1: begin
        request_kind = 0;
        addr = 11'($urandom_range(15));
        if (chance(80)) data[5:0] = 6'($urandom_range(12));
      end
      2, 3: begin
        request_kind = 1;
        addr = 11'h010 + 11'($urandom_range(2));
        if (addr == 11'h010 && chance(80)) data[3:0] = 4'($urandom_range(3, 9));
      end
      4, 5, 6, 7: begin
        request_kind = 2;
        addr = 11'h400 + 11'($urandom_range(511));
      end
      8: begin
        request_kind = 3;
        addr = 11'($urandom_range('h013, 'h3ff));
      end
      default: begin
        request_kind = 4;
        addr = 11'($urandom_range('h600, 'h7ff));
      end
    endcase
    cfg_req_valid <= 1;
    cfg_req_write <= chance(55);
    cfg_req_addr  <= addr;
    cfg_req_wdata <= data;
  endfunction

  always @(posedge clk) begin
    if (cfg_req_valid && cfg_req_ready === 1'b1) begin
      if (cfg_req_write) writes[request_kind]++;
      else reads[request_kind]++;
    end
    if (!cfg_req_valid || cfg_req_ready === 1'b1) begin
      if (chance(request_percent)) begin
        next_request();
      end else begin
        cfg_req_valid <= 0;
        cfg_req_write <= chance(50);
        cfg_req_addr  <= 11'($urandom);
        cfg_req_wdata <= 16'($urandom);
      end
    end
  end

  // Back-pressure on the probe and response links: always ready, ready at a
  // rate, or long stalls
  int results = 0;
  int markers = 0;
  int beats_by_mode [4] = '{default: 0};
  int probe_stall = 0;
  int response_stall = 0;

  function automatic bit ready_now(int style, int percent, ref int stall);
    case (style)
      0: return 1;
      1: return chance(percent);
      default: begin
        if (stall > 0) begin
          stall--;
          return 0;
        end
        if (chance(2)) stall = $urandom_range(20, 2000);
        return 1;
      end
    endcase
  endfunction

  always @(posedge clk) begin
    if (prb_valid === 1'b1 && prb_ready) begin
      if (prb_marker) markers++;
      else results++;
      beats_by_mode[prb_mode]++;
    end
    if (cfg_rsp_valid === 1'b1 && cfg_rsp_ready) responses++;
    prb_ready <= ready_now(probe_style, probe_percent, probe_stall);
    cfg_rsp_ready <= ready_now(response_style, response_percent, response_stall);
  end

  // Run
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", run_cycles));
    void'($urandom(seed));
    new_phase();
    while (cycle < run_cycles) begin
      @(posedge clk);
      if (cycle % PHASE_CYCLES == 0) new_phase();
    end
    $display("STIMULUS teq_partition: %0d cycles in %0d phases (%0d with scan_mode high), %0d samples, selections %0d bypass, %0d test, %0d chosen, %0d resets",
             cycle, phases, capture_phases, samples, selections[0], selections[1], selections[2], resets);
    $display("STIMULUS teq_partition: probe results %0d, markers %0d, beats by mode %0d %0d %0d %0d",
             results, markers, beats_by_mode[0], beats_by_mode[1], beats_by_mode[2], beats_by_mode[3]);
    $display("STIMULUS teq_partition: reads %0d DELAY, %0d STEP to INFO, %0d TARGET, %0d unlisted low, %0d unlisted high",
             reads[0], reads[1], reads[2], reads[3], reads[4]);
    $display("STIMULUS teq_partition: writes %0d DELAY, %0d STEP to INFO, %0d TARGET, %0d unlisted low, %0d unlisted high, %0d responses",
             writes[0], writes[1], writes[2], writes[3], writes[4], responses);
    $finish;
  end

endmodule
