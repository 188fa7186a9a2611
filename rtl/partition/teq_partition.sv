// TEQ partition: eight lines, CANDIDATES lanes
//
// Each pass takes one sample of one line through every candidate lane in 44
// slots: the lanes update and run their 16-tap filters from the coefficient
// and history memories, compare with the target sample and keep the error
// sign, and the probe filter sends the selected filter's output. Selections,
// markers and the configuration link run beside the passes.
// Candidates per line, 7 unless the design's file list defines another count
`ifndef TEQ_CANDIDATES
`define TEQ_CANDIDATES 7
`endif

module teq_partition #(
  parameter int CANDIDATES = `TEQ_CANDIDATES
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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  localparam int GROUPS    = (CANDIDATES + 3) / 4;
  localparam int SCHEDULES = (CANDIDATES < 4) ? CANDIDATES : 4;

  // chains are stitched after placement
  assign scan_out = '0;

  // reset
  logic reset_n;

  teq_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (reset_n)
  );

  // sample input
  logic        head_valid;
  logic [2:0]  head_line;
  logic [11:0] head_data;
  logic        pass_start;
  logic        clear_active;
  logic        clear_done;
  logic [8:0]  clear_addr;

  teq_sample_buffer u_sample_buffer (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .clear_done (clear_done),
    .smp_valid  (smp_valid),
    .smp_ready  (smp_ready),
    .smp_line   (smp_line),
    .smp_data   (smp_data),
    .head_valid (head_valid),
    .head_line  (head_line),
    .head_data  (head_data),
    .take       (pass_start)
  );

  // configuration
  logic                       target_valid;
  logic                       target_write;
  logic [8:0]                 target_addr;
  logic [15:0]                target_wdata;
  logic                       target_grant;
  logic [15:0]                target_rdata;
  logic [3:0]                 cfg_step;
  logic [7:0]                 cfg_train;
  logic [CANDIDATES-1:0][5:0] cfg_delay;
  logic                       stall_set;

  teq_config #(
    .CANDIDATES (CANDIDATES)
  ) u_config (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .clear_done    (clear_done),
    .stall_set     (stall_set),
    .cfg_req_valid (cfg_req_valid),
    .cfg_req_ready (cfg_req_ready),
    .cfg_req_write (cfg_req_write),
    .cfg_req_addr  (cfg_req_addr),
    .cfg_req_wdata (cfg_req_wdata),
    .cfg_rsp_valid (cfg_rsp_valid),
    .cfg_rsp_ready (cfg_rsp_ready),
    .cfg_rsp_rdata (cfg_rsp_rdata),
    .target_valid  (target_valid),
    .target_write  (target_write),
    .target_addr   (target_addr),
    .target_wdata  (target_wdata),
    .target_grant  (target_grant),
    .target_rdata  (target_rdata),
    .step          (cfg_step),
    .train         (cfg_train),
    .delay         (cfg_delay)
  );

  // pass sequencer
  logic                       result_room;
  logic [5:0]                 slot;
  logic [2:0]                 pass_line;
  logic [11:0]                pass_x;
  logic [4:0]                 pass_index;
  logic [5:0]                 pass_phase;
  logic                       pass_train;
  logic                       pass_train_start;
  logic [3:0]                 pass_step;
  logic [CANDIDATES-1:0][5:0] pass_delay;

  teq_pass_sequencer #(
    .CANDIDATES (CANDIDATES)
  ) u_sequencer (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .sample_valid     (head_valid),
    .sample_line      (head_line),
    .sample_data      (head_data),
    .sample_take      (pass_start),
    .result_room      (result_room),
    .stall_set        (stall_set),
    .cfg_step         (cfg_step),
    .cfg_train        (cfg_train),
    .cfg_delay        (cfg_delay),
    .clear_active     (clear_active),
    .clear_done       (clear_done),
    .clear_addr       (clear_addr),
    .slot             (slot),
    .pass_line        (pass_line),
    .pass_x           (pass_x),
    .pass_index       (pass_index),
    .pass_phase       (pass_phase),
    .pass_train       (pass_train),
    .pass_train_start (pass_train_start),
    .pass_step        (pass_step),
    .pass_delay       (pass_delay)
  );

  // history and window
  logic [15:1][11:0]          window;
  logic [SCHEDULES-1:0][11:0] update_sample;
  logic [SCHEDULES-1:0][11:0] product_sample;

  teq_history #(
    .SCHEDULES (SCHEDULES)
  ) u_history (
    .clk            (clk),
    .scan_en        (scan_en),
    .slot           (slot),
    .pass_line      (pass_line),
    .pass_index     (pass_index),
    .pass_x         (pass_x),
    .pass_step      (pass_step),
    .pass_train     (pass_train),
    .clear_active   (clear_active),
    .clear_addr     (clear_addr[7:0]),
    .window         (window),
    .update_sample  (update_sample),
    .product_sample (product_sample)
  );

  // target memory
  teq_target #(
    .CANDIDATES (CANDIDATES)
  ) u_target (
    .clk          (clk),
    .scan_en      (scan_en),
    .slot         (slot),
    .pass_line    (pass_line),
    .pass_phase   (pass_phase),
    .pass_train   (pass_train),
    .pass_delay   (pass_delay),
    .clear_active (clear_active),
    .clear_addr   (clear_addr),
    .fw_valid     (target_valid),
    .fw_write     (target_write),
    .fw_addr      (target_addr),
    .fw_wdata     (target_wdata),
    .fw_grant     (target_grant),
    .rdata        (target_rdata)
  );

  // lanes
  logic [CANDIDATES-1:0][63:0] lane_word;
  logic [CANDIDATES-1:0][1:0]  lane_sign;
  logic [CANDIDATES-1:0][1:0]  stored_sign;
  logic [GROUPS-1:0][63:0]     coef_rdata;

  for (genvar c = 0; c < CANDIDATES; c++) begin : g_lane
    teq_lane #(
      .CANDIDATE (c)
    ) u_lane (
      .clk              (clk),
      .rst_n            (reset_n),
      .scan_en          (scan_en),
      .slot             (slot),
      .pass_train       (pass_train),
      .pass_train_start (pass_train_start),
      .stored_sign      (stored_sign[c]),
      .coef_rdata       (coef_rdata[c / 4]),
      .target_rdata     (target_rdata),
      .update_sample    (update_sample[c % 4]),
      .product_sample   (product_sample[c % 4]),
      .word             (lane_word[c]),
      .sign             (lane_sign[c])
    );
  end

  teq_error_store #(
    .CANDIDATES (CANDIDATES)
  ) u_error_store (
    .clk         (clk),
    .scan_en     (scan_en),
    .slot        (slot),
    .pass_line   (pass_line),
    .lane_sign   (lane_sign),
    .stored_sign (stored_sign)
  );

  // coefficient memories
  logic        probe_read;
  logic        probe_write;
  logic [3:0]  probe_cand;
  logic        probe_copy;
  logic [1:0]  probe_word;
  logic [63:0] probe_wdata;

  for (genvar g = 0; g < GROUPS; g++) begin : g_coef
    localparam int LANES = (CANDIDATES - 4 * g < 4) ? CANDIDATES - 4 * g : 4;

    teq_coef_port #(
      .GROUP (g),
      .LANES (LANES)
    ) u_port (
      .clk          (clk),
      .scan_en      (scan_en),
      .slot         (slot),
      .pass_line    (pass_line),
      .pass_train   (pass_train),
      .clear_active (clear_active),
      .clear_addr   (clear_addr[7:0]),
      .lane_word    (lane_word[4 * g + LANES - 1 : 4 * g]),
      .probe_read   (probe_read),
      .probe_write  (probe_write),
      .probe_cand   (probe_cand),
      .probe_copy   (probe_copy),
      .probe_word   (probe_word),
      .probe_wdata  (probe_wdata),
      .rdata        (coef_rdata[g])
    );
  end

  // selection
  logic       pass_sample;
  logic [1:0] line_mode;
  logic [3:0] line_cand;
  logic       line_capture;
  logic       marker_valid;
  logic [2:0] marker_line;
  logic [1:0] marker_mode;
  logic [3:0] marker_cand;
  logic       marker_taken;
  logic [2:0] marker_taken_line;

  teq_selection #(
    .CANDIDATES (CANDIDATES)
  ) u_selection (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .clear_done        (clear_done),
    .sel_valid         (sel_valid),
    .sel_ready         (sel_ready),
    .sel_line          (sel_line),
    .sel_cand          (sel_cand),
    .sel_mode          (sel_mode),
    .pass_line         (pass_line),
    .pass_sample       (pass_sample),
    .line_mode         (line_mode),
    .line_cand         (line_cand),
    .line_capture      (line_capture),
    .marker_valid      (marker_valid),
    .marker_line       (marker_line),
    .marker_mode       (marker_mode),
    .marker_cand       (marker_cand),
    .marker_taken      (marker_taken),
    .marker_taken_line (marker_taken_line)
  );

  // probe filter
  logic        result_push;
  logic [19:0] result_data;
  logic [2:0]  result_line;
  logic [1:0]  result_mode;
  logic [3:0]  result_cand;

  teq_probe_filter #(
    .GROUPS (GROUPS)
  ) u_probe_filter (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .slot         (slot),
    .pass_line    (pass_line),
    .pass_x       (pass_x),
    .window       (window),
    .line_mode    (line_mode),
    .line_cand    (line_cand),
    .line_capture (line_capture),
    .pass_sample  (pass_sample),
    .coef_rdata   (coef_rdata),
    .probe_read   (probe_read),
    .probe_write  (probe_write),
    .probe_cand   (probe_cand),
    .probe_copy   (probe_copy),
    .probe_word   (probe_word),
    .probe_wdata  (probe_wdata),
    .result_push  (result_push),
    .result_data  (result_data),
    .result_line  (result_line),
    .result_mode  (result_mode),
    .result_cand  (result_cand)
  );

  // probe output
  teq_probe_output u_probe_output (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .pass_start        (pass_start),
    .result_room       (result_room),
    .result_push       (result_push),
    .result_data       (result_data),
    .result_line       (result_line),
    .result_mode       (result_mode),
    .result_cand       (result_cand),
    .marker_valid      (marker_valid),
    .marker_line       (marker_line),
    .marker_mode       (marker_mode),
    .marker_cand       (marker_cand),
    .marker_taken      (marker_taken),
    .marker_taken_line (marker_taken_line),
    .prb_valid         (prb_valid),
    .prb_ready         (prb_ready),
    .prb_data          (prb_data),
    .prb_line          (prb_line),
    .prb_cand          (prb_cand),
    .prb_mode          (prb_mode),
    .prb_marker        (prb_marker)
  );

endmodule
