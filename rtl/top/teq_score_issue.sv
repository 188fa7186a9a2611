// Selection issue register of one partition, lowest pending line first
module teq_score_issue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  pending,
  input  logic [47:0] selection,
  output logic [7:0]  issue_clear,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [8:0]  out_data
);

  logic [2:0] lowest;
  logic       load;

  always_comb begin
    lowest = '0;
    for (int l = 7; l >= 0; l--) begin
      if (pending[l]) begin
        lowest = 3'(l);
      end
    end
  end

  assign load        = (pending != '0) && (!out_valid || out_ready);
  assign issue_clear = load ? (8'd1 << lowest) : 8'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (load) begin
      out_valid <= 1'b1;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  // line, candidate, mode
  logic data_clock;

  teq_clock_gate u_data_gate (
    .clk     (clk),
    .enable  (load),
    .scan_en (scan_en),
    .gclk    (data_clock)
  );

  always_ff @(posedge data_clock) begin
    if (load) begin
      out_data <= {lowest, selection[6*lowest +: 6]};
    end
  end

endmodule
