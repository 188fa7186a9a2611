// Configuration router, one request at a time to the addressed partition and
// done when that partition's response arrives
module teq_cfg_router (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         cfg_start,
  input  logic [1:0]   cfg_part,
  input  logic         cfg_write,
  input  logic [10:0]  cfg_addr,
  input  logic [15:0]  cfg_wdata,
  output logic         cfg_done,
  output logic [15:0]  cfg_rdata,

  output logic [3:0]   req_valid,
  input  logic [3:0]   req_ready,
  output logic [27:0]  req_data,
  input  logic [3:0]   rsp_valid,
  output logic [3:0]   rsp_ready,
  input  logic [63:0]  rsp_data
);

  logic [3:0] target;
  logic       waiting;
  logic       answer;

  assign target   = 4'd1 << cfg_part;
  assign req_data = {cfg_write, cfg_addr, cfg_wdata};
  assign answer   = waiting && rsp_valid[cfg_part];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid <= '0;
      rsp_ready <= '0;
      waiting   <= 1'b0;
      cfg_done  <= 1'b0;
    end else begin
      cfg_done <= answer;
      if (cfg_start) begin
        req_valid <= target;
      end else begin
        req_valid <= req_valid & ~req_ready;
      end
      if (cfg_start) begin
        rsp_ready <= target;
        waiting   <= 1'b1;
      end else if (answer) begin
        rsp_ready <= '0;
        waiting   <= 1'b0;
      end
    end
  end

  // response data
  logic answer_clock;

  teq_clock_gate u_answer_gate (
    .clk     (clk),
    .enable  (waiting),
    .scan_en (scan_en),
    .gclk    (answer_clock)
  );

  always_ff @(posedge answer_clock) begin
    if (answer) begin
      cfg_rdata <= rsp_data[16*cfg_part +: 16];
    end
  end

endmodule
