// Four-state reset check: no control output of the top is unknown once reset has acted
`timescale 1ns/1ps
module teq_fourstate_tb;

  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_rst_n = 1'b0;

  always #4.3475 clk = ~clk;
  always #10 apb_clk = ~apb_clk;

  // inputs idle, data inputs left unknown on purpose
  logic        smp_valid = 1'b0;
  logic [4:0]  smp_line;
  logic [11:0] smp_data;
  logic        fft_valid = 1'b0;
  logic [15:0] fft_re;
  logic [15:0] fft_im;
  logic [4:0]  fft_bin;
  logic [4:0]  fft_line;
  logic        fft_first;
  logic        fft_last;
  logic [3:0]  prb_ready = 4'hF;
  logic [15:0] apb_addr;
  logic        apb_sel = 1'b0;
  logic        apb_enable = 1'b0;
  logic        apb_write;
  logic [31:0] apb_wdata;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [19:0] scan_in;

  wire        smp_ready;
  wire        fft_ready;
  wire [3:0]  prb_valid;
  wire [3:0]  prb_marker;
  wire [19:0] prb_data [4];
  wire [2:0]  prb_line [4];
  wire [3:0]  prb_cand [4];
  wire [1:0]  prb_mode [4];
  wire [31:0] apb_rdata;
  wire        apb_ready;
  wire        apb_slverr;
  wire [19:0] scan_out;

  teq_top dut (
    .clk (clk), .rst_n (rst_n),
    .smp_valid (smp_valid), .smp_ready (smp_ready), .smp_line (smp_line), .smp_data (smp_data),
    .fft_valid (fft_valid), .fft_ready (fft_ready), .fft_re (fft_re), .fft_im (fft_im),
    .fft_bin (fft_bin), .fft_line (fft_line), .fft_first (fft_first), .fft_last (fft_last),
    .prb0_valid (prb_valid[0]), .prb0_ready (prb_ready[0]), .prb0_data (prb_data[0]), .prb0_line (prb_line[0]),
    .prb0_cand (prb_cand[0]), .prb0_mode (prb_mode[0]), .prb0_marker (prb_marker[0]),
    .prb1_valid (prb_valid[1]), .prb1_ready (prb_ready[1]), .prb1_data (prb_data[1]), .prb1_line (prb_line[1]),
    .prb1_cand (prb_cand[1]), .prb1_mode (prb_mode[1]), .prb1_marker (prb_marker[1]),
    .prb2_valid (prb_valid[2]), .prb2_ready (prb_ready[2]), .prb2_data (prb_data[2]), .prb2_line (prb_line[2]),
    .prb2_cand (prb_cand[2]), .prb2_mode (prb_mode[2]), .prb2_marker (prb_marker[2]),
    .prb3_valid (prb_valid[3]), .prb3_ready (prb_ready[3]), .prb3_data (prb_data[3]), .prb3_line (prb_line[3]),
    .prb3_cand (prb_cand[3]), .prb3_mode (prb_mode[3]), .prb3_marker (prb_marker[3]),
    .apb_clk (apb_clk), .apb_rst_n (apb_rst_n), .apb_addr (apb_addr), .apb_sel (apb_sel),
    .apb_enable (apb_enable), .apb_write (apb_write), .apb_wdata (apb_wdata), .apb_rdata (apb_rdata),
    .apb_ready (apb_ready), .apb_slverr (apb_slverr),
    .scan_en (scan_en), .scan_mode (scan_mode), .scan_in (scan_in), .scan_out (scan_out)
  );

  wire [15:0] control = {smp_ready, fft_ready, prb_valid, prb_marker, apb_ready, apb_slverr, 4'b0};

  int unknown_cycles = 0;
  int checked_cycles = 0;

  // control outputs from the first edge after both resets are asserted
  initial begin
    #1;
    repeat (4) @(posedge apb_clk);
    repeat (700) begin
      @(negedge clk);
      checked_cycles++;
      if ($isunknown(control)) begin
        unknown_cycles++;
        if (unknown_cycles <= 5)
          $display("unknown control output at %0t: %b", $time, control);
      end
      if (checked_cycles == 20) begin
        rst_n = 1'b1;
        apb_rst_n = 1'b1;
      end
    end
    if (unknown_cycles == 0 && checked_cycles == 700)
      $display("FOURSTATE PASS: %0d cycles, no unknown control output", checked_cycles);
    else
      $error("FOURSTATE FAIL: %0d of %0d cycles had an unknown control output", unknown_cycles, checked_cycles);
    $finish;
  end

endmodule
