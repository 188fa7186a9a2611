// Core half of the register bridge. A synchronized request starts one access
// on the register block with a core copy of the held fields, and the result is
// held for the acknowledge. A request that falls before the acknowledge (an
// APB reset) lets the access finish and drops its result.
module teq_apb_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // crossing
  input  logic        request,
  input  logic [15:2] held_addr,
  input  logic        held_write,
  input  logic [31:0] held_wdata,
  output logic        acknowledge,
  output logic [31:0] core_rdata,
  output logic        core_error,

  // register block
  output logic        access_start,
  output logic [15:2] access_addr,
  output logic        access_write,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata,
  input  logic        access_error
);

  logic request_sync;
  logic busy;
  logic abandon;
  logic begin_access;
  logic respond;

  teq_sync2 u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  assign begin_access = request_sync && !busy && !acknowledge;
  assign respond      = busy && access_done && request_sync && !abandon;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy         <= 1'b0;
      abandon      <= 1'b0;
      acknowledge  <= 1'b0;
      access_start <= 1'b0;
    end else begin
      access_start <= begin_access;
      if (begin_access) begin
        busy    <= 1'b1;
        abandon <= 1'b0;
      end else if (busy && access_done) begin
        busy    <= 1'b0;
      end else if (busy && !request_sync) begin
        abandon <= 1'b1;
      end
      if (respond) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // core copies of the held fields and the held result, no reset
  logic access_clock;
  logic result_clock;

  teq_clock_gate u_access_gate (
    .clk     (clk),
    .enable  (begin_access),
    .scan_en (scan_en),
    .gclk    (access_clock)
  );

  teq_clock_gate u_result_gate (
    .clk     (clk),
    .enable  (respond),
    .scan_en (scan_en),
    .gclk    (result_clock)
  );

  always_ff @(posedge access_clock) begin
    if (begin_access) begin
      access_addr  <= held_addr;
      access_write <= held_write;
      access_wdata <= held_wdata;
    end
  end

  always_ff @(posedge result_clock) begin
    if (respond) begin
      core_rdata <= access_rdata;
      core_error <= access_error;
    end
  end

endmodule
