// Configuration link of teq_partition alone, with response stalls
`timescale 1ns/1ps

module teq_partition_link_tb;

  localparam logic [10:0] STEP_ADDR   = 11'h010;
  localparam logic [10:0] TRAIN_ADDR  = 11'h011;
  localparam logic [10:0] INFO_ADDR   = 11'h012;
  localparam logic [10:0] TARGET_BASE = 11'h400;

  // Clock and reset
  real period_ns = 8.695;
  logic clk = 0;
  logic rst_n = 1;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Design ports
  logic        cfg_req_valid = 0;
  logic        cfg_req_ready;
  logic        cfg_req_write = 0;
  logic [10:0] cfg_req_addr = 0;
  logic [15:0] cfg_req_wdata = 0;
  logic        cfg_rsp_valid;
  logic        cfg_rsp_ready = 0;
  logic [15:0] cfg_rsp_rdata;
  logic        smp_ready;
  logic        prb_valid;
  logic [19:0] prb_data;
  logic [2:0]  prb_line;
  logic [3:0]  prb_cand;
  logic [1:0]  prb_mode;
  logic        prb_marker;
  logic        sel_ready;
  logic [3:0]  scan_out;

  teq_partition dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .smp_valid     (1'b0),
    .smp_ready     (smp_ready),
    .smp_line      (3'd0),
    .smp_data      (12'd0),
    .prb_valid     (prb_valid),
    .prb_ready     (1'b1),
    .prb_data      (prb_data),
    .prb_line      (prb_line),
    .prb_cand      (prb_cand),
    .prb_mode      (prb_mode),
    .prb_marker    (prb_marker),
    .sel_valid     (1'b0),
    .sel_ready     (sel_ready),
    .sel_line      (3'd0),
    .sel_cand      (4'd0),
    .sel_mode      (2'd0),
    .cfg_req_valid (cfg_req_valid),
    .cfg_req_ready (cfg_req_ready),
    .cfg_req_write (cfg_req_write),
    .cfg_req_addr  (cfg_req_addr),
    .cfg_req_wdata (cfg_req_wdata),
    .cfg_rsp_valid (cfg_rsp_valid),
    .cfg_rsp_ready (cfg_rsp_ready),
    .cfg_rsp_rdata (cfg_rsp_rdata),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (4'd0),
    .scan_out      (scan_out)
  );

  // Failure
  task automatic fail(string message);
    $display("ERROR at cycle %0d: %s", cycle, message);
    $display("BENCH FAIL");
    $fflush();
    $error("%s", message);
    $finish;
  endtask

  // Random numbers
  int seed = 1;
  int request_state;
  int link_state;
  int ready_state;

  function automatic int pick(ref int state, input int low, input int high);
    return low + int'($unsigned($random(state)) % (high - low + 1));
  endfunction

  // Register and memory model
  int candidates = 0;
  logic [5:0]  delay [16];
  logic [3:0]  step;
  logic [7:0]  train;
  logic [15:0] target [512];

  function automatic void model_reset();
    foreach (delay[c]) delay[c] = '0;
    step  = 4'd8;
    train = '0;
    foreach (target[a]) target[a] = '0;
  endfunction

  function automatic logic [15:0] model_read(logic [10:0] addr);
    if (addr[10:9] == 2'b10) return target[addr[8:0]];
    if (addr < 11'(candidates)) return 16'(delay[addr[3:0]]);
    if (addr == STEP_ADDR) return 16'(step);
    if (addr == TRAIN_ADDR) return 16'(train);
    if (addr == INFO_ADDR) return 16'(candidates);
    return '0;
  endfunction

  function automatic void model_write(logic [10:0] addr, logic [15:0] data);
    if (addr[10:9] == 2'b10) target[addr[8:0]] = data;
    else if (addr < 11'(candidates)) delay[addr[3:0]] = data[5:0];
    else if (addr == STEP_ADDR) step = data[3:0];
    else if (addr == TRAIN_ADDR) train = data[7:0];
  endfunction

  // Accesses waiting for the link, then for their responses
  typedef struct {
    bit          write;
    logic [10:0] addr;
    logic [15:0] data;
    bit          sets_candidates;
  } access_t;

  access_t pending [$];
  access_t expected [$];
  int requests = 0;
  int responses = 0;
  int held_responses = 0;

  // Response stalls
  bit stalls = 1;
  int stretch = 0;

  always @(posedge clk) begin
    if (!stalls) begin
      cfg_rsp_ready <= 1;
    end else if (stretch == 0) begin
      cfg_rsp_ready <= (pick(ready_state, 0, 99) < 35);
      stretch = pick(ready_state, 1, 20);
    end else begin
      stretch--;
    end
  end

  // Response link and data
  bit checking = 0;
  bit waiting = 0;
  logic [15:0] waiting_data;
  int silent_cycles = 0;

  always @(posedge clk) begin
    if (checking) begin
      if ($isunknown(cfg_rsp_valid)) fail("cfg_rsp_valid is unknown");
      if (waiting && cfg_rsp_valid !== 1'b1)
        fail("cfg_rsp_valid fell while cfg_rsp_ready was low");
      if (waiting && cfg_rsp_rdata !== waiting_data)
        fail($sformatf("cfg_rsp_rdata moved from 0x%h to 0x%h while cfg_rsp_ready was low", waiting_data, cfg_rsp_rdata));
      if (cfg_rsp_valid === 1'b1 && !cfg_rsp_ready && !waiting) held_responses++;

      if (cfg_rsp_valid === 1'b1 && cfg_rsp_ready) begin
        access_t head;
        if (expected.size() == 0) fail($sformatf("response 0x%h without a request", cfg_rsp_rdata));
        head = expected.pop_front();
        responses++;
        if (head.sets_candidates) begin
          candidates = int'(cfg_rsp_rdata);
        end else if (cfg_rsp_rdata !== head.data) begin
          fail($sformatf("%s of 0x%h answered 0x%h, expected 0x%h",
                         head.write ? "write" : "read", head.addr, cfg_rsp_rdata, head.data));
        end
      end

      silent_cycles = (expected.size() != 0 && cfg_rsp_valid !== 1'b1) ? silent_cycles + 1 : 0;
      if (silent_cycles > 100) fail($sformatf("no response to the request at 0x%h after 100 cycles", expected[0].addr));

      waiting = (cfg_rsp_valid === 1'b1) && !cfg_rsp_ready;
      waiting_data = cfg_rsp_rdata;
    end
  end

  // Request link
  //
  // The handshake is kept in a clocked process rather than in the main
  // thread. The simulators differ in whether a thread resumed at the clock
  // edge sees the design's registers before or after that edge.
  int idle_cycles = 0;

  always @(posedge clk) begin
    if (cfg_req_valid && cfg_req_ready === 1'b1) begin
      access_t entry;
      entry = pending.pop_front();
      if (entry.write) begin
        model_write(entry.addr, entry.data);
        entry.data = '0;
      end else begin
        entry.data = model_read(entry.addr);
      end
      expected.push_back(entry);
      requests++;
      idle_cycles = pick(link_state, 0, 3);
    end

    if (!cfg_req_valid || cfg_req_ready === 1'b1) begin
      if (pending.size() != 0 && idle_cycles == 0) begin
        cfg_req_valid <= 1;
        cfg_req_write <= pending[0].write;
        cfg_req_addr  <= pending[0].addr;
        cfg_req_wdata <= pending[0].data;
      end else begin
        cfg_req_valid <= 0;
        cfg_req_write <= 0;
        cfg_req_addr  <= 11'(pick(link_state, 0, 2047));
        cfg_req_wdata <= 16'(pick(link_state, 0, 65535));
        if (idle_cycles != 0) idle_cycles--;
      end
    end
  end

  function automatic void request(bit write, logic [10:0] addr, logic [15:0] data, bit sets_candidates = 0);
    access_t entry;
    entry.write = write;
    entry.addr  = addr;
    entry.data  = data;
    entry.sets_candidates = sets_candidates;
    pending.push_back(entry);
  endfunction

  function automatic void read(logic [10:0] addr);
    request(0, addr, '0);
  endfunction

  function automatic void write(logic [10:0] addr, logic [15:0] data);
    request(1, addr, data);
  endfunction

  task automatic drain();
    wait (pending.size() == 0 && expected.size() == 0);
    @(posedge clk);
  endtask

  // Reset, then the wait for the memory clear
  task automatic reset_partition();
    #(period_ns * 0.4);
    rst_n = 0;
    checking = 0;
    waiting = 0;
    model_reset();
    #(period_ns * 4);
    rst_n = 1;
    @(posedge clk);
    checking = 1;
    for (int wait_cycles = 0; cfg_req_ready !== 1'b1; wait_cycles++) begin
      if (cfg_rsp_valid !== 1'b0) fail("cfg_rsp_valid is not low during the clear");
      if (wait_cycles > 700) fail("cfg_req_ready still low 700 cycles after reset");
      @(posedge clk);
    end
  endtask

  // Reset values
  logic [10:0] written [$];

  function automatic void check_reset_values();
    for (int addr = 0; addr < 16; addr++) read(11'(addr));
    read(STEP_ADDR);
    read(TRAIN_ADDR);
    read(INFO_ADDR);
    for (int addr = 11'h013; addr < 11'h018; addr++) read(11'(addr));
    read(11'h3FF);
    read(11'h600);
    read(11'h7FF);
    foreach (written[i]) read(written[i]);
    for (int i = 0; i < 8; i++) read(TARGET_BASE + 11'(pick(request_state, 0, 511)));
  endfunction

  // Random accesses
  function automatic void random_access();
    logic [10:0] addr;
    int kind = pick(request_state, 0, 9);
    case (kind)
      0, 1, 2: addr = 11'(pick(request_state, 0, 15));
      3: addr = STEP_ADDR + 11'(pick(request_state, 0, 2));
      4: addr = 11'(pick(request_state, 0, 2047));
      5: addr = TARGET_BASE + 11'(pick(request_state, 0, 511));
      default: begin
        if (written.size() == 0) written.push_back(TARGET_BASE + 11'(pick(request_state, 0, 511)));
        addr = written[pick(request_state, 0, written.size() - 1)];
      end
    endcase
    if (pick(request_state, 0, 1)) begin
      write(addr, 16'(pick(request_state, 0, 65535)));
      if (addr[10:9] == 2'b10 && written.size() < 24) written.push_back(addr);
    end else begin
      read(addr);
    end
  endfunction

  // Watchdog
  always @(posedge clk) begin
    if (cycle > 40000) fail("watchdog: still running after 40000 cycles");
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    request_state = seed;
    link_state = seed + 1000;
    ready_state = seed + 2000;
    model_reset();

    reset_partition();
    request(0, INFO_ADDR, '0, 1);
    drain();
    if (candidates < 6 || candidates > 10) fail($sformatf("INFO reads %0d candidates, outside 6 to 10", candidates));
    check_reset_values();
    repeat (400) random_access();
    drain();

    // The reset returns the registers and clears the target memory.
    reset_partition();
    check_reset_values();
    repeat (100) random_access();
    drain();

    stalls = 0;
    repeat (40) @(posedge clk);
    if (requests != responses) fail($sformatf("%0d requests, %0d responses", requests, responses));
    $display("%0d requests, %0d responses held by cfg_rsp_ready low, %0d candidates", requests, held_responses, candidates);
    $display("BENCH PASS");
    $finish;
  end

endmodule
