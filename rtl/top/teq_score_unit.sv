// Score unit with the order check, the accumulators, the Welford pipeline, the
// sweep control and the four selection issue registers
module teq_score_unit #(
  parameter int CANDIDATES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        fft_valid,
  output logic        fft_ready,
  input  logic [15:0] fft_re,
  input  logic [15:0] fft_im,
  input  logic [4:0]  fft_bin,
  input  logic [4:0]  fft_line,
  input  logic        fft_first,
  input  logic        fft_last,

  input  logic [1:0]  window,
  input  logic [7:0]  gap,
  input  logic        sweep_start,
  input  logic [4:0]  sweep_line,
  input  logic [31:0] done_clear,
  output logic [31:0] done,
  input  logic [31:0] order_clear,
  output logic [31:0] order_error,
  input  logic [4:0]  best_line,
  output logic [26:0] best_data,
  input  logic        score_read,
  input  logic [7:0]  score_read_address,
  output logic        score_read_valid,
  output logic [31:0] score_read_data,

  output logic [3:0]  sel_valid,
  input  logic [3:0]  sel_ready,
  output logic [35:0] sel_data
);

  // order stage
  logic        read_enable;
  logic        read_odd;
  logic [8:0]  read_address;
  logic        window_start;
  logic        window_end;
  logic [4:0]  beat_line;
  logic        s1_valid;
  logic [4:0]  s1_line;
  logic [4:0]  s1_bin;
  logic [15:0] s1_re;
  logic [15:0] s1_im;
  logic [3:0]  s1_index;
  logic        s1_first;
  logic        s1_last;
  logic        s1_end;

  teq_score_order u_order (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .fft_valid    (fft_valid),
    .fft_ready    (fft_ready),
    .fft_re       (fft_re),
    .fft_im       (fft_im),
    .fft_bin      (fft_bin),
    .fft_line     (fft_line),
    .fft_first    (fft_first),
    .fft_last     (fft_last),
    .window       (window),
    .order_clear  (order_clear),
    .order_error  (order_error),
    .read_enable  (read_enable),
    .read_odd     (read_odd),
    .read_address (read_address),
    .window_start (window_start),
    .window_end   (window_end),
    .beat_line    (beat_line),
    .s1_valid     (s1_valid),
    .s1_line      (s1_line),
    .s1_bin       (s1_bin),
    .s1_re        (s1_re),
    .s1_im        (s1_im),
    .s1_index     (s1_index),
    .s1_first     (s1_first),
    .s1_last      (s1_last),
    .s1_end       (s1_end)
  );

  // accumulators
  logic        s6_valid;
  logic [4:0]  s6_line;
  logic [4:0]  s6_bin;
  logic        s6_last;
  logic        s6_end;
  logic [19:0] s6_mean_re;
  logic [19:0] s6_mean_im;
  logic [23:0] s6_m2;
  logic [8:0]  s6_log_power;
  logic [63:0] read_data_even;
  logic [63:0] read_data_odd;

  teq_score_accum u_accum (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .read_enable    (read_enable),
    .read_odd       (read_odd),
    .read_address   (read_address),
    .write_enable   (s6_valid),
    .write_odd      (s6_bin[0]),
    .write_address  ({s6_line, s6_bin[4:1]}),
    .write_data     ({s6_m2, s6_mean_im, s6_mean_re}),
    .read_data_even (read_data_even),
    .read_data_odd  (read_data_odd)
  );

  // mean update
  logic        s4_valid;
  logic [4:0]  s4_line;
  logic [4:0]  s4_bin;
  logic        s4_last;
  logic        s4_end;
  logic [19:0] s4_mean_re;
  logic [19:0] s4_mean_im;
  logic [23:0] s4_m2;
  logic [39:0] s4_product_re;
  logic [39:0] s4_product_im;

  teq_score_welford u_welford (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .s1_valid       (s1_valid),
    .s1_line        (s1_line),
    .s1_bin         (s1_bin),
    .s1_re          (s1_re),
    .s1_im          (s1_im),
    .s1_index       (s1_index),
    .s1_first       (s1_first),
    .s1_last        (s1_last),
    .s1_end         (s1_end),
    .read_data_even (read_data_even),
    .read_data_odd  (read_data_odd),
    .s4_valid       (s4_valid),
    .s4_line        (s4_line),
    .s4_bin         (s4_bin),
    .s4_last        (s4_last),
    .s4_end         (s4_end),
    .s4_mean_re     (s4_mean_re),
    .s4_mean_im     (s4_mean_im),
    .s4_m2          (s4_m2),
    .s4_product_re  (s4_product_re),
    .s4_product_im  (s4_product_im)
  );

  // deviation sum and power
  teq_score_noise u_noise (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .s4_valid      (s4_valid),
    .s4_line       (s4_line),
    .s4_bin        (s4_bin),
    .s4_last       (s4_last),
    .s4_end        (s4_end),
    .s4_mean_re    (s4_mean_re),
    .s4_mean_im    (s4_mean_im),
    .s4_m2         (s4_m2),
    .s4_product_re (s4_product_re),
    .s4_product_im (s4_product_im),
    .s6_valid      (s6_valid),
    .s6_line       (s6_line),
    .s6_bin        (s6_bin),
    .s6_last       (s6_last),
    .s6_end        (s6_end),
    .s6_mean_re    (s6_mean_re),
    .s6_mean_im    (s6_mean_im),
    .s6_m2         (s6_m2),
    .s6_log_power  (s6_log_power)
  );

  // bits and score
  logic        s8_end;
  logic [15:0] s8_score;

  teq_score_bits u_bits (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .window       (window),
    .gap          (gap),
    .s6_valid     (s6_valid),
    .s6_bin       (s6_bin),
    .s6_last      (s6_last),
    .s6_end       (s6_end),
    .s6_m2        (s6_m2),
    .s6_log_power (s6_log_power),
    .s8_end       (s8_end),
    .s8_score     (s8_score)
  );

  // sweep, best table and selections
  logic [31:0]  pending;
  logic [191:0] selection;
  logic [31:0]  issue_clear;
  logic         score_write;
  logic [7:0]   score_address;
  logic         score_upper;
  logic [15:0]  score_value;

  teq_score_sweep #(
    .CANDIDATES (CANDIDATES)
  ) u_sweep (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .window_start  (window_start),
    .window_end    (window_end),
    .beat_line     (beat_line),
    .s8_end        (s8_end),
    .s8_score      (s8_score),
    .sweep_start   (sweep_start),
    .sweep_line    (sweep_line),
    .done_clear    (done_clear),
    .done          (done),
    .best_line     (best_line),
    .best_data     (best_data),
    .pending       (pending),
    .selection     (selection),
    .issue_clear   (issue_clear),
    .score_write   (score_write),
    .score_address (score_address),
    .score_upper   (score_upper),
    .score_value   (score_value)
  );

  teq_score_memory u_memory (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .score_write   (score_write),
    .score_address (score_address),
    .score_upper   (score_upper),
    .score_value   (score_value),
    .read_request  (score_read),
    .read_address  (score_read_address),
    .read_valid    (score_read_valid),
    .read_data     (score_read_data)
  );

  // one issue register per partition
  for (genvar p = 0; p < 4; p++) begin : g_issue
    teq_score_issue u_issue (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .pending     (pending[8*p +: 8]),
      .selection   (selection[48*p +: 48]),
      .issue_clear (issue_clear[8*p +: 8]),
      .out_valid   (sel_valid[p]),
      .out_ready   (sel_ready[p]),
      .out_data    (sel_data[9*p +: 9])
    );
  end

endmodule
