// Two-entry sample input buffer, head in entry 0
module teq_sample_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear_done,

  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [2:0]  smp_line,
  input  logic [11:0] smp_data,

  output logic        head_valid,
  output logic [2:0]  head_line,
  output logic [11:0] head_data,
  input  logic        take
);

  logic        tail_valid;
  logic [2:0]  tail_line;
  logic [11:0] tail_data;

  logic push;
  logic head_left;
  logic tail_left;
  logic head_next;
  logic tail_next;

  assign push = smp_valid && smp_ready;

  // occupancy after the take, before the push
  assign head_left = take ? tail_valid : head_valid;
  assign tail_left = take ? 1'b0 : tail_valid;

  assign head_next = head_left || push;
  assign tail_next = tail_left || (push && head_left);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      smp_ready  <= 1'b0;
    end else begin
      head_valid <= head_next;
      tail_valid <= tail_next;
      smp_ready  <= clear_done && !tail_next;
    end
  end

  // entry data
  // smp_valid arrives late, so the gates open wherever a push could land and
  // the push still decides what is loaded.
  logic head_clk;
  logic tail_clk;

  teq_clock_gate u_head_gate (
    .clk     (clk),
    .enable  ((take && tail_valid) || (smp_ready && !head_left)),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  teq_clock_gate u_tail_gate (
    .clk     (clk),
    .enable  (smp_ready && head_left),
    .scan_en (scan_en),
    .gclk    (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    if (take && tail_valid) begin
      head_line <= tail_line;
      head_data <= tail_data;
    end else if (push && !head_left) begin
      head_line <= smp_line;
      head_data <= smp_data;
    end
  end

  always_ff @(posedge tail_clk) begin
    if (push && head_left) begin
      tail_line <= smp_line;
      tail_data <= smp_data;
    end
  end

endmodule
