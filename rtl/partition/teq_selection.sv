// Selection registers with marker-pending and capture-pending bits
//
// A selection taken in from the link is applied to its line in the next
// cycle, where it also competes for the probe output register as a marker,
// so a marker can leave in the same cycle. Markers go out lowest line first
// and carry the line's selection at that time. The pass reads its line's
// selection in slot 32, which clears the capture-pending bit it used.
module teq_selection #(
  parameter int CANDIDATES = 8
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       clear_done,

  input  logic       sel_valid,
  output logic       sel_ready,
  input  logic [2:0] sel_line,
  input  logic [3:0] sel_cand,
  input  logic [1:0] sel_mode,

  input  logic [2:0] pass_line,
  input  logic       pass_sample,
  output logic [1:0] line_mode,
  output logic [3:0] line_cand,
  output logic       line_capture,

  output logic       marker_valid,
  output logic [2:0] marker_line,
  output logic [1:0] marker_mode,
  output logic [3:0] marker_cand,
  input  logic       marker_taken,
  input  logic [2:0] marker_taken_line
);

  // input register
  logic       in_valid;
  logic [2:0] in_line;
  logic [3:0] in_cand;
  logic [1:0] in_mode;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid  <= 1'b0;
      sel_ready <= 1'b0;
    end else begin
      in_valid  <= sel_valid && sel_ready;
      sel_ready <= clear_done;
    end
  end

  always_ff @(posedge clk) begin
    if (sel_valid && sel_ready) begin
      in_line <= sel_line;
      in_cand <= sel_cand;
      in_mode <= sel_mode;
    end
  end

  // mode 3 and missing candidates become bypass
  logic       in_known;
  logic [1:0] new_mode;
  logic [3:0] new_cand;

  assign in_known = ((in_mode == 2'd1) || (in_mode == 2'd2)) && (32'(in_cand) < CANDIDATES);
  assign new_mode = in_known ? in_mode : 2'd0;
  assign new_cand = in_known ? in_cand : 4'd0;

  // per-line selection
  logic [7:0][1:0] mode;
  logic [7:0][3:0] cand;
  logic [7:0]      in_hit;

  for (genvar line = 0; line < 8; line++) begin : g_line
    logic       line_clk;
    logic [1:0] line_mode_q;
    logic [3:0] line_cand_q;

    assign in_hit[line] = in_valid && (in_line == 3'(line));

    // The gate stays open in reset, so that an event-driven simulation from
    // any start state sees the clear too.
    teq_clock_gate u_gate (
      .clk     (clk),
      .enable  (in_hit[line] || !rst_n),
      .scan_en (scan_en),
      .gclk    (line_clk)
    );

    always_ff @(posedge line_clk or negedge rst_n) begin
      if (!rst_n) begin
        line_mode_q <= '0;
        line_cand_q <= '0;
      end else begin
        line_mode_q <= new_mode;
        line_cand_q <= new_cand;
      end
    end

    assign mode[line] = line_mode_q;
    assign cand[line] = line_cand_q;
  end

  // pending bits
  logic [7:0] marker_pending;
  logic [7:0] capture_pending;
  logic [7:0] marker_want;
  logic [7:0] marker_sent;
  logic [7:0] capture_used;

  // The probe output reports a take one cycle late, with its line, so the
  // pending bit of that line is cleared here before this cycle's hits.
  assign marker_sent  = marker_taken ? (8'd1 << marker_taken_line) : 8'd0;
  assign marker_want  = (marker_pending & ~marker_sent) | in_hit;
  assign marker_valid = (marker_want != 8'd0);

  always_comb begin
    marker_line = '0;
    for (int line = 7; line >= 0; line--) begin
      if (marker_want[line]) begin
        marker_line = 3'(line);
      end
    end
  end

  assign capture_used = pass_sample ? (8'd1 << pass_line) : 8'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_pending  <= '0;
      capture_pending <= '0;
    end else begin
      marker_pending <= marker_want;
      for (int line = 0; line < 8; line++) begin
        if (in_hit[line]) begin
          capture_pending[line] <= (new_mode == 2'd1);
        end else if (capture_used[line]) begin
          capture_pending[line] <= 1'b0;
        end
      end
    end
  end

  // marker content, newest selection first
  logic marker_new;

  assign marker_new  = in_valid && (in_line == marker_line);
  assign marker_mode = marker_new ? new_mode : mode[marker_line];
  assign marker_cand = marker_new ? new_cand : cand[marker_line];

  // selection seen by the pass
  assign line_mode    = mode[pass_line];
  assign line_cand    = cand[pass_line];
  assign line_capture = capture_pending[pass_line];

endmodule
