// Bench of the APB bridge under rst_n falling at the edge that completes an
// access (Interface document, section Resets)
//
// rst_n reaches the APB half through a copy that falls at once, so when it
// falls in the sampling window of the completing apb_clk edge, each register
// of the APB half whose next value depends on that copy resolves on its own.
// A zero-delay simulation gives every register the same value of the copy,
// so this bench builds each mixture itself: it runs the access once with
// rst_n falling just after the edge and records the APB half's registers,
// then runs it with rst_n falling just before the edge, and after the edge
// gives each register in turn the value that it took with rst_n still high.
// It mixes request, apb_ready, apb_slverr and apb_rdata (all bits, none, or
// every other bit), for a write and for a read.
//
// Whatever the mixture, the outcome must be one of the two that the Interface
// allows: the transfer completes at the next edge with the response of the
// access, and the reset clears its write and it is not performed again; or
// the transfer does not complete then, and the access is performed again
// after the reset and completes with its own response. The next accesses
// then complete with their own responses.
//
// A second part measures the access timing over the phases between the
// clocks: the cycles from the setup phase to apb_ready on an idle bridge, and
// from the completing edge to the edge that takes the next access of a master
// that goes straight into its setup phase. Both ranges must equal the ones
// that the Interface gives for the clk period of the run (section Access
// timing), at their smallest and at their largest.
//
// This bench reaches inside the design, which the sign-off bench may not, so
// it is a bench of its own.
`timescale 1ns/1ps

module teq_bridge_split_tb;

`ifdef TEQ_CANDIDATES
  localparam int CANDIDATES = `TEQ_CANDIDATES;
`else
  localparam int CANDIDATES = 7;
`endif
  localparam int LAYOUT_REVISION = 5;
  localparam int INFO_WORD = CANDIDATES | (LAYOUT_REVISION << 4);

  localparam logic [15:0] INFO   = 16'h0000;
  localparam logic [15:0] WINDOW = 16'h0004;
  localparam logic [15:0] GAP    = 16'h0008;
  localparam logic [15:0] UNLISTED = 16'h001C;
  localparam int GAP_RESET = 24;

  // clocks as in the sign-off bench: apb_clk edges never meet clk edges
  real period_ns = 8.695;
  logic clk = 0;
  logic apb_clk = 0;
  logic rst_n = 0;
  logic apb_rst_n = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.302;
    forever #10 apb_clk = ~apb_clk;
  end

  logic [15:0] apb_addr = 0;
  logic        apb_sel = 0;
  logic        apb_enable = 0;
  logic        apb_write = 0;
  logic [31:0] apb_wdata = 0;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  logic        smp_ready;
  logic        fft_ready;
  logic [19:0] scan_out;
  logic [3:0]  prb_valid;
  logic [19:0] prb_data [4];
  logic [2:0]  prb_line [4];
  logic [3:0]  prb_cand [4];
  logic [1:0]  prb_mode [4];
  logic [3:0]  prb_marker;

  teq_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .smp_valid    (1'b0),
    .smp_ready    (smp_ready),
    .smp_line     (5'd0),
    .smp_data     (12'd0),
    .fft_valid    (1'b0),
    .fft_ready    (fft_ready),
    .fft_re       (16'd0),
    .fft_im       (16'd0),
    .fft_bin      (5'd0),
    .fft_line     (5'd0),
    .fft_first    (1'b0),
    .fft_last     (1'b0),
    .prb0_valid   (prb_valid[0]),
    .prb0_ready   (1'b1),
    .prb0_data    (prb_data[0]),
    .prb0_line    (prb_line[0]),
    .prb0_cand    (prb_cand[0]),
    .prb0_mode    (prb_mode[0]),
    .prb0_marker  (prb_marker[0]),
    .prb1_valid   (prb_valid[1]),
    .prb1_ready   (1'b1),
    .prb1_data    (prb_data[1]),
    .prb1_line    (prb_line[1]),
    .prb1_cand    (prb_cand[1]),
    .prb1_mode    (prb_mode[1]),
    .prb1_marker  (prb_marker[1]),
    .prb2_valid   (prb_valid[2]),
    .prb2_ready   (1'b1),
    .prb2_data    (prb_data[2]),
    .prb2_line    (prb_line[2]),
    .prb2_cand    (prb_cand[2]),
    .prb2_mode    (prb_mode[2]),
    .prb2_marker  (prb_marker[2]),
    .prb3_valid   (prb_valid[3]),
    .prb3_ready   (1'b1),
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
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (20'd0),
    .scan_out     (scan_out)
  );

  int failures = 0;
  string case_name = "start";

  task automatic fail(string message);
    $display("ERROR in %s: %s", case_name, message);
    failures++;
  endtask

  // APB master: one transfer, with the apb_clk edge at which it completed
  realtime completed_at = 0.0;

  task automatic transfer(input bit write, input logic [15:0] address, input int data, output int rdata, output bit slverr);
    int waited = 0;
    @(posedge apb_clk);
    apb_sel <= 1;
    apb_enable <= 0;
    apb_write <= write;
    apb_addr <= address;
    apb_wdata <= data;
    @(posedge apb_clk);
    apb_enable <= 1;
    do begin
      @(posedge apb_clk);
      waited++;
    end while (apb_ready !== 1'b1 && waited < 400);
    if (waited >= 400) fail($sformatf("the transfer to 0x%04x did not complete in 400 apb_clk cycles", address));
    completed_at = $realtime;
    rdata = apb_rdata;
    slverr = apb_slverr;
    apb_sel <= 0;
    apb_enable <= 0;
  endtask

  task automatic expect_read(logic [15:0] address, int expected, bit expected_slverr, string what);
    int value;
    bit slverr;
    transfer(0, address, 0, value, slverr);
    if (slverr !== expected_slverr)
      fail($sformatf("%s: read of 0x%04x gave slverr %0d, expected %0d", what, address, slverr, expected_slverr));
    if (!expected_slverr && value !== expected)
      fail($sformatf("%s: read of 0x%04x returned 0x%08x, expected 0x%08x", what, address, value, expected));
  endtask

  task automatic expect_write(logic [15:0] address, int data, string what);
    int value;
    bit slverr;
    transfer(1, address, data, value, slverr);
    if (slverr !== 1'b0) fail($sformatf("%s: write of 0x%04x gave slverr %0d, expected 0", what, address, slverr));
  endtask

  task automatic core_reset_quiet();
    rst_n = 0;
    repeat (3) @(posedge clk);
    #(period_ns / 2.0);
    rst_n = 1;
  endtask

  // The APB half's registers after the completing edge
  typedef struct {
    logic        request;
    logic        ready;
    logic        slverr;
    logic [31:0] rdata;
  } bridge_t;

  function automatic bridge_t bridge_now();
    return '{request: dut.u_apb_slave.request, ready: dut.u_apb_slave.apb_ready,
             slverr: dut.u_apb_slave.apb_slverr, rdata: dut.u_apb_slave.apb_rdata};
  endfunction

  // A mixture: which registers take their value from the run with rst_n still high
  typedef struct {
    bit request;
    bit ready;
    bit slverr;
    logic [31:0] rdata;
  } mix_t;

  bridge_t high;
  bit high_known = 0;

  // One case: the access (a write of GAP or a read of it), with rst_n falling
  // 0.5 ns after the completing edge (late) or 0.5 ns before it, and then the
  // mixture. The access before it is a read of an unlisted address, so the old
  // response (slverr 1) differs from the new one.
  task automatic run_case(bit write, bit late, mix_t mix, string name);
    localparam int OLD_GAP = 8'h5a;
    localparam int NEW_GAP = 8'ha3;
    int value;
    bit slverr;
    bit completed_early = 0;
    logic [31:0] mixed;
    realtime completing;
    case_name = name;

    expect_write(GAP, OLD_GAP, "setting GAP");
    expect_read(UNLISTED, 0, 1, "access before the case");
    repeat (12) @(posedge apb_clk);

    fork
      transfer(write, GAP, NEW_GAP, value, slverr);
      begin
        // The acknowledge meets the request at the edge after it leaves the
        // synchronizer: that edge completes the access.
        @(posedge dut.u_apb_slave.acknowledge_sync);
        completing = $realtime + 20.0;
        if (late) begin
          #(completing - $realtime + 0.25);
          high = bridge_now();
          high_known = 1;
          #0.25;
        end else begin
          #(completing - $realtime - 0.5);
        end
        rst_n = 0;
        if (!late) begin
          #0.75;
          if (!high_known) fail("no run with rst_n after the edge came first");
          if (mix.request) begin
            force dut.u_apb_slave.request = high.request;
            #0.01 release dut.u_apb_slave.request;
          end
          if (mix.ready) begin
            force dut.u_apb_slave.apb_ready = high.ready;
            #0.01 release dut.u_apb_slave.apb_ready;
          end
          if (mix.slverr) begin
            force dut.u_apb_slave.apb_slverr = high.slverr;
            #0.01 release dut.u_apb_slave.apb_slverr;
          end
          if (mix.rdata != 0) begin
            mixed = (high.rdata & mix.rdata) | (dut.u_apb_slave.apb_rdata & ~mix.rdata);
            force dut.u_apb_slave.apb_rdata = mixed;
            #0.01 release dut.u_apb_slave.apb_rdata;
          end
        end
        repeat (3) @(posedge clk);
        #(period_ns / 2.0);
        rst_n = 1;
      end
    join
    completed_early = completed_at < completing + 20.5;

    if (slverr !== 1'b0) fail($sformatf("the %s of GAP completed with slverr %0d, expected 0", write ? "write" : "read", slverr));
    if (!write) begin
      int expected = completed_early ? OLD_GAP : GAP_RESET;
      if (value !== expected)
        fail($sformatf("the read of GAP completed %s the reset with 0x%08x, expected 0x%08x",
                       completed_early ? "before" : "after", value, expected));
    end
    // the write is cleared by the reset if it completed before it, and
    // performed again otherwise
    repeat (20) @(posedge apb_clk);
    expect_read(INFO, INFO_WORD, 0, "next access");
    expect_read(GAP, (write && !completed_early) ? NEW_GAP : GAP_RESET, 0, "GAP after the reset");
    expect_write(WINDOW, 2, "next write");
    expect_read(WINDOW, 2, 0, "next read");
    expect_read(UNLISTED, 0, 1, "next unlisted read");
    expect_write(WINDOW, 1, "WINDOW back");
    $display("case %s: completed %s the reset", name, completed_early ? "before" : "after");
  endtask


  // Access timing. The edge that takes an access is the one at which the
  // request rises.
  realtime taken_at = 0.0;
  always @(posedge dut.u_apb_slave.request) taken_at = $realtime;

  // k-th clk edge after the take edge, clk period T: apb_ready is high after
  // 4 + floor((k - 1) T / 20) to 3 + ceil(k T / 20) cycles, and the next
  // access can be taken 3 + floor(2 T / 20) to 2 + ceil(3 T / 20) cycles
  // after the completing edge (Interface, section Access timing)
  task automatic access_timing(int accesses);
    int ready_low = 99, ready_high = 0, return_low = 99, return_high = 0, period_low = 99, period_high = 0;
    int expected_ready_low = 4 + int'($floor(4.0 * period_ns / 20.0));
    int expected_ready_high = 3 + int'($ceil(5.0 * period_ns / 20.0));
    int expected_return_low = 3 + int'($floor(2.0 * period_ns / 20.0));
    int expected_return_high = 2 + int'($ceil(3.0 * period_ns / 20.0));
    case_name = "access timing";
    for (int i = 0; i < accesses; i++) begin
      realtime setup;
      realtime ready;
      realtime completing;
      int cycles;
      // an idle bridge, and a setup phase at a phase of its own against clk
      repeat (8 + $urandom_range(0, 39)) @(posedge apb_clk);
      @(posedge apb_clk);
      setup = $realtime;
      apb_sel <= 1;
      apb_enable <= 0;
      apb_write <= 0;
      apb_addr <= INFO;
      @(posedge apb_clk);
      apb_enable <= 1;
      do @(posedge apb_clk); while (apb_ready !== 1'b1);
      completing = $realtime;
      ready = completing - 20.0;
      if (apb_rdata !== INFO_WORD || apb_slverr !== 1'b0) fail($sformatf("INFO read 0x%08x, slverr %0d", apb_rdata, apb_slverr));
      cycles = int'((ready - setup) / 20.0);
      if (cycles < ready_low) ready_low = cycles;
      if (cycles > ready_high) ready_high = cycles;
      // straight into the next setup phase
      apb_addr <= WINDOW;
      apb_enable <= 0;
      @(posedge apb_clk);
      apb_enable <= 1;
      do @(posedge apb_clk); while (apb_ready !== 1'b1);
      cycles = int'((taken_at - completing) / 20.0);
      if (taken_at <= completing) fail("the next access was taken before the completing edge");
      if (cycles < return_low) return_low = cycles;
      if (cycles > return_high) return_high = cycles;
      if (apb_rdata !== 1 || apb_slverr !== 1'b0) fail($sformatf("WINDOW read 0x%08x, slverr %0d", apb_rdata, apb_slverr));
      cycles = int'(($realtime - completing) / 20.0);
      if (cycles < period_low) period_low = cycles;
      if (cycles > period_high) period_high = cycles;
      apb_sel <= 0;
      apb_enable <= 0;
    end
    $display("access timing at %.3f ns: apb_ready high after %0d to %0d cycles (Interface: %0d to %0d), next access taken %0d to %0d cycles after the completing edge (Interface: %0d to %0d), %0d phases",
             period_ns, ready_low, ready_high, expected_ready_low, expected_ready_high, return_low, return_high,
             expected_return_low, expected_return_high, accesses);
    $display("access timing at %.3f ns: a read straight after another completed %0d to %0d cycles after it", period_ns, period_low, period_high);
    if (ready_low != expected_ready_low || ready_high != expected_ready_high)
      fail($sformatf("apb_ready was high after %0d to %0d cycles, the Interface gives %0d to %0d", ready_low, ready_high,
                     expected_ready_low, expected_ready_high));
    if (return_low != expected_return_low || return_high != expected_return_high)
      fail($sformatf("the next access was taken %0d to %0d cycles after the completing edge, the Interface gives %0d to %0d",
                     return_low, return_high, expected_return_low, expected_return_high));
  endtask

  mix_t none = '{request: 0, ready: 0, slverr: 0, rdata: 32'h0};

  initial begin
    string name;
    void'($value$plusargs("period_ns=%f", period_ns));
    #1;
    repeat (10) @(posedge clk);
    rst_n = 1;
    @(negedge apb_clk);
    apb_rst_n = 1;
    repeat (700) @(posedge clk);
    expect_read(INFO, INFO_WORD, 0, "first access");

    for (int write = 1; write >= 0; write--) begin
      high_known = 0;
      run_case(write, 1, none, $sformatf("%s, rst_n after the edge", write ? "write" : "read"));
      for (int m = 0; m < 24; m++) begin
        mix_t mix;
        mix.request = m[0];
        mix.ready   = m[1];
        mix.slverr  = m[2];
        mix.rdata   = (m / 8 == 0) ? 32'h0 : (m / 8 == 1) ? 32'hffff_ffff : 32'h5555_5555;
        name = $sformatf("%s, rst_n before the edge, from the run after it:%s%s%s%s", write ? "write" : "read",
                         mix.request ? " request" : "", mix.ready ? " apb_ready" : "", mix.slverr ? " apb_slverr" : "",
                         m / 8 == 0 ? "" : m / 8 == 1 ? " apb_rdata" : " every other bit of apb_rdata");
        run_case(write, 0, mix, name);
      end
    end

    access_timing(200);

    $display("bridge split: %0d cases and 200 timed accesses, %0d failures", 2 * 25, failures);
    if (failures == 0) $display("BENCH PASS");
    else begin
      $display("BENCH FAIL");
      $error("%0d failures", failures);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("ERROR: watchdog at 2 ms");
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

endmodule
