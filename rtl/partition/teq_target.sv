// Target memory, read by a training pass in slots 20 + c and by firmware in the others
module teq_target #(
  parameter int CANDIDATES = 8
) (
  input  logic                       clk,
  input  logic                       scan_en,
  input  logic [5:0]                 slot,
  input  logic [2:0]                 pass_line,
  input  logic [5:0]                 pass_phase,
  input  logic                       pass_train,
  input  logic [CANDIDATES-1:0][5:0] pass_delay,

  input  logic                       clear_active,
  input  logic [8:0]                 clear_addr,

  input  logic                       fw_valid,
  input  logic                       fw_write,
  input  logic [8:0]                 fw_addr,
  input  logic [15:0]                fw_wdata,
  output logic                       fw_grant,

  output logic [15:0]                rdata
);

  localparam logic [5:0] FIRST_READ = 6'd20;

  logic [5:0] offset;
  logic       pass_slot;
  logic       pass_read;
  logic [5:0] delay;
  logic [5:0] index;

  assign offset    = slot - FIRST_READ;
  assign pass_slot = (slot >= FIRST_READ) && (offset < 6'(CANDIDATES));
  assign pass_read = pass_slot && pass_train;

  always_comb begin
    delay = '0;
    for (int c = 0; c < CANDIDATES; c++) begin
      if (offset == 6'(c)) begin
        delay = pass_delay[c];
      end
    end
  end

  assign index    = pass_phase - delay;
  // The slots stay reserved in a pass that does not train, so that firmware
  // waits exactly as long in every pass.
  assign fw_grant = fw_valid && !pass_slot && !clear_active;

  // port
  logic        enable;
  logic        write;
  logic [8:0]  addr;
  logic [15:0] wdata;

  always_comb begin
    enable = 1'b1;
    write  = 1'b1;
    addr   = clear_addr;
    wdata  = '0;
    if (!clear_active) begin
      enable = pass_read || fw_grant;
      write  = !pass_slot && fw_write;
      addr   = pass_read ? {pass_line, index} : fw_addr;
      wdata  = fw_wdata;
    end
  end

  teq_sram_512x16 u_sram (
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
