// Welford update of the running mean, stages 2 to 4. Stage 3 forms the
// deviation from the stored mean and the step towards the new sample, and
// stage 4 the new mean and the two deviation products, which are never
// negative because both factors have the same sign.
module teq_score_welford
  import teq_score_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        s1_valid,
  input  logic [4:0]  s1_line,
  input  logic [4:0]  s1_bin,
  input  logic [15:0] s1_re,
  input  logic [15:0] s1_im,
  input  logic [3:0]  s1_index,
  input  logic        s1_first,
  input  logic        s1_last,
  input  logic        s1_end,

  input  logic [63:0] read_data_even,
  input  logic [63:0] read_data_odd,

  output logic        s4_valid,
  output logic [4:0]  s4_line,
  output logic [4:0]  s4_bin,
  output logic        s4_last,
  output logic        s4_end,
  output logic [19:0] s4_mean_re,
  output logic [19:0] s4_mean_im,
  output logic [23:0] s4_m2,
  output logic [39:0] s4_product_re,
  output logic [39:0] s4_product_im
);

  // stage 2: rate lookup while the accumulator read completes
  logic        s2_valid;
  logic [4:0]  s2_line;
  logic [4:0]  s2_bin;
  logic [15:0] s2_re;
  logic [15:0] s2_im;
  logic [12:0] s2_rate;
  logic        s2_first;
  logic        s2_last;
  logic        s2_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  // stage 2 data
  logic s2_clock;

  teq_clock_gate u_s2_gate (
    .clk     (clk),
    .enable  (s1_valid),
    .scan_en (scan_en),
    .gclk    (s2_clock)
  );

  always_ff @(posedge s2_clock) begin
    s2_line  <= s1_line;
    s2_bin   <= s1_bin;
    s2_re    <= s1_re;
    s2_im    <= s1_im;
    s2_rate  <= update_rate(s1_index);
    s2_first <= s1_first;
    s2_last  <= s1_last;
    s2_end   <= s1_end;
  end

  // stage 3: delta and step
  logic [63:0]        word;
  logic signed [19:0] mean_re;
  logic signed [19:0] mean_im;
  logic signed [20:0] delta_re;
  logic signed [20:0] delta_im;
  logic signed [34:0] scaled_re;
  logic signed [34:0] scaled_im;

  // the first symbol of a window starts from zero
  assign word     = s2_first ? 64'd0 : (s2_bin[0] ? read_data_odd : read_data_even);
  assign mean_re  = word[19:0];
  assign mean_im  = word[39:20];
  assign delta_re = {s2_re[15], s2_re, 4'd0} - {mean_re[19], mean_re};
  assign delta_im = {s2_im[15], s2_im, 4'd0} - {mean_im[19], mean_im};
  assign scaled_re = delta_re * $signed({1'b0, s2_rate});
  assign scaled_im = delta_im * $signed({1'b0, s2_rate});

  logic               s3_valid;
  logic [4:0]         s3_line;
  logic [4:0]         s3_bin;
  logic               s3_last;
  logic               s3_end;
  logic signed [19:0] s3_mean_re;
  logic signed [19:0] s3_mean_im;
  logic [23:0]        s3_m2;
  logic signed [20:0] s3_delta_re;
  logic signed [20:0] s3_delta_im;
  logic signed [20:0] s3_step_re;
  logic signed [20:0] s3_step_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  // stage 3 data
  logic s3_clock;

  teq_clock_gate u_s3_gate (
    .clk     (clk),
    .enable  (s2_valid),
    .scan_en (scan_en),
    .gclk    (s3_clock)
  );

  always_ff @(posedge s3_clock) begin
    s3_line     <= s2_line;
    s3_bin      <= s2_bin;
    s3_last     <= s2_last;
    s3_end      <= s2_end;
    s3_mean_re  <= mean_re;
    s3_mean_im  <= mean_im;
    s3_m2       <= word[63:40];
    s3_delta_re <= delta_re;
    s3_delta_im <= delta_im;
    s3_step_re  <= 21'(scaled_re >>> 12);
    s3_step_im  <= 21'(scaled_im >>> 12);
  end

  // stage 4: new mean, delta2 and the products
  logic signed [21:0] sum_re;
  logic signed [21:0] sum_im;
  logic signed [20:0] delta2_re;
  logic signed [20:0] delta2_im;
  logic [39:0]        product_re;
  logic [39:0]        product_im;

  assign sum_re     = {{2{s3_mean_re[19]}}, s3_mean_re} + {s3_step_re[20], s3_step_re};
  assign sum_im     = {{2{s3_mean_im[19]}}, s3_mean_im} + {s3_step_im[20], s3_step_im};
  assign delta2_re  = s3_delta_re - s3_step_re;
  assign delta2_im  = s3_delta_im - s3_step_im;
  // exact in 40 bits, both factors share their sign
  assign product_re = s3_delta_re * delta2_re;
  assign product_im = s3_delta_im * delta2_im;

  function automatic logic [19:0] limit20(input logic signed [21:0] value);
    if (value > 22'sd524287) begin
      return 20'h7FFFF;
    end
    if (value < -22'sd524288) begin
      return 20'h80000;
    end
    return value[19:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  // stage 4 data
  logic s4_clock;

  teq_clock_gate u_s4_gate (
    .clk     (clk),
    .enable  (s3_valid),
    .scan_en (scan_en),
    .gclk    (s4_clock)
  );

  always_ff @(posedge s4_clock) begin
    s4_line       <= s3_line;
    s4_bin        <= s3_bin;
    s4_last       <= s3_last;
    s4_end        <= s3_end;
    s4_mean_re    <= limit20(sum_re);
    s4_mean_im    <= limit20(sum_im);
    s4_m2         <= s3_m2;
    s4_product_re <= product_re;
    s4_product_im <= product_im;
  end

endmodule
