// Probe filter
//
// In slot 32 the pass takes its line's selection as the result's tags and
// reads the selected candidate's words in slots 32 to 38 into the probe
// coefficient copy, from the working copy when a capture is pending (and then
// writes them to the snapshot in slots 39 to 42), else from the snapshot. One
// multiplier runs the 16 taps from slot 36 and the result (sum >>> 12, or
// 4 * x in bypass) enters the queue at the end of slot 53.
module teq_probe_filter #(
  parameter int GROUPS = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [5:0]              slot,
  input  logic [2:0]              pass_line,
  input  logic [11:0]             pass_x,
  input  logic [15:1][11:0]       window,

  input  logic [1:0]              line_mode,
  input  logic [3:0]              line_cand,
  input  logic                    line_capture,
  output logic                    pass_sample,

  input  logic [GROUPS-1:0][63:0] coef_rdata,
  output logic                    probe_read,
  output logic                    probe_write,
  output logic [3:0]              probe_cand,
  output logic                    probe_copy,
  output logic [1:0]              probe_word,
  output logic [63:0]             probe_wdata,

  output logic                    result_push,
  output logic [19:0]             result_data,
  output logic [2:0]              result_line,
  output logic [1:0]              result_mode,
  output logic [3:0]              result_cand
);

  localparam logic [5:0] SAMPLE_SLOT  = 6'd32;
  localparam logic [5:0] CAPTURE_SLOT = 6'd39;
  localparam logic [5:0] LAST_SLOT    = 6'd42;
  localparam logic [5:0] MAC_SLOT     = 6'd35;
  localparam logic [4:0] PUSH_STEP    = 5'd17;

  // tags taken in slot 32
  logic        live_read;
  logic        live_capture;
  logic        tag_read;
  logic        tag_capture;
  logic [11:0] tag_x;
  logic        tag_clk;

  assign pass_sample  = (slot == SAMPLE_SLOT);
  assign live_read    = (line_mode != 2'd0);
  assign live_capture = (line_mode == 2'd1) && line_capture;

  teq_clock_gate u_tag_gate (
    .clk     (clk),
    .enable  (pass_sample || !rst_n),
    .scan_en (scan_en),
    .gclk    (tag_clk)
  );

  always_ff @(posedge tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_read    <= 1'b0;
      tag_capture <= 1'b0;
      result_line <= '0;
      result_mode <= '0;
      result_cand <= '0;
    end else begin
      tag_read    <= live_read;
      tag_capture <= live_capture;
      result_line <= pass_line;
      result_mode <= line_mode;
      result_cand <= line_cand;
    end
  end

  always_ff @(posedge tag_clk) begin
    tag_x <= pass_x;
  end

  // memory requests
  logic [5:0] read_offset;
  logic [1:0] capture_word;
  logic       late_read;

  assign read_offset    = slot - SAMPLE_SLOT;
  assign capture_word   = 2'(slot - CAPTURE_SLOT);
  assign late_read      = (read_offset >= 6'd2) && (read_offset <= 6'd6) && !read_offset[0];

  logic [3:0][63:0] coef;

  always_comb begin
    probe_read  = 1'b0;
    probe_write = 1'b0;
    probe_cand  = result_cand;
    probe_copy  = !tag_capture;
    probe_word  = read_offset[2:1];
    if (pass_sample) begin
      probe_read = live_read;
      probe_cand = line_cand;
      probe_copy = !live_capture;
    end else if (late_read) begin
      probe_read = tag_read;
    end else if ((slot >= CAPTURE_SLOT) && (slot <= LAST_SLOT)) begin
      probe_write = tag_capture;
      probe_copy  = 1'b1;
      probe_word  = capture_word;
    end
  end

  assign probe_wdata = coef[capture_word];

  // coefficient copy, word j from the capture register in slot 34 + 2 j
  logic [63:0] group_rdata;

  always_comb begin
    group_rdata = coef_rdata[0];
    for (int g = 1; g < GROUPS; g++) begin
      if (result_cand[3:2] == 2'(g)) begin
        group_rdata = coef_rdata[g];
      end
    end
  end

  for (genvar j = 0; j < 4; j++) begin : g_word
    logic        word_clk;
    logic [63:0] word;

    teq_clock_gate u_gate (
      .clk     (clk),
      .enable  (tag_read && (slot == 6'(34 + 2 * j))),
      .scan_en (scan_en),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= group_rdata;
    end

    assign coef[j] = word;
  end

  // Multiply and accumulate, one tap a cycle. The filter reads w[1] to w[15]
  // from the window register instead of keeping a copy. Tap k is read in
  // slot 36 + k, and the next pass reloads entry k at the end of its slot
  // k + 1 at the earliest, which is slot 45 + k of this pass.
  logic        mac_busy;
  logic [4:0]  mac_step;
  logic        multiply;
  logic        accumulate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mac_busy <= 1'b0;
      mac_step <= '0;
    end else if (slot == MAC_SLOT) begin
      mac_busy <= 1'b1;
      mac_step <= '0;
    end else if (mac_busy) begin
      mac_busy <= (mac_step != PUSH_STEP);
      mac_step <= mac_step + 5'd1;
    end
  end

  assign multiply    = mac_busy && !mac_step[4] && tag_read;
  assign accumulate  = mac_busy && (mac_step >= 5'd1) && (mac_step <= 5'd16) && tag_read;
  assign result_push = mac_busy && (mac_step == PUSH_STEP);

  logic [15:0][15:0]  taps;
  logic [15:0][11:0]  samples;
  logic signed [27:0] product;
  logic signed [31:0] sum;

  assign taps    = coef;
  assign samples = {window, tag_x};

  logic product_clk;
  logic sum_clk;

  teq_clock_gate u_product_gate (
    .clk     (clk),
    .enable  (multiply),
    .scan_en (scan_en),
    .gclk    (product_clk)
  );

  teq_clock_gate u_sum_gate (
    .clk     (clk),
    .enable  (accumulate),
    .scan_en (scan_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge product_clk) begin
    product <= signed'(taps[mac_step[3:0]]) * signed'(samples[mac_step[3:0]]);
  end

  always_ff @(posedge sum_clk) begin
    sum <= ((mac_step == 5'd1) ? 32'sd0 : sum) + 32'(product);
  end

  assign result_data = tag_read ? sum[31:12] : 20'(signed'({tag_x, 2'b00}));

endmodule
