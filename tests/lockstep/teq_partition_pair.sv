// The current and the reference teq_partition in lockstep, under the name teq_partition
`timescale 1ns/1ps

module teq_partition #(
  parameter int CANDIDATES = 7
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [2:0]  smp_line,
  input  logic [11:0] smp_data,

  output logic        prb_valid,
  input  logic        prb_ready,
  output logic [19:0] prb_data,
  output logic [2:0]  prb_line,
  output logic [3:0]  prb_cand,
  output logic [1:0]  prb_mode,
  output logic        prb_marker,

  input  logic        sel_valid,
  output logic        sel_ready,
  input  logic [2:0]  sel_line,
  input  logic [3:0]  sel_cand,
  input  logic [1:0]  sel_mode,

  input  logic        cfg_req_valid,
  output logic        cfg_req_ready,
  input  logic        cfg_req_write,
  input  logic [10:0] cfg_req_addr,
  input  logic [15:0] cfg_req_wdata,
  output logic        cfg_rsp_valid,
  input  logic        cfg_rsp_ready,
  output logic [15:0] cfg_rsp_rdata,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // The current copy drives the ports.
  current_teq_partition #(
    .CANDIDATES (CANDIDATES)
  ) u_current (.*);

  logic        reference_smp_ready;
  logic        reference_prb_valid;
  logic [19:0] reference_prb_data;
  logic [2:0]  reference_prb_line;
  logic [3:0]  reference_prb_cand;
  logic [1:0]  reference_prb_mode;
  logic        reference_prb_marker;
  logic        reference_sel_ready;
  logic        reference_cfg_req_ready;
  logic        reference_cfg_rsp_valid;
  logic [15:0] reference_cfg_rsp_rdata;
  logic [3:0]  reference_scan_out;

  reference_teq_partition #(
    .CANDIDATES (CANDIDATES)
  ) u_reference (
    .*,
    .smp_ready     (reference_smp_ready),
    .prb_valid     (reference_prb_valid),
    .prb_data      (reference_prb_data),
    .prb_line      (reference_prb_line),
    .prb_cand      (reference_prb_cand),
    .prb_mode      (reference_prb_mode),
    .prb_marker    (reference_prb_marker),
    .sel_ready     (reference_sel_ready),
    .cfg_req_ready (reference_cfg_req_ready),
    .cfg_rsp_valid (reference_cfg_rsp_valid),
    .cfg_rsp_rdata (reference_cfg_rsp_rdata),
    .scan_out      (reference_scan_out)
  );

  `include "lockstep_compare.svh"

  // Every port, mid-cycle
  // Release 4.0 retimes the configuration request register and the probe
  // queue's bookkeeping but keeps every port, so nothing is masked here.
  longint clk_cycles = 0;

  always @(negedge clk) begin
    compare("clk", clk_cycles, "smp_ready", smp_ready, reference_smp_ready);
    compare("clk", clk_cycles, "prb_valid", prb_valid, reference_prb_valid);
    compare("clk", clk_cycles, "prb_data", prb_data, reference_prb_data);
    compare("clk", clk_cycles, "prb_line", prb_line, reference_prb_line);
    compare("clk", clk_cycles, "prb_cand", prb_cand, reference_prb_cand);
    compare("clk", clk_cycles, "prb_mode", prb_mode, reference_prb_mode);
    compare("clk", clk_cycles, "prb_marker", prb_marker, reference_prb_marker);
    compare("clk", clk_cycles, "sel_ready", sel_ready, reference_sel_ready);
    compare("clk", clk_cycles, "cfg_req_ready", cfg_req_ready, reference_cfg_req_ready);
    compare("clk", clk_cycles, "cfg_rsp_valid", cfg_rsp_valid, reference_cfg_rsp_valid);
    compare("clk", clk_cycles, "cfg_rsp_rdata", cfg_rsp_rdata, reference_cfg_rsp_rdata);
    compare("clk", clk_cycles, "scan_out", scan_out, reference_scan_out);
    clk_cycles++;
  end

  final begin
    report("teq_partition", $sformatf("%0d clk cycles", clk_cycles), clk_cycles == 0);
    $display("LOCKSTEP MASK none");
  end

endmodule
