// FFT input register and beat order tracking. We check each beat against the
// stream's expected line and bin and against its line's window state (open
// bit and symbol index), and only beats in order go on to read the
// accumulators. A beat out of order sets its own line's sticky error bit and
// closes that line's window, whose later beats then break the order too.
module teq_score_order (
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
  input  logic [31:0] order_clear,
  output logic [31:0] order_error,

  // accumulator read, cycle 0
  output logic        read_enable,
  output logic        read_odd,
  output logic [8:0]  read_address,

  // window start and end, cycle 0
  output logic        window_start,
  output logic        window_end,
  output logic [4:0]  beat_line,

  // stage 1
  output logic        s1_valid,
  output logic [4:0]  s1_line,
  output logic [4:0]  s1_bin,
  output logic [15:0] s1_re,
  output logic [15:0] s1_im,
  output logic [3:0]  s1_index,
  output logic        s1_first,
  output logic        s1_last,
  output logic        s1_end
);

  // input register
  logic        in_valid;
  logic [15:0] in_re;
  logic [15:0] in_im;
  logic [4:0]  in_bin;
  logic [4:0]  in_line;
  logic        in_first;
  logic        in_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_ready <= 1'b0;
      in_valid  <= 1'b0;
    end else begin
      fft_ready <= 1'b1;
      in_valid  <= fft_valid && fft_ready;
    end
  end

  // data registers load every cycle, the valid bit qualifies them
  always_ff @(posedge clk) begin
    in_re    <= fft_re;
    in_im    <= fft_im;
    in_bin   <= fft_bin;
    in_line  <= fft_line;
    in_first <= fft_first;
    in_last  <= fft_last;
  end

  // stream and line state
  logic        in_symbol;
  logic [4:0]  expected_line;
  logic [4:0]  expected_bin;
  logic [31:0] open;
  logic [3:0]  index [32];

  logic        line_open;
  logic [3:0]  line_index;
  logic        bin_zero;
  logic        stream_ok;
  logic        window_ok;
  logic        count_ok;
  logic [4:0]  symbol;
  logic [4:0]  window_length;
  logic        in_order;
  logic        broken;

  assign line_open  = open[in_line];
  assign line_index = index[in_line];
  assign bin_zero   = in_bin == 5'd0;

  assign stream_ok = bin_zero ? !in_symbol : (in_symbol && (expected_line == in_line) && (expected_bin == in_bin));

  // symbol number of this beat within its window
  always_comb begin
    if (bin_zero && in_first) begin
      symbol = 5'd1;
    end else if (bin_zero) begin
      symbol = {1'b0, line_index} + 5'd2;
    end else begin
      symbol = {1'b0, line_index} + 5'd1;
    end
  end

  always_comb begin
    if (bin_zero) begin
      window_ok = in_first ? !line_open : line_open;
    end else begin
      window_ok = line_open && (in_first == (line_index == 4'd0));
    end
  end

  assign window_length = 5'd2 << window;
  assign count_ok      = in_last ? (symbol == window_length) : (symbol < window_length);
  assign in_order      = in_valid && stream_ok && window_ok && count_ok;
  assign broken        = in_valid && !in_order;

  // the first symbol starts from zero, so it reads nothing
  assign read_enable  = in_order && !in_first;
  assign read_odd     = in_bin[0];
  assign read_address = {in_line, in_bin[4:1]};

  assign window_start = in_order && bin_zero && in_first;
  assign window_end   = in_order && (in_bin == 5'd31) && in_last;
  assign beat_line    = in_line;

  // the expected position follows every beat, in order or not
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_symbol     <= 1'b0;
      expected_line <= '0;
      expected_bin  <= '0;
    end else if (in_valid) begin
      in_symbol     <= in_bin != 5'd31;
      expected_line <= in_line;
      expected_bin  <= in_bin + 5'd1;
    end
  end

  for (genvar l = 0; l < 32; l++) begin : g_line
    logic this_line;
    assign this_line = in_line == l;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        open[l]        <= 1'b0;
        index[l]       <= '0;
        order_error[l] <= 1'b0;
      end else begin
        if (this_line && broken) begin
          open[l] <= 1'b0;
        end else if (this_line && window_end) begin
          open[l] <= 1'b0;
        end else if (this_line && in_order && bin_zero) begin
          open[l] <= 1'b1;
        end
        if (this_line && in_order && bin_zero) begin
          index[l] <= 4'(symbol - 5'd1);
        end
        // a clear in the cycle of a new error leaves the bit set
        order_error[l] <= (order_error[l] && !order_clear[l]) || (this_line && broken);
      end
    end
  end

  // stage 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= in_order;
    end
  end

  // Stage 1 data load with every beat taken, in order or not, since in_valid
  // is a register and in_order a deep decode.
  logic s1_clock;

  teq_clock_gate u_s1_gate (
    .clk     (clk),
    .enable  (in_valid),
    .scan_en (scan_en),
    .gclk    (s1_clock)
  );

  always_ff @(posedge s1_clock) begin
    s1_line  <= in_line;
    s1_bin   <= in_bin;
    s1_re    <= in_re;
    s1_im    <= in_im;
    s1_index <= 4'(symbol - 5'd1);
    s1_first <= in_first;
    s1_last  <= in_last;
    s1_end   <= in_bin == 5'd31 && in_last;
  end

endmodule
