// Configuration slave
//
// One request is held at a time and answered with exactly one response. A
// register access completes in the cycle after the request is taken in. A
// target memory access waits until the pass leaves the memory free, and a
// read then waits two more cycles for the capture register.
module teq_config #(
  parameter int CANDIDATES = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       clear_done,
  input  logic                       stall_set,

  input  logic                       cfg_req_valid,
  output logic                       cfg_req_ready,
  input  logic                       cfg_req_write,
  input  logic [10:0]                cfg_req_addr,
  input  logic [15:0]                cfg_req_wdata,
  output logic                       cfg_rsp_valid,
  input  logic                       cfg_rsp_ready,
  output logic [15:0]                cfg_rsp_rdata,

  output logic                       target_valid,
  output logic                       target_write,
  output logic [8:0]                 target_addr,
  output logic [15:0]                target_wdata,
  input  logic                       target_grant,
  input  logic [15:0]                target_rdata,

  output logic [3:0]                 step,
  output logic [7:0]                 train,
  output logic [CANDIDATES-1:0][5:0] delay
);

  localparam logic [10:0] STEP_ADDR  = 11'h010;
  localparam logic [10:0] TRAIN_ADDR = 11'h011;
  localparam logic [10:0] INFO_ADDR  = 11'h012;

  logic        held;
  logic        req_write;
  logic [10:0] req_addr;
  logic [15:0] req_wdata;
  logic        read_wait1;
  logic        read_wait2;

  logic accept;
  logic is_target;
  logic reg_access;
  logic target_done;
  logic complete;
  logic held_next;
  logic rsp_next;

  assign accept      = cfg_req_valid && cfg_req_ready;
  assign is_target   = (req_addr[10:9] == 2'b10);
  assign reg_access  = held && !is_target;
  assign target_done = (target_grant && target_write) || read_wait2;
  assign complete    = reg_access || target_done;

  // request register
  // The gate opens whenever a request may be taken, since cfg_req_valid comes
  // from the port too late for a gate's enable. The register then holds the
  // bus of an idle cycle, which nothing reads until a request is held.
  logic req_clk;

  teq_clock_gate u_req_gate (
    .clk     (clk),
    .enable  (cfg_req_ready),
    .scan_en (scan_en),
    .gclk    (req_clk)
  );

  always_ff @(posedge req_clk) begin
    req_write <= cfg_req_write;
    req_addr  <= cfg_req_addr;
    req_wdata <= cfg_req_wdata;
  end

  // handshake
  assign held_next = accept || (held && !complete);
  assign rsp_next  = complete || (cfg_rsp_valid && !cfg_rsp_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held          <= 1'b0;
      read_wait1    <= 1'b0;
      read_wait2    <= 1'b0;
      cfg_rsp_valid <= 1'b0;
      cfg_req_ready <= 1'b0;
    end else begin
      held          <= held_next;
      read_wait1    <= target_grant && !target_write;
      read_wait2    <= read_wait1;
      cfg_rsp_valid <= rsp_next;
      cfg_req_ready <= clear_done && !held_next && !rsp_next;
    end
  end

  // target memory access
  assign target_valid = held && is_target && !read_wait1 && !read_wait2;
  assign target_write = req_write;
  assign target_addr  = req_addr[8:0];
  assign target_wdata = req_wdata;

  // register read
  logic [15:0] reg_rdata;
  logic        stall;

  always_comb begin
    reg_rdata = '0;
    for (int c = 0; c < CANDIDATES; c++) begin
      if (req_addr == 11'(c)) begin
        reg_rdata[5:0] = delay[c];
      end
    end
    if (req_addr == STEP_ADDR) begin
      reg_rdata[3:0] = step;
    end
    if (req_addr == TRAIN_ADDR) begin
      reg_rdata[7:0] = train;
    end
    if (req_addr == INFO_ADDR) begin
      reg_rdata[3:0] = 4'(CANDIDATES);
      reg_rdata[8]   = stall;
    end
  end

  // response data
  logic rsp_clk;

  teq_clock_gate u_rsp_gate (
    .clk     (clk),
    .enable  (complete),
    .scan_en (scan_en),
    .gclk    (rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    if (read_wait2) begin
      cfg_rsp_rdata <= target_rdata;
    end else if (complete) begin
      cfg_rsp_rdata <= req_write ? 16'd0 : reg_rdata;
    end
  end

  // registers
  logic reg_write;

  assign reg_write = reg_access && req_write;

  // probe stall, sticky until a write of one to INFO bit 8
  // A set in the cycle of the clear wins, so no stall cycle is lost.
  logic stall_clear;

  assign stall_clear = reg_write && (req_addr == INFO_ADDR) && req_wdata[8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stall <= 1'b0;
    end else begin
      stall <= stall_set || (stall && !stall_clear);
    end
  end

  for (genvar c = 0; c < CANDIDATES; c++) begin : g_delay
    logic       delay_clk;
    logic [5:0] value;

    teq_clock_gate u_gate (
      .clk     (clk),
      .enable  ((reg_write && (req_addr == 11'(c))) || !rst_n),
      .scan_en (scan_en),
      .gclk    (delay_clk)
    );

    always_ff @(posedge delay_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= req_wdata[5:0];
      end
    end

    assign delay[c] = value;
  end

  logic train_clk;

  teq_clock_gate u_train_gate (
    .clk     (clk),
    .enable  ((reg_write && (req_addr == TRAIN_ADDR)) || !rst_n),
    .scan_en (scan_en),
    .gclk    (train_clk)
  );

  // four flops do not pay for a gate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 4'd8;
    end else if (reg_write && (req_addr == STEP_ADDR)) begin
      step <= req_wdata[3:0];
    end
  end

  always_ff @(posedge train_clk or negedge rst_n) begin
    if (!rst_n) begin
      train <= '0;
    end else begin
      train <= req_wdata[7:0];
    end
  end

endmodule
