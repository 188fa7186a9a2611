// Deviation sum and signal power, stages 5 and 6. Stage 5 turns the summed
// deviation products into a float and squares the new mean, and stage 6 adds
// that float to the stored deviation sum and takes 8 log2 of the power.
module teq_score_noise
  import teq_score_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        s4_valid,
  input  logic [4:0]  s4_line,
  input  logic [4:0]  s4_bin,
  input  logic        s4_last,
  input  logic        s4_end,
  input  logic [19:0] s4_mean_re,
  input  logic [19:0] s4_mean_im,
  input  logic [23:0] s4_m2,
  input  logic [39:0] s4_product_re,
  input  logic [39:0] s4_product_im,

  output logic        s6_valid,
  output logic [4:0]  s6_line,
  output logic [4:0]  s6_bin,
  output logic        s6_last,
  output logic        s6_end,
  output logic [19:0] s6_mean_re,
  output logic [19:0] s6_mean_im,
  output logic [23:0] s6_m2,
  output logic [8:0]  s6_log_power
);

  // stage 5: q as float, mean squares
  logic [40:0] deviation;
  logic [38:0] square_re;
  logic [38:0] square_im;

  assign deviation = {1'b0, s4_product_re} + {1'b0, s4_product_im};
  assign square_re = $signed(s4_mean_re) * $signed(s4_mean_re);
  assign square_im = $signed(s4_mean_im) * $signed(s4_mean_im);

  logic        s5_valid;
  logic [4:0]  s5_line;
  logic [4:0]  s5_bin;
  logic        s5_last;
  logic        s5_end;
  logic [19:0] s5_mean_re;
  logic [19:0] s5_mean_im;
  logic [23:0] s5_m2;
  logic [23:0] s5_deviation;
  logic [38:0] s5_square_re;
  logic [38:0] s5_square_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
  end

  // stage 5 data
  logic s5_clock;

  teq_clock_gate u_s5_gate (
    .clk     (clk),
    .enable  (s4_valid),
    .scan_en (scan_en),
    .gclk    (s5_clock)
  );

  always_ff @(posedge s5_clock) begin
    s5_line      <= s4_line;
    s5_bin       <= s4_bin;
    s5_last      <= s4_last;
    s5_end       <= s4_end;
    s5_mean_re   <= s4_mean_re;
    s5_mean_im   <= s4_mean_im;
    s5_m2        <= s4_m2;
    s5_deviation <= float_of(deviation);
    s5_square_re <= square_re;
    s5_square_im <= square_im;
  end

  // stage 6: M2_new, P and L8(P)
  logic [39:0] power;

  assign power = {1'b0, s5_square_re} + {1'b0, s5_square_im};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s6_valid <= 1'b0;
    end else begin
      s6_valid <= s5_valid;
    end
  end

  // stage 6 data
  logic s6_clock;

  teq_clock_gate u_s6_gate (
    .clk     (clk),
    .enable  (s5_valid),
    .scan_en (scan_en),
    .gclk    (s6_clock)
  );

  always_ff @(posedge s6_clock) begin
    s6_line      <= s5_line;
    s6_bin       <= s5_bin;
    s6_last      <= s5_last;
    s6_end       <= s5_end;
    s6_mean_re   <= s5_mean_re;
    s6_mean_im   <= s5_mean_im;
    s6_m2        <= float_add(s5_m2, s5_deviation);
    s6_log_power <= log8_int(power);
  end

endmodule
