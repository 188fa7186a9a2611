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

  // Copy of the reference whose partitions leave reset as in release 4.0,
  // built only for the runs with the masks off, where it tells whether a
  // mismatch is one that +mask_reset would have removed
  logic        held_smp_ready;
  logic        held_fft_ready;
  logic        held_prb_valid [4];
  logic [19:0] held_prb_data [4];
  logic [2:0]  held_prb_line [4];
  logic [3:0]  held_prb_cand [4];
  logic [1:0]  held_prb_mode [4];
  logic        held_prb_marker [4];
  logic [31:0] held_apb_rdata;
  logic        held_apb_ready;
  logic        held_apb_slverr;
  logic [19:0] held_scan_out;

`ifdef LOCKSTEP_HELD_COPY
  localparam bit HELD_COPY = 1;

  reference_teq_top #(
    .CANDIDATES (CANDIDATES)
  ) u_held (
    .*,
    .smp_ready   (held_smp_ready),
    .fft_ready   (held_fft_ready),
    .prb0_valid  (held_prb_valid[0]),
    .prb0_data   (held_prb_data[0]),
    .prb0_line   (held_prb_line[0]),
    .prb0_cand   (held_prb_cand[0]),
    .prb0_mode   (held_prb_mode[0]),
    .prb0_marker (held_prb_marker[0]),
    .prb1_valid  (held_prb_valid[1]),
    .prb1_data   (held_prb_data[1]),
    .prb1_line   (held_prb_line[1]),
    .prb1_cand   (held_prb_cand[1]),
    .prb1_mode   (held_prb_mode[1]),
    .prb1_marker (held_prb_marker[1]),
    .prb2_valid  (held_prb_valid[2]),
    .prb2_data   (held_prb_data[2]),
    .prb2_line   (held_prb_line[2]),
    .prb2_cand   (held_prb_cand[2]),
    .prb2_mode   (held_prb_mode[2]),
    .prb2_marker (held_prb_marker[2]),
    .prb3_valid  (held_prb_valid[3]),
    .prb3_data   (held_prb_data[3]),
    .prb3_line   (held_prb_line[3]),
    .prb3_cand   (held_prb_cand[3]),
    .prb3_mode   (held_prb_mode[3]),
    .prb3_marker (held_prb_marker[3]),
    .apb_rdata   (held_apb_rdata),
    .apb_ready   (held_apb_ready),
    .apb_slverr  (held_apb_slverr),
    .scan_out    (held_scan_out)
  );
`else
  localparam bit HELD_COPY = 0;

  assign held_smp_ready = reference_smp_ready;
  assign held_fft_ready = reference_fft_ready;
  assign held_prb_valid = reference_prb_valid;
  assign held_prb_data = reference_prb_data;
  assign held_prb_line = reference_prb_line;
  assign held_prb_cand = reference_prb_cand;
  assign held_prb_mode = reference_prb_mode;
  assign held_prb_marker = reference_prb_marker;
  assign held_apb_rdata = reference_apb_rdata;
  assign held_apb_ready = reference_apb_ready;
  assign held_apb_slverr = reference_apb_slverr;
  assign held_scan_out = reference_scan_out;
`endif

  `include "lockstep_compare.svh"

  // Masks of documented differences
  //
  // Release 4.0 raised the top's layout revision from 3 to 4, and release 6.0
  // to 5 (Interface, section APB registers). +mask_revision4 leaves out
  // apb_rdata bits 7:4 while the bus holds the answer to an access of the
  // top's INFO (0x0000).
  // apb_rdata keeps an answer until the next access completes, so the owner
  // is the address on the bus while apb_ready is high. A write answers 0 in
  // both copies, so only reads can differ.
  //
  // Release 4.0 also drives every partition's rst_n from a reset register of
  // the top, released one clk edge after the core's synchronized reset, so a
  // partition leaves reset three clk cycles later than in release 3.1 and
  // enters it at once with rst_n. Under a steady sample
  // stream the later start shifts every pass of the partition by two cycles
  // for as long as its sample FIFO stays full, and the top's smp_ready and
  // the probe links move with it. No window of cycles at the ports holds
  // that, so +mask_reset masks the cause instead. Each reference partition's
  // own synchronizer takes its second stage from two stages behind the
  // current copy's partition pin, as release 4.0's does. The pin itself may
  // differ from rst_n only where it equals the core's synchronized reset
  // one clk edge late, and every output port of the top is still compared in
  // every cycle.
  bit mask_revision4 = 0;
  bit mask_reset = 0;
  bit answered = 0;
  logic [15:0] answered_addr;
  longint revision_answers = 0;
  longint revision_masked = 0;
  longint reset_masked = 0;
  longint reset_releases = 0;

  logic [3:0] partition_pin;
  logic [3:0] partition_stage1;
  logic [3:0] partition_stage2;

  assign partition_pin[0] = u_current.u_part0.rst_n;
  assign partition_pin[1] = u_current.u_part1.rst_n;
  assign partition_pin[2] = u_current.u_part2.rst_n;
  assign partition_pin[3] = u_current.u_part3.rst_n;

  for (genvar p = 0; p < 4; p++) begin : g_partition_reset
    always_ff @(posedge clk or negedge partition_pin[p]) begin
      if (!partition_pin[p]) begin
        partition_stage1[p] <= 1'b0;
        partition_stage2[p] <= 1'b0;
      end else begin
        partition_stage1[p] <= 1'b1;
        partition_stage2[p] <= partition_stage1[p];
      end
    end
  end

  initial begin
    mask_revision4 = $test$plusargs("mask_revision4");
    mask_reset = $test$plusargs("mask_reset");
    if (mask_reset) begin
      force u_reference.u_part0.u_reset_sync.stage2 = partition_stage2[0];
      force u_reference.u_part1.u_reset_sync.stage2 = partition_stage2[1];
      force u_reference.u_part2.u_reset_sync.stage2 = partition_stage2[2];
      force u_reference.u_part3.u_reset_sync.stage2 = partition_stage2[3];
    end
  end

`ifdef LOCKSTEP_HELD_COPY
  initial begin
    force u_held.u_part0.u_reset_sync.stage2 = partition_stage2[0];
    force u_held.u_part1.u_reset_sync.stage2 = partition_stage2[1];
    force u_held.u_part2.u_reset_sync.stage2 = partition_stage2[2];
    force u_held.u_part3.u_reset_sync.stage2 = partition_stage2[3];
  end
`endif

  // A mismatch that the held copy does not show is one of the reset alone.
  function automatic string reset_note(logic [63:0] current, logic [63:0] held, logic [63:0] ignored = '0);
    if (!HELD_COPY || mask_reset || (current & ~ignored) !== (held & ~ignored)) return "";
    return " (wholly inside mask reset, which is off)";
  endfunction

  // Core ports, mid-cycle of clk
  longint clk_cycles = 0;

  task automatic compare_port(string port, logic [63:0] current, logic [63:0] reference, logic [63:0] held);
    compare("clk", clk_cycles, port, current, reference, '0, reset_note(current, held));
  endtask

  task automatic compare_probe(int p);
    string name = $sformatf("prb%0d_", p);
    compare_port({name, "valid"}, current_prb_valid[p], reference_prb_valid[p], held_prb_valid[p]);
    compare_port({name, "marker"}, current_prb_marker[p], reference_prb_marker[p], held_prb_marker[p]);
    compare_port({name, "data"}, current_prb_data[p], reference_prb_data[p], held_prb_data[p]);
    compare_port({name, "line"}, current_prb_line[p], reference_prb_line[p], held_prb_line[p]);
    compare_port({name, "cand"}, current_prb_cand[p], reference_prb_cand[p], held_prb_cand[p]);
    compare_port({name, "mode"}, current_prb_mode[p], reference_prb_mode[p], held_prb_mode[p]);
  endtask

  bit core_was_reset = 1;

  // the core's synchronized reset one clk edge late, as the partition pins take it
  logic core_late;

  always_ff @(posedge clk or negedge u_reference.core_rst_n) begin
    if (!u_reference.core_rst_n) begin
      core_late <= 1'b0;
    end else begin
      core_late <= 1'b1;
    end
  end

  always @(negedge clk) begin
    if (mask_reset) begin
      for (int p = 0; p < 4; p++) begin
        if (partition_pin[p] !== rst_n && partition_pin[p] !== core_late)
          compare("clk", clk_cycles, $sformatf("u_part%0d.rst_n", p), partition_pin[p], core_late,
                  '0, " (the pin follows neither rst_n nor the core's synchronized reset one edge late)");
      end
      for (int p = 0; p < 4; p++) begin
        if (partition_stage2[p] !== u_reference.u_core_reset.stage2) begin
          reset_masked++;
          break;
        end
      end
      if (core_was_reset && rst_n === 1'b1) reset_releases++;
    end
    core_was_reset = rst_n !== 1'b1;

    compare_port("smp_ready", current_smp_ready, reference_smp_ready, held_smp_ready);
    compare_port("fft_ready", current_fft_ready, reference_fft_ready, held_fft_ready);
    for (int p = 0; p < 4; p++) compare_probe(p);
    compare_port("scan_out", current_scan_out, reference_scan_out, held_scan_out);
    clk_cycles++;
  end

  // APB ports, mid-cycle of apb_clk
  longint apb_cycles = 0;

  always @(negedge apb_clk) begin
    automatic logic [31:0] masked = '0;
    automatic logic [31:0] revision_bits = '0;
    automatic string note = "";
    if (current_apb_ready === 1'b1) begin
      answered = 1;
      answered_addr = apb_addr;
    end
    if (answered && answered_addr[15:2] == '0) revision_bits[7:4] = '1;

    if (mask_revision4 && revision_bits != '0) begin
      masked |= revision_bits;
      revision_answers++;
      if (current_apb_rdata[7:4] !== reference_apb_rdata[7:4]) revision_masked++;
    end else begin
      note = mask_note(current_apb_rdata, reference_apb_rdata, revision_bits, "revision4");
    end
    if (note == "") note = reset_note(current_apb_rdata, held_apb_rdata, mask_revision4 ? '0 : revision_bits);

    compare("apb_clk", apb_cycles, "apb_rdata", current_apb_rdata, reference_apb_rdata, masked,
            note == "" ? "" : $sformatf("%s, answering 0x%04h", note, answered_addr));
    compare("apb_clk", apb_cycles, "apb_ready", current_apb_ready, reference_apb_ready, '0,
            reset_note(current_apb_ready, held_apb_ready));
    compare("apb_clk", apb_cycles, "apb_slverr", current_apb_slverr, reference_apb_slverr, '0,
            reset_note(current_apb_slverr, held_apb_slverr));
    apb_cycles++;
  end

  final begin
    report("teq_top", $sformatf("%0d clk cycles and %0d apb_clk cycles", clk_cycles, apb_cycles), clk_cycles == 0 || apb_cycles == 0);
    if (mask_revision4)
      $display("LOCKSTEP MASK revision4 INFO apb_rdata[7:4]: %0d apb_clk cycles masked, of %0d that held an answer of INFO",
               revision_masked, revision_answers);
    if (mask_reset)
      $display("LOCKSTEP MASK reset partition reset_n: %0d clk cycles masked after %0d releases of rst_n", reset_masked, reset_releases);
    if (!mask_revision4 && !mask_reset) $display("LOCKSTEP MASK none");
    if (drive_reference) $display("LOCKSTEP DRIVE the reference copy drove the bench");
  end

endmodule
