// Scan shift through every chain of the top netlist and its partitions
`timescale 1ns/1ps
module scan_shift_top_tb;

  localparam int CHAINS = 20;

  // both clocks in phase at 25 MHz, as the tester drives them
  logic clk = 1'b0;
  always #20 clk = ~clk;

  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  teq_top dut (
    .clk (clk), .rst_n (1'b1),
    .smp_valid (1'b0), .smp_ready (), .smp_line (5'd0), .smp_data (12'd0),
    .fft_valid (1'b0), .fft_ready (), .fft_re (16'd0), .fft_im (16'd0), .fft_bin (5'd0), .fft_line (5'd0),
    .fft_first (1'b0), .fft_last (1'b0),
    .prb0_valid (), .prb0_ready (1'b0), .prb0_data (), .prb0_line (), .prb0_cand (), .prb0_mode (), .prb0_marker (),
    .prb1_valid (), .prb1_ready (1'b0), .prb1_data (), .prb1_line (), .prb1_cand (), .prb1_mode (), .prb1_marker (),
    .prb2_valid (), .prb2_ready (1'b0), .prb2_data (), .prb2_line (), .prb2_cand (), .prb2_mode (), .prb2_marker (),
    .prb3_valid (), .prb3_ready (1'b0), .prb3_data (), .prb3_line (), .prb3_cand (), .prb3_mode (), .prb3_marker (),
    .apb_clk (clk), .apb_rst_n (1'b1), .apb_addr (16'd0), .apb_sel (1'b0), .apb_enable (1'b0), .apb_write (1'b0),
    .apb_wdata (32'd0), .apb_rdata (), .apb_ready (), .apb_slverr (),
    .scan_en (1'b1), .scan_mode (1'b1), .scan_in (scan_in), .scan_out (scan_out)
  );

  `include "scan_shift_check.svh"

endmodule
