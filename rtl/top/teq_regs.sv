// APB register block of the core domain. Local registers and the best table
// answer in the next cycle, score memory reads and partition accesses when
// their data return. Unlisted addresses answer 0 with an error.
module teq_regs #(
  parameter int CANDIDATES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        access_start,
  input  logic [15:2] access_addr,
  input  logic        access_write,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic [31:0] access_rdata,
  output logic        access_error,

  output logic [1:0]  window,
  output logic [7:0]  gap,
  output logic        sweep_start,
  output logic [4:0]  sweep_line,
  output logic [31:0] done_clear,
  input  logic [31:0] done,
  output logic [31:0] order_clear,
  input  logic [31:0] order_error,
  output logic [4:0]  best_line,
  input  logic [26:0] best_data,
  output logic        score_read,
  output logic [7:0]  score_read_address,
  input  logic        score_read_valid,
  input  logic [31:0] score_read_data,
  input  logic [3:0]  part_ready,

  output logic        cfg_start,
  output logic [1:0]  cfg_part,
  output logic        cfg_write,
  output logic [10:0] cfg_addr,
  output logic [15:0] cfg_wdata,
  input  logic        cfg_done,
  input  logic [15:0] cfg_rdata
);

  // address decode
  logic       is_local;
  logic       is_best;
  logic       is_score;
  logic       is_part;
  logic [2:0] offset;

  assign is_local = access_addr[15:5] == '0;
  assign is_best  = access_addr[15:7] == 9'b0000_0001_0;
  assign is_score = access_addr[15:10] == 6'b0001_00;
  assign is_part  = access_addr[15];
  assign offset   = access_addr[4:2];

  localparam logic [2:0] INFO   = 3'd0;
  localparam logic [2:0] WINDOW = 3'd1;
  localparam logic [2:0] GAP    = 3'd2;
  localparam logic [2:0] SWEEP  = 3'd3;
  localparam logic [2:0] DONE   = 3'd4;
  localparam logic [2:0] ORDER  = 3'd5;
  localparam logic [2:0] READY  = 3'd6;

  logic local_write;
  logic unlisted;

  assign local_write = access_start && access_write && is_local;
  assign unlisted    = !(is_local && offset != 3'd7) && !is_best && !is_score && !is_part;

  // configuration registers, the gates stay open in reset
  logic window_clock;
  logic gap_clock;

  teq_clock_gate u_window_gate (
    .clk     (clk),
    .enable  ((local_write && offset == WINDOW) || !rst_n),
    .scan_en (scan_en),
    .gclk    (window_clock)
  );

  teq_clock_gate u_gap_gate (
    .clk     (clk),
    .enable  ((local_write && offset == GAP) || !rst_n),
    .scan_en (scan_en),
    .gclk    (gap_clock)
  );

  always_ff @(posedge window_clock or negedge rst_n) begin
    if (!rst_n) begin
      window <= 2'd1;
    end else begin
      window <= access_wdata[1:0];
    end
  end

  always_ff @(posedge gap_clock or negedge rst_n) begin
    if (!rst_n) begin
      gap <= 8'd24;
    end else begin
      gap <= access_wdata[7:0];
    end
  end

  // strobes, the held write data carry the line and the masks
  logic done_strobe;
  logic order_strobe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_start  <= 1'b0;
      done_strobe  <= 1'b0;
      order_strobe <= 1'b0;
    end else begin
      sweep_start  <= local_write && offset == SWEEP;
      done_strobe  <= local_write && offset == DONE;
      order_strobe <= local_write && offset == ORDER;
    end
  end

  assign sweep_line  = access_wdata[4:0];
  assign done_clear  = done_strobe ? access_wdata : '0;
  assign order_clear = order_strobe ? access_wdata : '0;

  // layout revision (Interface, section APB registers), raised by every
  // metal-only revision and by a new base layout of a new function
  localparam logic [3:0] LAYOUT_REVISION = 4'd5;

  logic [3:0] revision;

  teq_layout_revision #(
    .VALUE (LAYOUT_REVISION)
  ) u_revision (
    .revision (revision)
  );

  // read data of the registers answering at once
  logic [31:0] local_data;

  assign best_line = access_addr[6:2];

  always_comb begin
    local_data = '0;
    if (is_best) begin
      local_data = {5'd0, best_data};
    end else if (is_local) begin
      case (offset)
        INFO:    local_data = {24'd0, revision, 4'(CANDIDATES)};
        WINDOW:  local_data = {30'd0, window};
        GAP:     local_data = {24'd0, gap};
        DONE:    local_data = done;
        ORDER:   local_data = order_error;
        READY:   local_data = {28'd0, part_ready};
        default: local_data = '0;
      endcase
    end
  end

  // score memory and partitions answer later
  logic wait_score;
  logic wait_cfg;
  logic answer_now;

  assign answer_now = access_start && !(is_score && !access_write) && !is_part;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      score_read  <= 1'b0;
      cfg_start   <= 1'b0;
      wait_score  <= 1'b0;
      wait_cfg    <= 1'b0;
      access_done <= 1'b0;
    end else begin
      score_read  <= access_start && is_score && !access_write;
      cfg_start   <= access_start && is_part;
      access_done <= answer_now || (wait_score && score_read_valid) || (wait_cfg && cfg_done);
      if (access_start && is_score && !access_write) begin
        wait_score <= 1'b1;
      end else if (score_read_valid) begin
        wait_score <= 1'b0;
      end
      if (access_start && is_part) begin
        wait_cfg <= 1'b1;
      end else if (cfg_done) begin
        wait_cfg <= 1'b0;
      end
    end
  end

  // read data
  // The gate opens at every access start and every late answer, which
  // covers each load below with registers alone.
  logic answer_clock;

  teq_clock_gate u_answer_gate (
    .clk     (clk),
    .enable  (access_start || score_read_valid || cfg_done),
    .scan_en (scan_en),
    .gclk    (answer_clock)
  );

  always_ff @(posedge answer_clock) begin
    if (answer_now) begin
      access_rdata <= local_data;
      access_error <= unlisted;
    end else if (wait_score && score_read_valid) begin
      access_rdata <= score_read_data;
      access_error <= 1'b0;
    end else if (wait_cfg && cfg_done) begin
      access_rdata <= {16'd0, cfg_rdata};
      access_error <= 1'b0;
    end
  end

  assign score_read_address = access_addr[9:2];
  assign cfg_part           = access_addr[14:13];
  assign cfg_addr           = access_addr[12:2];
  assign cfg_write          = access_write;
  assign cfg_wdata          = access_wdata[15:0];

endmodule
