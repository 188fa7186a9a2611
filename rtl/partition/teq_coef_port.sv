// Coefficient memory port shared by four lanes and the probe filter
module teq_coef_port #(
  parameter int GROUP = 0,
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic [5:0]            slot,
  input  logic [2:0]            pass_line,
  input  logic                  pass_train,

  input  logic                  clear_active,
  input  logic [7:0]            clear_addr,

  input  logic [LANES-1:0][63:0] lane_word,

  input  logic                  probe_read,
  input  logic                  probe_write,
  input  logic [3:0]            probe_cand,
  input  logic                  probe_copy,
  input  logic [1:0]            probe_word,
  input  logic [63:0]           probe_wdata,

  output logic [63:0]           rdata
);

  localparam logic [5:0] LAST_READ   = 6'd30;
  localparam logic [5:0] FIRST_WRITE = 6'd7;
  localparam logic [5:0] LAST_WRITE  = 6'd37;

  // working accesses of a training pass: read m in slot 2 m, write m back in
  // slot 2 m + 7
  logic       work_read;
  logic       work_write;
  logic [3:0] access;
  logic [1:0] lane;
  logic [1:0] word;
  logic       lane_present;
  logic       probe_here;

  assign work_read    = (slot <= LAST_READ) && !slot[0];
  assign work_write   = (slot >= FIRST_WRITE) && (slot <= LAST_WRITE) && slot[0];
  assign access       = work_read ? slot[4:1] : 4'((slot - FIRST_WRITE) >> 1);
  assign lane         = access[1:0];
  assign word         = access[3:2];
  assign lane_present = (32'(lane) < LANES);
  assign probe_here   = (probe_cand[3:2] == 2'(GROUP));

  // port
  logic        enable;
  logic        write;
  logic [7:0]  addr;
  logic [63:0] wdata;

  always_comb begin
    enable = 1'b1;
    write  = 1'b1;
    addr   = clear_addr;
    wdata  = '0;
    if (!clear_active) begin
      enable = 1'b0;
      write  = 1'b0;
      addr   = {pass_line, lane, 1'b0, word};
      for (int l = 0; l < LANES; l++) begin
        if (lane == 2'(l)) begin
          wdata = lane_word[l];
        end
      end
      if (work_read) begin
        enable = lane_present && pass_train;
      end else if (work_write) begin
        enable = lane_present && pass_train;
        write  = 1'b1;
      end else if (probe_here && (probe_read || probe_write)) begin
        enable = 1'b1;
        write  = probe_write;
        addr   = {pass_line, probe_cand[1:0], probe_copy, probe_word};
        wdata  = probe_wdata;
      end
    end
  end

  teq_sram_256x64 u_sram (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (enable),
    .write   (write),
    .addr    (addr),
    .wdata   (wdata),
    .wmask   ('1),
    .rdata   (rdata)
  );

endmodule
