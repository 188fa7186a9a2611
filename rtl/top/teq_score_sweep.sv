// Sweep control, best table and selection registers of the 32 lines. The
// last beat of a scored window moves its line's sweep state at once to the
// next candidate and arms the skip bit, so the next window to start is
// dropped. The score follows eight cycles later. It is compared with the best
// in one cycle and issues the next test, or chosen after the last candidate.
module teq_score_sweep #(
  parameter int CANDIDATES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // from the order stage, cycle 0
  input  logic         window_start,
  input  logic         window_end,
  input  logic [4:0]   beat_line,

  // stage 8
  input  logic         s8_end,
  input  logic [15:0]  s8_score,

  // registers
  input  logic         sweep_start,
  input  logic [4:0]   sweep_line,
  input  logic [31:0]  done_clear,
  output logic [31:0]  done,
  input  logic [4:0]   best_line,
  output logic [26:0]  best_data,

  // selection issue
  output logic [31:0]  pending,
  output logic [191:0] selection,
  input  logic [31:0]  issue_clear,

  // score memory write
  output logic         score_write,
  output logic [7:0]   score_address,
  output logic         score_upper,
  output logic [15:0]  score_value
);

  localparam logic [3:0] LAST   = 4'(CANDIDATES - 1);
  localparam logic [1:0] TEST   = 2'd1;
  localparam logic [1:0] CHOSEN = 2'd2;

  // per line state
  logic [15:0] best_score [32];
  logic [3:0]  best_cand [32];
  logic        running [32];
  logic [3:0]  cand [32];
  logic [1:0]  mode [32];
  logic [3:0]  mode_cand [32];
  logic [31:0] counts;
  logic [31:0] skip;

  // scored window in flight, at most one since window ends are 32 beats apart
  logic        end_valid;
  logic [4:0]  end_line;
  logic [3:0]  end_cand;

  // a sweep start waits one cycle behind a window end or a compare
  logic        hold;
  logic [4:0]  hold_line;

  logic        advance;
  logic        compare;
  logic        blocked;
  logic        start;
  logic [4:0]  start_line;

  assign advance    = window_end && counts[beat_line] && running[beat_line];
  assign compare    = s8_end && end_valid;
  assign blocked    = advance || compare;
  assign start      = (sweep_start || hold) && !blocked;
  assign start_line = hold ? hold_line : sweep_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold      <= 1'b0;
      hold_line <= '0;
    end else if (sweep_start && blocked) begin
      hold      <= 1'b1;
      hold_line <= sweep_line;
    end else if (start) begin
      hold      <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_valid <= 1'b0;
      end_line  <= '0;
      end_cand  <= '0;
    end else if (advance) begin
      end_valid <= 1'b1;
      end_line  <= beat_line;
      end_cand  <= cand[beat_line];
    end else if (compare || (start && (start_line == end_line))) begin
      end_valid <= 1'b0;
    end
  end

  // compare with the best
  logic        better;
  logic        last;
  logic [3:0]  winner;
  logic [3:0]  next_cand;

  assign better    = s8_score > best_score[end_line];
  assign last      = end_cand == LAST;
  assign winner    = better ? end_cand : best_cand[end_line];
  assign next_cand = end_cand + 4'd1;

  // shared load data of the gated banks
  logic [19:0] best_next;
  logic [4:0]  sweep_next;
  logic [5:0]  selection_next;

  always_comb begin
    if (start) begin
      best_next      = '0;
      sweep_next     = {1'b1, 4'd0};
      selection_next = {4'd0, TEST};
    end else begin
      best_next      = {end_cand, s8_score};
      sweep_next     = {cand[beat_line] != LAST, cand[beat_line] + 4'd1};
      selection_next = last ? {winner, CHOSEN} : {next_cand, TEST};
    end
  end

  for (genvar l = 0; l < 32; l++) begin : g_line
    logic start_here;
    logic advance_here;
    logic compare_here;
    logic best_load;
    logic sweep_load;
    logic selection_load;
    logic best_clock;
    logic sweep_clock;
    logic selection_clock;
    logic [19:0] best_reg;
    logic [4:0]  sweep_reg;
    logic [5:0]  selection_reg;

    assign start_here     = start && (start_line == l);
    assign advance_here   = advance && (beat_line == l);
    assign compare_here   = compare && (end_line == l);
    assign best_load      = start_here || (compare_here && better);
    assign sweep_load     = start_here || advance_here;
    assign selection_load = start_here || compare_here;

    // the gates stay open in reset, so simulation sees reset edges too

    teq_clock_gate u_best_gate (
      .clk     (clk),
      .enable  (best_load || !rst_n),
      .scan_en (scan_en),
      .gclk    (best_clock)
    );

    teq_clock_gate u_sweep_gate (
      .clk     (clk),
      .enable  (sweep_load || !rst_n),
      .scan_en (scan_en),
      .gclk    (sweep_clock)
    );

    teq_clock_gate u_selection_gate (
      .clk     (clk),
      .enable  (selection_load || !rst_n),
      .scan_en (scan_en),
      .gclk    (selection_clock)
    );

    always_ff @(posedge best_clock or negedge rst_n) begin
      if (!rst_n) begin
        best_reg <= '0;
      end else begin
        best_reg <= best_next;
      end
    end

    always_ff @(posedge sweep_clock or negedge rst_n) begin
      if (!rst_n) begin
        sweep_reg <= '0;
      end else begin
        sweep_reg <= sweep_next;
      end
    end

    always_ff @(posedge selection_clock or negedge rst_n) begin
      if (!rst_n) begin
        selection_reg <= '0;
      end else begin
        selection_reg <= selection_next;
      end
    end

    assign {best_cand[l], best_score[l]} = best_reg;
    assign {running[l], cand[l]}         = sweep_reg;
    assign {mode_cand[l], mode[l]}       = selection_reg;

    // window bookkeeping, a sweep start or advance wins over a window start
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        counts[l]  <= 1'b0;
        skip[l]    <= 1'b0;
        pending[l] <= 1'b0;
        done[l]    <= 1'b0;
      end else begin
        if (sweep_load) begin
          counts[l] <= 1'b0;
          skip[l]   <= 1'b1;
        end else if (window_start && (beat_line == l)) begin
          counts[l] <= running[l] && !skip[l];
          skip[l]   <= 1'b0;
        end
        pending[l] <= selection_load || (pending[l] && !issue_clear[l]);
        done[l]    <= (done[l] && !done_clear[l] && !start_here) || (compare_here && last);
      end
    end

    assign selection[6*l +: 6] = {mode_cand[l], mode[l]};
  end

  // score memory write
  assign score_write   = compare;
  assign score_address = {end_line, end_cand[3:1]};
  assign score_upper   = end_cand[0];
  assign score_value   = s8_score;

  // The running bit of a BEST read is bit 0 of the line's mode. The selection
  // reads test from the sweep start to the compare that sets done, and mode 3
  // is never written, so the bit falls at that compare, with bits 25:0.
  assign best_data = {mode[best_line][0], mode_cand[best_line], mode[best_line],
                      best_cand[best_line], best_score[best_line]};

endmodule
