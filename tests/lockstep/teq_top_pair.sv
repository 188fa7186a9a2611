// The current and the reference teq_top in lockstep, under the name teq_top
`timescale 1ns/1ps

module teq_top #(
  parameter int CANDIDATES = 7
) (
  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [4:0]  smp_line,
  input  logic [11:0] smp_data,

  input  logic        fft_valid,
  output logic        fft_ready,
  input  logic [15:0] fft_re,
  input  logic [15:0] fft_im,
  input  logic [4:0]  fft_bin,
  input  logic [4:0]  fft_line,
  input  logic        fft_first,
  input  logic        fft_last,

  output logic        prb0_valid,
  input  logic        prb0_ready,
  output logic [19:0] prb0_data,
  output logic [2:0]  prb0_line,
  output logic [3:0]  prb0_cand,
  output logic [1:0]  prb0_mode,
  output logic        prb0_marker,
  output logic        prb1_valid,
  input  logic        prb1_ready,
  output logic [19:0] prb1_data,
  output logic [2:0]  prb1_line,
  output logic [3:0]  prb1_cand,
  output logic [1:0]  prb1_mode,
  output logic        prb1_marker,
  output logic        prb2_valid,
  input  logic        prb2_ready,
  output logic [19:0] prb2_data,
  output logic [2:0]  prb2_line,
  output logic [3:0]  prb2_cand,
  output logic [1:0]  prb2_mode,
  output logic        prb2_marker,
  output logic        prb3_valid,
  input  logic        prb3_ready,
  output logic [19:0] prb3_data,
  output logic [2:0]  prb3_line,
  output logic [3:0]  prb3_cand,
  output logic [1:0]  prb3_mode,
  output logic        prb3_marker,

  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic [15:0] apb_addr,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out,

  input  logic        clk,
  input  logic        rst_n
);

  logic        current_smp_ready;
  logic        current_fft_ready;
  logic        current_prb_valid [4];
  logic [19:0] current_prb_data [4];
  logic [2:0]  current_prb_line [4];
  logic [3:0]  current_prb_cand [4];
  logic [1:0]  current_prb_mode [4];
  logic        current_prb_marker [4];
  logic [31:0] current_apb_rdata;
  logic        current_apb_ready;
  logic        current_apb_slverr;
  logic [19:0] current_scan_out;

  current_teq_top #(
    .CANDIDATES (CANDIDATES)
  ) u_current (
    .*,
    .smp_ready   (current_smp_ready),
    .fft_ready   (current_fft_ready),
    .prb0_valid  (current_prb_valid[0]),
    .prb0_data   (current_prb_data[0]),
    .prb0_line   (current_prb_line[0]),
    .prb0_cand   (current_prb_cand[0]),
    .prb0_mode   (current_prb_mode[0]),
    .prb0_marker (current_prb_marker[0]),
    .prb1_valid  (current_prb_valid[1]),
    .prb1_data   (current_prb_data[1]),
    .prb1_line   (current_prb_line[1]),
    .prb1_cand   (current_prb_cand[1]),
    .prb1_mode   (current_prb_mode[1]),
    .prb1_marker (current_prb_marker[1]),
    .prb2_valid  (current_prb_valid[2]),
    .prb2_data   (current_prb_data[2]),
    .prb2_line   (current_prb_line[2]),
    .prb2_cand   (current_prb_cand[2]),
    .prb2_mode   (current_prb_mode[2]),
    .prb2_marker (current_prb_marker[2]),
    .prb3_valid  (current_prb_valid[3]),
    .prb3_data   (current_prb_data[3]),
    .prb3_line   (current_prb_line[3]),
    .prb3_cand   (current_prb_cand[3]),
    .prb3_mode   (current_prb_mode[3]),
    .prb3_marker (current_prb_marker[3]),
    .apb_rdata   (current_apb_rdata),
    .apb_ready   (current_apb_ready),
    .apb_slverr  (current_apb_slverr),
    .scan_out    (current_scan_out)
  );

  logic        reference_smp_ready;
  logic        reference_fft_ready;
  logic        reference_prb_valid [4];
  logic [19:0] reference_prb_data [4];
  logic [2:0]  reference_prb_line [4];
  logic [3:0]  reference_prb_cand [4];
  logic [1:0]  reference_prb_mode [4];
  logic        reference_prb_marker [4];
  logic [31:0] reference_apb_rdata;
  logic        reference_apb_ready;
  logic        reference_apb_slverr;
  logic [19:0] reference_scan_out;

  reference_teq_top #(
    .CANDIDATES (CANDIDATES)
  ) u_reference (
    .*,
    .smp_ready   (reference_smp_ready),
    .fft_ready   (reference_fft_ready),
    .prb0_valid  (reference_prb_valid[0]),
    .prb0_data   (reference_prb_data[0]),
    .prb0_line   (reference_prb_line[0]),
    .prb0_cand   (reference_prb_cand[0]),
    .prb0_mode   (reference_prb_mode[0]),
    .prb0_marker (reference_prb_marker[0]),
    .prb1_valid  (reference_prb_valid[1]),
    .prb1_data   (reference_prb_data[1]),
    .prb1_line   (reference_prb_line[1]),
    .prb1_cand   (reference_prb_cand[1]),
    .prb1_mode   (reference_prb_mode[1]),
    .prb1_marker (reference_prb_marker[1]),
    .prb2_valid  (reference_prb_valid[2]),
    .prb2_data   (reference_prb_data[2]),
    .prb2_line   (reference_prb_line[2]),
    .prb2_cand   (reference_prb_cand[2]),
    .prb2_mode   (reference_prb_mode[2]),
    .prb2_marker (reference_prb_marker[2]),
    .prb3_valid  (reference_prb_valid[3]),
    .prb3_data   (reference_prb_data[3]),
    .prb3_line   (reference_prb_line[3]),
    .prb3_cand   (reference_prb_cand[3]),
    .prb3_mode   (reference_prb_mode[3]),
    .prb3_marker (reference_prb_marker[3]),
    .apb_rdata   (reference_apb_rdata),
    .apb_ready   (reference_apb_ready),
    .apb_slverr  (reference_apb_slverr),
    .scan_out    (reference_scan_out)
  );

  // Copy that drives the ports
  // The current copy drives them unless +drive_reference is given. A bench of
  // the reference's own release checks the reference's INFO and would stop at
  // a masked difference, so it runs with the reference driving.
  bit drive_reference = 0;

  initial drive_reference = $test$plusargs("drive_reference");

  assign smp_ready = drive_reference ? reference_smp_ready : current_smp_ready;
  assign fft_ready = drive_reference ? reference_fft_ready : current_fft_ready;
  assign prb0_valid = drive_reference ? reference_prb_valid[0] : current_prb_valid[0];
  assign prb0_data = drive_reference ? reference_prb_data[0] : current_prb_data[0];
  assign prb0_line = drive_reference ? reference_prb_line[0] : current_prb_line[0];
  assign prb0_cand = drive_reference ? reference_prb_cand[0] : current_prb_cand[0];
  assign prb0_mode = drive_reference ? reference_prb_mode[0] : current_prb_mode[0];
  assign prb0_marker = drive_reference ? reference_prb_marker[0] : current_prb_marker[0];
  assign prb1_valid = drive_reference ? reference_prb_valid[1] : current_prb_valid[1];
  assign prb1_data = drive_reference ? reference_prb_data[1] : current_prb_data[1];
  assign prb1_line = drive_reference ? reference_prb_line[1] : current_prb_line[1];
  assign prb1_cand = drive_reference ? reference_prb_cand[1] : current_prb_cand[1];
  assign prb1_mode = drive_reference ? reference_prb_mode[1] : current_prb_mode[1];
  assign prb1_marker = drive_reference ? reference_prb_marker[1] : current_prb_marker[1];
  assign prb2_valid = drive_reference ? reference_prb_valid[2] : current_prb_valid[2];
  assign prb2_data = drive_reference ? reference_prb_data[2] : current_prb_data[2];
  assign prb2_line = drive_reference ? reference_prb_line[2] : current_prb_line[2];
  assign prb2_cand = drive_reference ? reference_prb_cand[2] : current_prb_cand[2];
  assign prb2_mode = drive_reference ? reference_prb_mode[2] : current_prb_mode[2];
  assign prb2_marker = drive_reference ? reference_prb_marker[2] : current_prb_marker[2];
  assign prb3_valid = drive_reference ? reference_prb_valid[3] : current_prb_valid[3];
  assign prb3_data = drive_reference ? reference_prb_data[3] : current_prb_data[3];
  assign prb3_line = drive_reference ? reference_prb_line[3] : current_prb_line[3];
  assign prb3_cand = drive_reference ? reference_prb_cand[3] : current_prb_cand[3];
  assign prb3_mode = drive_reference ? reference_prb_mode[3] : current_prb_mode[3];
  assign prb3_marker = drive_reference ? reference_prb_marker[3] : current_prb_marker[3];
  assign apb_rdata = drive_reference ? reference_apb_rdata : current_apb_rdata;
  assign apb_ready = drive_reference ? reference_apb_ready : current_apb_ready;
  assign apb_slverr = drive_reference ? reference_apb_slverr : current_apb_slverr;
  assign scan_out = drive_reference ? reference_scan_out : current_scan_out;

  `include "lockstep_compare.svh"

  // Masks of documented differences
  //
  // ECO 1 was made in metal for release 1.2 and folded into the RTL for
  // release 2.0 (Specification, section RTL freeze). Against RTL from before
  // the fold, BEST[L] bit 26 falls at the compare that sets DONE[L] instead of
  // eight cycles earlier, and INFO bits 7:4 read layout revision 2 instead of 1
  // (Interface, section APB registers). +mask_eco1 leaves out exactly these
  // bits while apb_rdata holds the answer to an access of BEST or INFO.
  // apb_rdata keeps an answer until the next access completes, so the owner
  // is the address on the bus while apb_ready is high.
  //
  // T1 put the data registers of the link slices behind gates, so that the
  // probe outputs other than the marker hold the last beat while prbP_valid
  // is low, where they used to follow the slice's input (Specification,
  // section Power, the link slices under Measures). The links allow it, since
  // a beat counts only while valid is high (Interface, section Links).
  // +mask_idle_payload leaves out prbP_data, prbP_line, prbP_cand and
  // prbP_mode while prbP_valid is low in both copies. prbP_valid and
  // prbP_marker are compared in every cycle.
  //
  // ECO 2 of release 3.1 adds the sticky STALL bit 8 to every partition's
  // INFO and raises the top's layout revision to 3 (Interface, sections
  // Partition registers and APB registers). Against release 3.0,
  // +mask_stall leaves out apb_rdata bit 8 while it holds the answer to an
  // access of a partition's INFO (0x8048 + 0x2000 p), and +mask_revision3
  // leaves out bits 7:4 while it holds the answer to an access of the top's
  // INFO. A write answers 0 in both copies, so only reads can differ.
  bit mask_eco1 = 0;
  bit mask_idle_payload = 0;
  bit mask_stall = 0;
  bit mask_revision3 = 0;
  bit answered = 0;
  logic [15:0] answered_addr;
  longint info_masked = 0;
  longint info_differed = 0;
  longint best_masked = 0;
  longint best_differed = 0;
  longint idle_masked [4] = '{default: 0};
  longint idle_differed [4] = '{default: 0};
  longint stall_masked = 0;
  longint stall_differed = 0;
  longint revision_masked = 0;
  longint revision_differed = 0;

  initial begin
    mask_eco1 = $test$plusargs("mask_eco1");
    mask_idle_payload = $test$plusargs("mask_idle_payload");
    mask_stall = $test$plusargs("mask_stall");
    mask_revision3 = $test$plusargs("mask_revision3");
  end

  // Core ports, mid-cycle of clk
  longint clk_cycles = 0;

  task automatic compare_probe(int p);
    string name = $sformatf("prb%0d_", p);
    logic [63:0] held = '0;
    compare("clk", clk_cycles, {name, "valid"}, current_prb_valid[p], reference_prb_valid[p]);
    compare("clk", clk_cycles, {name, "marker"}, current_prb_marker[p], reference_prb_marker[p]);
    if (mask_idle_payload && current_prb_valid[p] === 1'b0) begin
      held = '1;
      idle_masked[p]++;
      if ({current_prb_data[p], current_prb_line[p], current_prb_cand[p], current_prb_mode[p]}
          !== {reference_prb_data[p], reference_prb_line[p], reference_prb_cand[p], reference_prb_mode[p]})
        idle_differed[p]++;
    end
    compare("clk", clk_cycles, {name, "data"}, current_prb_data[p], reference_prb_data[p], held);
    compare("clk", clk_cycles, {name, "line"}, current_prb_line[p], reference_prb_line[p], held);
    compare("clk", clk_cycles, {name, "cand"}, current_prb_cand[p], reference_prb_cand[p], held);
    compare("clk", clk_cycles, {name, "mode"}, current_prb_mode[p], reference_prb_mode[p], held);
  endtask

  always @(negedge clk) begin
    compare("clk", clk_cycles, "smp_ready", current_smp_ready, reference_smp_ready);
    compare("clk", clk_cycles, "fft_ready", current_fft_ready, reference_fft_ready);
    for (int p = 0; p < 4; p++) compare_probe(p);
    compare("clk", clk_cycles, "scan_out", current_scan_out, reference_scan_out);
    clk_cycles++;
  end

  // APB ports, mid-cycle of apb_clk
  longint apb_cycles = 0;

  always @(negedge apb_clk) begin
    automatic logic [31:0] masked = '0;
    automatic logic [31:0] revision_bits = '0;
    automatic logic [31:0] stall_bits = '0;
    automatic string note = "";
    if (current_apb_ready === 1'b1) begin
      answered = 1;
      answered_addr = apb_addr;
    end
    if (answered && answered_addr[15:2] == '0) revision_bits[7:4] = '1;
    if (answered && answered_addr[15] && answered_addr[12:2] == 11'h012) stall_bits[8] = 1'b1;

    if (mask_eco1 && revision_bits != '0) begin
      masked[7:4] = '1;
      info_masked++;
      if (current_apb_rdata[7:4] !== reference_apb_rdata[7:4]) info_differed++;
    end
    if (mask_eco1 && answered && answered_addr[15:7] == 9'b0000_0001_0) begin
      masked[26] = 1'b1;
      best_masked++;
      if (current_apb_rdata[26] !== reference_apb_rdata[26]) best_differed++;
    end
    if (mask_revision3 && revision_bits != '0) begin
      masked |= revision_bits;
      revision_masked++;
      if (current_apb_rdata[7:4] !== reference_apb_rdata[7:4]) revision_differed++;
    end else begin
      note = mask_note(current_apb_rdata, reference_apb_rdata, revision_bits, "revision3");
    end
    if (mask_stall && stall_bits != '0) begin
      masked |= stall_bits;
      stall_masked++;
      if (current_apb_rdata[8] !== reference_apb_rdata[8]) stall_differed++;
    end else if (note == "") begin
      note = mask_note(current_apb_rdata, reference_apb_rdata, stall_bits, "stall");
    end

    compare("apb_clk", apb_cycles, "apb_rdata", current_apb_rdata, reference_apb_rdata, masked,
            note == "" ? "" : $sformatf("%s, answering 0x%04h", note, answered_addr));
    compare("apb_clk", apb_cycles, "apb_ready", current_apb_ready, reference_apb_ready);
    compare("apb_clk", apb_cycles, "apb_slverr", current_apb_slverr, reference_apb_slverr);
    apb_cycles++;
  end

  final begin
    report("teq_top", $sformatf("%0d clk cycles and %0d apb_clk cycles", clk_cycles, apb_cycles), clk_cycles == 0 || apb_cycles == 0);
    if (mask_eco1) begin
      $display("LOCKSTEP MASK eco1 INFO apb_rdata[7:4]: %0d apb_clk cycles masked, the bits differed in %0d", info_masked, info_differed);
      $display("LOCKSTEP MASK eco1 BEST apb_rdata[26]: %0d apb_clk cycles masked, the bit differed in %0d", best_masked, best_differed);
    end
    if (mask_idle_payload) begin
      for (int p = 0; p < 4; p++)
        $display("LOCKSTEP MASK idle_payload prb%0d: %0d clk cycles masked, the payload differed in %0d", p, idle_masked[p], idle_differed[p]);
    end
    if (mask_stall)
      $display("LOCKSTEP MASK stall partition INFO apb_rdata[8]: %0d apb_clk cycles masked, the bit differed in %0d", stall_masked, stall_differed);
    if (mask_revision3)
      $display("LOCKSTEP MASK revision3 INFO apb_rdata[7:4]: %0d apb_clk cycles masked, the bits differed in %0d", revision_masked, revision_differed);
    if (!mask_eco1 && !mask_idle_payload && !mask_stall && !mask_revision3) $display("LOCKSTEP MASK none");
    if (drive_reference) $display("LOCKSTEP DRIVE the reference copy drove the bench");
  end

endmodule
