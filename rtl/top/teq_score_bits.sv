// Bits of each bin and the score sum, stages 7 and 8
module teq_score_bits
  import teq_score_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  window,
  input  logic [7:0]  gap,

  input  logic        s6_valid,
  input  logic [4:0]  s6_bin,
  input  logic        s6_last,
  input  logic        s6_end,
  input  logic [23:0] s6_m2,
  input  logic [8:0]  s6_log_power,

  output logic        s8_end,
  output logic [15:0] s8_score
);

  // stage 7: L8 of the noise and the bits of the bin
  logic [8:0]         log_noise;
  logic signed [11:0] margin;
  logic [3:0]         bits;

  assign log_noise = log8_float(s6_m2);

  // snr - gap, with LN = L8(M2) - 8 k
  assign margin = $signed({3'b000, s6_log_power}) - $signed({3'b000, log_noise})
                + $signed({6'd0, {1'b0, window} + 3'd1, 3'b000}) - $signed({4'd0, gap});

  always_comb begin
    if (margin < 0) begin
      bits = 4'd0;
    end else if (margin[11:3] > 9'd15) begin
      bits = 4'd15;
    end else begin
      bits = margin[6:3];
    end
  end

  logic       s7_score;
  logic       s7_first_bin;
  logic       s7_end;
  logic [3:0] s7_bits;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s7_score <= 1'b0;
      s7_end   <= 1'b0;
    end else begin
      s7_score <= s6_valid && s6_last;
      s7_end   <= s6_valid && s6_end;
    end
  end

  // stage 7 data
  logic s7_clock;

  teq_clock_gate u_s7_gate (
    .clk     (clk),
    .enable  (s6_valid),
    .scan_en (scan_en),
    .gclk    (s7_clock)
  );

  always_ff @(posedge s7_clock) begin
    s7_first_bin <= s6_bin == 5'd0;
    s7_bits      <= bits;
  end

  // stage 8: score sum over the last symbol
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s8_end <= 1'b0;
    end else begin
      s8_end <= s7_end;
    end
  end

  // stage 8 data
  logic s8_clock;

  teq_clock_gate u_s8_gate (
    .clk     (clk),
    .enable  (s7_score),
    .scan_en (scan_en),
    .gclk    (s8_clock)
  );

  always_ff @(posedge s8_clock) begin
    if (s7_score) begin
      s8_score <= (s7_first_bin ? 16'd0 : s8_score) + {12'd0, s7_bits};
    end
  end

endmodule
