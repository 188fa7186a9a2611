// APB half of the register bridge. We capture an access, hold it and raise
// the request, then complete the access once the synchronized acknowledge
// rises. A new request waits until the acknowledge is seen low.
// An access completes only while the core domain is out of reset, as a copy
// of rst_n that falls at once and rises through two apb_clk flops shows: an
// acknowledge still in the synchronizer when rst_n falls is then never used,
// the request stays high, and the core half performs the access again after
// its reset. That copy falls asynchronously, so apb_ready alone samples it:
// the request falls at the edge after apb_ready rises, and the response
// registers load whenever the acknowledge meets the request, from the core
// half's held result, so one register decides the completion for all of them.
module teq_apb_slave (
  input  logic        apb_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        core_up,
  input  logic [15:0] apb_addr,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  // crossing
  output logic        request,
  output logic [15:2] held_addr,
  output logic        held_write,
  output logic [31:0] held_wdata,
  input  logic        acknowledge,
  input  logic [31:0] core_rdata,
  input  logic        core_error
);

  logic acknowledge_sync;
  logic capture;
  logic complete;

  teq_sync2 u_acknowledge_sync (
    .clk   (apb_clk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // We capture in the setup or in any later cycle of the transfer, because a
  // setup phase can fall in reset or meet the acknowledge still high, and the
  // fields are stable until the transfer completes.
  assign capture  = apb_sel && !request && !apb_ready && !acknowledge_sync;
  assign complete = request && acknowledge_sync && core_up && apb_sel && apb_enable && !apb_ready;

  always_ff @(posedge apb_clk or negedge rst_n) begin
    if (!rst_n) begin
      request    <= 1'b0;
      apb_ready  <= 1'b0;
      apb_slverr <= 1'b0;
    end else begin
      if (capture) begin
        request <= 1'b1;
      end else if (apb_ready) begin
        request <= 1'b0;
      end
      apb_ready <= complete;
      if (request && acknowledge_sync) begin
        apb_slverr <= core_error;
      end
    end
  end

  // held fields, no reset
  always_ff @(posedge apb_clk) begin
    if (capture) begin
      held_addr  <= apb_addr[15:2];
      held_write <= apb_write;
      held_wdata <= apb_wdata;
    end
  end

  // read data, loaded while the synchronized acknowledge meets the request
  logic rdata_clock;

  teq_clock_gate u_rdata_gate (
    .clk     (apb_clk),
    .enable  (request && acknowledge_sync),
    .scan_en (scan_en),
    .gclk    (rdata_clock)
  );

  always_ff @(posedge rdata_clock) begin
    if (request && acknowledge_sync) begin
      apb_rdata <= core_rdata;
    end
  end

endmodule
