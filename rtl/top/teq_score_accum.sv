// Accumulator memories, even bins and odd bins, each with its write register.
// A read takes the macro first, so a write that meets a read of its macro
// waits one cycle in the write register. Two reads of one macro never come in
// consecutive cycles, so one cycle is always enough.
module teq_score_accum (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic        read_odd,
  input  logic [8:0]  read_address,
  input  logic        write_enable,
  input  logic        write_odd,
  input  logic [8:0]  write_address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data_even,
  output logic [63:0] read_data_odd
);

  logic [63:0] read_data [2];

  for (genvar m = 0; m < 2; m++) begin : g_macro
    logic        read_here;
    logic        pending;
    logic [8:0]  pending_address;
    logic [63:0] pending_data;
    logic        load;
    logic        pending_clock;

    assign read_here = read_enable && (read_odd == m[0]);
    assign load      = write_enable && (write_odd == m[0]);

    // write register
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pending <= 1'b0;
      end else if (load) begin
        pending <= 1'b1;
      end else if (!read_here) begin
        pending <= 1'b0;
      end
    end

    // write register data
    teq_clock_gate u_pending_gate (
      .clk     (clk),
      .enable  (load),
      .scan_en (scan_en),
      .gclk    (pending_clock)
    );

    always_ff @(posedge pending_clock) begin
      if (load) begin
        pending_address <= write_address;
        pending_data    <= write_data;
      end
    end

    teq_sram_512x64 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (read_here || pending),
      .write   (!read_here),
      .addr    (read_here ? read_address : pending_address),
      .wdata   (pending_data),
      .wmask   ({64{1'b1}}),
      .rdata   (read_data[m])
    );
  end

  assign read_data_even = read_data[0];
  assign read_data_odd  = read_data[1];

endmodule
