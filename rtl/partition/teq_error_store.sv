// Error signs, two bits for each line and candidate, written once a pass
module teq_error_store #(
  parameter int CANDIDATES = 8
) (
  input  logic                       clk,
  input  logic                       scan_en,
  input  logic [5:0]                 slot,
  input  logic [2:0]                 pass_line,
  input  logic [CANDIDATES-1:0][1:0] lane_sign,
  output logic [CANDIDATES-1:0][1:0] stored_sign
);

  // every lane holds its new sign by the end of slot 40
  localparam logic [5:0] WRITE_SLOT = 6'd41;

  logic [7:0][CANDIDATES-1:0][1:0] signs;

  for (genvar line = 0; line < 8; line++) begin : g_line
    logic                       line_clk;
    logic [CANDIDATES-1:0][1:0] line_signs;

    teq_clock_gate u_gate (
      .clk     (clk),
      .enable  ((slot == WRITE_SLOT) && (pass_line == 3'(line))),
      .scan_en (scan_en),
      .gclk    (line_clk)
    );

    always_ff @(posedge line_clk) begin
      line_signs <= lane_sign;
    end

    assign signs[line] = line_signs;
  end

  assign stored_sign = signs[pass_line];

endmodule
