// Scan shift through every chain of the partition netlist
`timescale 1ns/1ps
module scan_shift_partition_tb;

  localparam int CHAINS = 4;

  logic clk = 1'b0;
  always #20 clk = ~clk;

  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  teq_partition dut (
    .clk (clk), .rst_n (1'b1),
    .smp_valid (1'b0), .smp_ready (), .smp_line (3'd0), .smp_data (12'd0),
    .prb_valid (), .prb_ready (1'b0), .prb_data (), .prb_line (), .prb_cand (), .prb_mode (), .prb_marker (),
    .sel_valid (1'b0), .sel_ready (), .sel_line (3'd0), .sel_cand (4'd0), .sel_mode (2'd0),
    .cfg_req_valid (1'b0), .cfg_req_ready (), .cfg_req_write (1'b0), .cfg_req_addr (11'd0), .cfg_req_wdata (16'd0),
    .cfg_rsp_valid (), .cfg_rsp_ready (1'b0), .cfg_rsp_rdata (),
    .scan_en (1'b1), .scan_mode (1'b1), .scan_in (scan_in), .scan_out (scan_out)
  );

  `include "scan_shift_check.svh"

endmodule
