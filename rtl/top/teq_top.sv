// TEQ top with four partitions, the score unit, the sample unit, the APB
// register block with its bridge, and the register slices on the links
// Candidates per line, 7 unless the design's file list defines another count
`ifndef TEQ_CANDIDATES
`define TEQ_CANDIDATES 7
`endif

module teq_top #(
  parameter int CANDIDATES = `TEQ_CANDIDATES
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

  // resets
  logic       core_rst_n;
  logic [3:0] part_rst_n;
  logic       apb_core_rst_n;

  teq_core_reset u_core_reset (
    .clk        (clk),
    .rst_n_in   (rst_n),
    .scan_mode  (scan_mode),
    .core_rst_n (core_rst_n),
    .part_rst_n (part_rst_n)
  );

  teq_reset_sync u_apb_reset (
    .clk       (apb_clk),
    .rst_n_in  (apb_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (apb_core_rst_n)
  );

  // rst_n as the APB half sees it: low at once, high two apb_clk cycles after release
  logic apb_core_up;

  teq_reset_sync u_apb_core_up (
    .clk       (apb_clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (apb_core_up)
  );

  // APB bridge
  logic        request;
  logic [15:2] held_addr;
  logic        held_write;
  logic [31:0] held_wdata;
  logic        acknowledge;
  logic [31:0] core_rdata;
  logic        core_error;

  teq_apb_slave u_apb_slave (
    .apb_clk     (apb_clk),
    .rst_n       (apb_core_rst_n),
    .scan_en     (scan_en),
    .core_up     (apb_core_up),
    .apb_addr    (apb_addr),
    .apb_sel     (apb_sel),
    .apb_enable  (apb_enable),
    .apb_write   (apb_write),
    .apb_wdata   (apb_wdata),
    .apb_rdata   (apb_rdata),
    .apb_ready   (apb_ready),
    .apb_slverr  (apb_slverr),
    .request     (request),
    .held_addr   (held_addr),
    .held_write  (held_write),
    .held_wdata  (held_wdata),
    .acknowledge (acknowledge),
    .core_rdata  (core_rdata),
    .core_error  (core_error)
  );

  logic        access_start;
  logic [15:2] access_addr;
  logic        access_write;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;
  logic        access_error;

  teq_apb_core u_apb_core (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .request      (request),
    .held_addr    (held_addr),
    .held_write   (held_write),
    .held_wdata   (held_wdata),
    .acknowledge  (acknowledge),
    .core_rdata   (core_rdata),
    .core_error   (core_error),
    .access_start (access_start),
    .access_addr  (access_addr),
    .access_write (access_write),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata),
    .access_error (access_error)
  );

  // register block
  logic [1:0]  window;
  logic [7:0]  gap;
  logic        sweep_start;
  logic [4:0]  sweep_line;
  logic [31:0] done_clear;
  logic [31:0] done;
  logic [31:0] order_clear;
  logic [31:0] order_error;
  logic [4:0]  best_line;
  logic [26:0] best_data;
  logic        score_read;
  logic [7:0]  score_read_address;
  logic        score_read_valid;
  logic [31:0] score_read_data;
  logic        cfg_start;
  logic [1:0]  cfg_part;
  logic        cfg_write;
  logic [10:0] cfg_addr;
  logic [15:0] cfg_wdata;
  logic        cfg_done;
  logic [15:0] cfg_rdata;
  logic [3:0]  part_sel_ready;

  teq_regs #(
    .CANDIDATES (CANDIDATES)
  ) u_regs (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .access_start       (access_start),
    .access_addr        (access_addr),
    .access_write       (access_write),
    .access_wdata       (access_wdata),
    .access_done        (access_done),
    .access_rdata       (access_rdata),
    .access_error       (access_error),
    .window             (window),
    .gap                (gap),
    .sweep_start        (sweep_start),
    .sweep_line         (sweep_line),
    .done_clear         (done_clear),
    .done               (done),
    .order_clear        (order_clear),
    .order_error        (order_error),
    .best_line          (best_line),
    .best_data          (best_data),
    .score_read         (score_read),
    .score_read_address (score_read_address),
    .score_read_valid   (score_read_valid),
    .score_read_data    (score_read_data),
    .part_ready         (part_sel_ready),
    .cfg_start          (cfg_start),
    .cfg_part           (cfg_part),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_done           (cfg_done),
    .cfg_rdata          (cfg_rdata)
  );

  // configuration router
  logic [3:0]  router_req_valid;
  logic [3:0]  router_req_ready;
  logic [27:0] router_req_data;
  logic [3:0]  router_rsp_valid;
  logic [3:0]  router_rsp_ready;
  logic [63:0] router_rsp_data;

  teq_cfg_router u_cfg_router (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .cfg_start (cfg_start),
    .cfg_part  (cfg_part),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_done  (cfg_done),
    .cfg_rdata (cfg_rdata),
    .req_valid (router_req_valid),
    .req_ready (router_req_ready),
    .req_data  (router_req_data),
    .rsp_valid (router_rsp_valid),
    .rsp_ready (router_rsp_ready),
    .rsp_data  (router_rsp_data)
  );

  // score unit
  logic [3:0]  issue_valid;
  logic [3:0]  issue_ready;
  logic [35:0] issue_data;

  teq_score_unit #(
    .CANDIDATES (CANDIDATES)
  ) u_score (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .fft_valid          (fft_valid),
    .fft_ready          (fft_ready),
    .fft_re             (fft_re),
    .fft_im             (fft_im),
    .fft_bin            (fft_bin),
    .fft_line           (fft_line),
    .fft_first          (fft_first),
    .fft_last           (fft_last),
    .window             (window),
    .gap                (gap),
    .sweep_start        (sweep_start),
    .sweep_line         (sweep_line),
    .done_clear         (done_clear),
    .done               (done),
    .order_clear        (order_clear),
    .order_error        (order_error),
    .best_line          (best_line),
    .best_data          (best_data),
    .score_read         (score_read),
    .score_read_address (score_read_address),
    .score_read_valid   (score_read_valid),
    .score_read_data    (score_read_data),
    .sel_valid          (issue_valid),
    .sel_ready          (issue_ready),
    .sel_data           (issue_data)
  );

  // sample unit
  logic [3:0]  fifo_valid;
  logic [3:0]  fifo_ready;
  logic [59:0] fifo_data;

  teq_sample_unit u_sample (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .smp_valid  (smp_valid),
    .smp_ready  (smp_ready),
    .smp_line   (smp_line),
    .smp_data   (smp_data),
    .part_valid (fifo_valid),
    .part_ready (fifo_ready),
    .part_data  (fifo_data)
  );

  // link slices of each partition
  logic [3:0]   part_smp_valid;
  logic [3:0]   part_smp_ready;
  logic [59:0]  part_smp_data;
  logic [3:0]   part_prb_valid;
  logic [3:0]   part_prb_ready;
  logic [119:0] part_prb_data;
  logic [3:0]   part_sel_valid;
  logic [35:0]  part_sel_data;
  logic [3:0]   part_req_valid;
  logic [3:0]   part_req_ready;
  logic [111:0] part_req_data;
  logic [3:0]   part_rsp_valid;
  logic [3:0]   part_rsp_ready;
  logic [63:0]  part_rsp_data;
  logic [3:0]   port_prb_valid;
  logic [3:0]   port_prb_ready;
  logic [119:0] port_prb_data;

  // A slice's gates may use its in_valid or out_ready only where a register of
  // the top drives it (LOCAL_VALID, LOCAL_READY). The partitions' valid and
  // ready outputs and prbN_ready come in late within their port budgets.
  for (genvar p = 0; p < 4; p++) begin : g_link
    logic        sel_mid_valid;
    logic        sel_mid_ready;
    logic [8:0]  sel_mid_data;
    logic        prb_mid_valid;
    logic        prb_mid_ready;
    logic [29:0] prb_mid_data;

    // selection, two slices
    teq_reg_slice #(
      .WIDTH        (9),
      .LOCAL_VALID  (1'b1),
      .LOCAL_READY  (1'b1)
    ) u_sel_slice0 (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .in_valid  (issue_valid[p]),
      .in_ready  (issue_ready[p]),
      .in_data   (issue_data[9*p +: 9]),
      .out_valid (sel_mid_valid),
      .out_ready (sel_mid_ready),
      .out_data  (sel_mid_data)
    );

    teq_reg_slice #(
      .WIDTH        (9),
      .LOCAL_VALID  (1'b1),
      .LOCAL_READY  (1'b0)
    ) u_sel_slice1 (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .in_valid  (sel_mid_valid),
      .in_ready  (sel_mid_ready),
      .in_data   (sel_mid_data),
      .out_valid (part_sel_valid[p]),
      .out_ready (part_sel_ready[p]),
      .out_data  (part_sel_data[9*p +: 9])
    );

    // probe, two slices
    teq_reg_slice #(
      .WIDTH        (30),
      .LOCAL_VALID  (1'b0),
      .LOCAL_READY  (1'b1)
    ) u_prb_slice0 (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .in_valid  (part_prb_valid[p]),
      .in_ready  (part_prb_ready[p]),
      .in_data   (part_prb_data[30*p +: 30]),
      .out_valid (prb_mid_valid),
      .out_ready (prb_mid_ready),
      .out_data  (prb_mid_data)
    );

    // the marker bit stays on the free clock, so prbN_marker is known from reset on
    teq_reg_slice #(
      .WIDTH        (30),
      .LOCAL_VALID  (1'b1),
      .LOCAL_READY  (1'b0),
      .UNGATED_BITS (1)
    ) u_prb_slice1 (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .in_valid  (prb_mid_valid),
      .in_ready  (prb_mid_ready),
      .in_data   (prb_mid_data),
      .out_valid (port_prb_valid[p]),
      .out_ready (port_prb_ready[p]),
      .out_data  (port_prb_data[30*p +: 30])
    );

    // samples
    teq_reg_slice #(
      .WIDTH        (15),
      .LOCAL_VALID  (1'b1),
      .LOCAL_READY  (1'b0)
    ) u_smp_slice (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .in_valid  (fifo_valid[p]),
      .in_ready  (fifo_ready[p]),
      .in_data   (fifo_data[15*p +: 15]),
      .out_valid (part_smp_valid[p]),
      .out_ready (part_smp_ready[p]),
      .out_data  (part_smp_data[15*p +: 15])
    );

    // configuration request and response
    teq_reg_slice #(
      .WIDTH        (28),
      .LOCAL_VALID  (1'b1),
      .LOCAL_READY  (1'b0)
    ) u_req_slice (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .in_valid  (router_req_valid[p]),
      .in_ready  (router_req_ready[p]),
      .in_data   (router_req_data),
      .out_valid (part_req_valid[p]),
      .out_ready (part_req_ready[p]),
      .out_data  (part_req_data[28*p +: 28])
    );

    teq_reg_slice #(
      .WIDTH        (16),
      .LOCAL_VALID  (1'b0),
      .LOCAL_READY  (1'b1)
    ) u_rsp_slice (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .in_valid  (part_rsp_valid[p]),
      .in_ready  (part_rsp_ready[p]),
      .in_data   (part_rsp_data[16*p +: 16]),
      .out_valid (router_rsp_valid[p]),
      .out_ready (router_rsp_ready[p]),
      .out_data  (router_rsp_data[16*p +: 16])
    );
  end

  // probe ports
  assign prb0_valid = port_prb_valid[0];
  assign port_prb_ready[0] = prb0_ready;
  assign {prb0_data, prb0_line, prb0_cand, prb0_mode, prb0_marker} = port_prb_data[29:0];

  assign prb1_valid = port_prb_valid[1];
  assign port_prb_ready[1] = prb1_ready;
  assign {prb1_data, prb1_line, prb1_cand, prb1_mode, prb1_marker} = port_prb_data[59:30];

  assign prb2_valid = port_prb_valid[2];
  assign port_prb_ready[2] = prb2_ready;
  assign {prb2_data, prb2_line, prb2_cand, prb2_mode, prb2_marker} = port_prb_data[89:60];

  assign prb3_valid = port_prb_valid[3];
  assign port_prb_ready[3] = prb3_ready;
  assign {prb3_data, prb3_line, prb3_cand, prb3_mode, prb3_marker} = port_prb_data[119:90];

  // partitions
  teq_partition u_part0 (
    .clk           (clk),
    .rst_n         (part_rst_n[0]),
    .smp_valid     (part_smp_valid[0]),
    .smp_ready     (part_smp_ready[0]),
    .smp_line      (part_smp_data[14:12]),
    .smp_data      (part_smp_data[11:0]),
    .prb_valid     (part_prb_valid[0]),
    .prb_ready     (part_prb_ready[0]),
    .prb_data      (part_prb_data[29:10]),
    .prb_line      (part_prb_data[9:7]),
    .prb_cand      (part_prb_data[6:3]),
    .prb_mode      (part_prb_data[2:1]),
    .prb_marker    (part_prb_data[0]),
    .sel_valid     (part_sel_valid[0]),
    .sel_ready     (part_sel_ready[0]),
    .sel_line      (part_sel_data[8:6]),
    .sel_cand      (part_sel_data[5:2]),
    .sel_mode      (part_sel_data[1:0]),
    .cfg_req_valid (part_req_valid[0]),
    .cfg_req_ready (part_req_ready[0]),
    .cfg_req_write (part_req_data[27]),
    .cfg_req_addr  (part_req_data[26:16]),
    .cfg_req_wdata (part_req_data[15:0]),
    .cfg_rsp_valid (part_rsp_valid[0]),
    .cfg_rsp_ready (part_rsp_ready[0]),
    .cfg_rsp_rdata (part_rsp_data[15:0]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0])
  );

  teq_partition u_part1 (
    .clk           (clk),
    .rst_n         (part_rst_n[1]),
    .smp_valid     (part_smp_valid[1]),
    .smp_ready     (part_smp_ready[1]),
    .smp_line      (part_smp_data[29:27]),
    .smp_data      (part_smp_data[26:15]),
    .prb_valid     (part_prb_valid[1]),
    .prb_ready     (part_prb_ready[1]),
    .prb_data      (part_prb_data[59:40]),
    .prb_line      (part_prb_data[39:37]),
    .prb_cand      (part_prb_data[36:33]),
    .prb_mode      (part_prb_data[32:31]),
    .prb_marker    (part_prb_data[30]),
    .sel_valid     (part_sel_valid[1]),
    .sel_ready     (part_sel_ready[1]),
    .sel_line      (part_sel_data[17:15]),
    .sel_cand      (part_sel_data[14:11]),
    .sel_mode      (part_sel_data[10:9]),
    .cfg_req_valid (part_req_valid[1]),
    .cfg_req_ready (part_req_ready[1]),
    .cfg_req_write (part_req_data[55]),
    .cfg_req_addr  (part_req_data[54:44]),
    .cfg_req_wdata (part_req_data[43:28]),
    .cfg_rsp_valid (part_rsp_valid[1]),
    .cfg_rsp_ready (part_rsp_ready[1]),
    .cfg_rsp_rdata (part_rsp_data[31:16]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4])
  );

  teq_partition u_part2 (
    .clk           (clk),
    .rst_n         (part_rst_n[2]),
    .smp_valid     (part_smp_valid[2]),
    .smp_ready     (part_smp_ready[2]),
    .smp_line      (part_smp_data[44:42]),
    .smp_data      (part_smp_data[41:30]),
    .prb_valid     (part_prb_valid[2]),
    .prb_ready     (part_prb_ready[2]),
    .prb_data      (part_prb_data[89:70]),
    .prb_line      (part_prb_data[69:67]),
    .prb_cand      (part_prb_data[66:63]),
    .prb_mode      (part_prb_data[62:61]),
    .prb_marker    (part_prb_data[60]),
    .sel_valid     (part_sel_valid[2]),
    .sel_ready     (part_sel_ready[2]),
    .sel_line      (part_sel_data[26:24]),
    .sel_cand      (part_sel_data[23:20]),
    .sel_mode      (part_sel_data[19:18]),
    .cfg_req_valid (part_req_valid[2]),
    .cfg_req_ready (part_req_ready[2]),
    .cfg_req_write (part_req_data[83]),
    .cfg_req_addr  (part_req_data[82:72]),
    .cfg_req_wdata (part_req_data[71:56]),
    .cfg_rsp_valid (part_rsp_valid[2]),
    .cfg_rsp_ready (part_rsp_ready[2]),
    .cfg_rsp_rdata (part_rsp_data[47:32]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8])
  );

  teq_partition u_part3 (
    .clk           (clk),
    .rst_n         (part_rst_n[3]),
    .smp_valid     (part_smp_valid[3]),
    .smp_ready     (part_smp_ready[3]),
    .smp_line      (part_smp_data[59:57]),
    .smp_data      (part_smp_data[56:45]),
    .prb_valid     (part_prb_valid[3]),
    .prb_ready     (part_prb_ready[3]),
    .prb_data      (part_prb_data[119:100]),
    .prb_line      (part_prb_data[99:97]),
    .prb_cand      (part_prb_data[96:93]),
    .prb_mode      (part_prb_data[92:91]),
    .prb_marker    (part_prb_data[90]),
    .sel_valid     (part_sel_valid[3]),
    .sel_ready     (part_sel_ready[3]),
    .sel_line      (part_sel_data[35:33]),
    .sel_cand      (part_sel_data[32:29]),
    .sel_mode      (part_sel_data[28:27]),
    .cfg_req_valid (part_req_valid[3]),
    .cfg_req_ready (part_req_ready[3]),
    .cfg_req_write (part_req_data[111]),
    .cfg_req_addr  (part_req_data[110:100]),
    .cfg_req_wdata (part_req_data[99:84]),
    .cfg_rsp_valid (part_rsp_valid[3]),
    .cfg_rsp_ready (part_rsp_ready[3]),
    .cfg_rsp_rdata (part_rsp_data[63:48]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12])
  );

  // the top's own chains are stitched after placement
  assign scan_out[19:16] = 4'd0;

endmodule
