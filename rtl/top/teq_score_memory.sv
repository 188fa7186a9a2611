// Score memory with two scores a word, where a score write goes ahead of a register read
module teq_score_memory (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        score_write,
  input  logic [7:0]  score_address,
  input  logic        score_upper,
  input  logic [15:0] score_value,
  input  logic        read_request,
  input  logic [7:0]  read_address,
  output logic        read_valid,
  output logic [31:0] read_data
);

  logic read_waiting;
  logic read_issue;
  logic read_issued;

  assign read_issue = (read_request || read_waiting) && !score_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_waiting <= 1'b0;
      read_issued  <= 1'b0;
      read_valid   <= 1'b0;
    end else begin
      read_waiting <= (read_request || read_waiting) && score_write;
      read_issued  <= read_issue;
      read_valid   <= read_issued;
    end
  end

  teq_sram_256x32 u_sram (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (score_write || read_issue),
    .write   (score_write),
    .addr    (score_write ? score_address : read_address),
    .wdata   ({score_value, score_value}),
    .wmask   (score_upper ? 32'hFFFF_0000 : 32'h0000_FFFF),
    .rdata   (read_data)
  );

endmodule
