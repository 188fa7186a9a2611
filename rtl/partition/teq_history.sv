// History memory, window register and the lane tap selection
//
// Slots 0 to 15 read w[1] to w[16] of the pass's line into the window
// register, and slot 16 writes x. For each of the four lane schedules we
// register, one slot ahead, the update sample w[k+1] >>> step of the tap that
// the lanes process next and, in the slot of that tap, its product sample w[k].
// Lanes 4 g + i share schedule i because every coefficient memory runs the
// same table, and schedule i lags schedule 0 by 2 i slots.
module teq_history #(
  parameter int SCHEDULES = 4
) (
  input  logic                      clk,
  input  logic                      scan_en,
  input  logic [5:0]                slot,
  input  logic [2:0]                pass_line,
  input  logic [4:0]                pass_index,
  input  logic [11:0]               pass_x,
  input  logic [3:0]                pass_step,
  input  logic                      pass_train,

  input  logic                      clear_active,
  input  logic [7:0]                clear_addr,

  output logic [15:1][11:0]          window,
  output logic [SCHEDULES-1:0][11:0] update_sample,
  output logic [SCHEDULES-1:0][11:0] product_sample
);

  localparam logic [5:0] WRITE_SLOT         = 6'd16;
  localparam logic [5:0] LAST_SCHEDULE_SLOT = 6'd36;

  // memory port
  logic        enable;
  logic        write;
  logic [7:0]  addr;
  logic [15:0] wdata;
  // only bits 11:0 of a stored sample are read back
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        pass_read;
  logic        pass_write;
  logic [4:0]  read_index;

  assign pass_read  = (slot < WRITE_SLOT);
  assign pass_write = (slot == WRITE_SLOT);
  assign read_index = pass_index - 5'd1 - slot[4:0];

  always_comb begin
    enable = 1'b1;
    write  = 1'b1;
    addr   = clear_addr;
    wdata  = '0;
    if (!clear_active) begin
      enable = pass_read || pass_write;
      write  = pass_write;
      addr   = {pass_line, pass_write ? pass_index : read_index};
      wdata  = {{4{pass_x[11]}}, pass_x};
    end
  end

  teq_sram_256x16 u_sram (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (enable),
    .write   (write),
    .addr    (addr),
    .wdata   (wdata),
    .wmask   ('1),
    .rdata   (rdata)
  );

  // window register, entry e loaded at the end of slot e + 1
  logic [16:1][11:0] entries;

  for (genvar e = 1; e <= 16; e++) begin : g_window
    logic        entry_clk;
    logic [11:0] entry;

    teq_clock_gate u_gate (
      .clk     (clk),
      .enable  (slot == 6'(e + 1)),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= rdata[11:0];
    end

    assign entries[e] = entry;
  end

  assign window = entries[15:1];

  // Schedule 0 selects its samples from the window. Schedule i runs the same
  // taps 2 i slots later on the same window, so it takes schedule 0's samples
  // through a delay line of two registers per step instead of a selector.
  logic [16:0][11:0] taps;
  logic [3:0]        next_tap;
  logic [3:0]        this_tap;
  logic [11:0]       next_sample;

  assign taps     = {entries, pass_x};
  assign next_tap = {2'((slot - 6'd2) >> 3), 2'(slot - 6'd2)};
  assign this_tap = {2'((slot - 6'd3) >> 3), 2'(slot - 6'd3)};

  // w[1] to w[4] come from the capture register in the slot in which they
  // enter the window, one slot before the window holds them
  assign next_sample = (slot < 6'd6) ? rdata[11:0] : taps[5'(next_tap) + 5'd1];

  // Only a training pass uses the schedules. The lanes take their samples in
  // slots 3 to 37, so every stage of the delay line loads at the ends of slots
  // 2 to 36, and the gate opens from slot 0 to 36 of such a pass.
  logic schedule_clk;

  teq_clock_gate u_schedule_gate (
    .clk     (clk),
    .enable  (pass_train && (slot <= LAST_SCHEDULE_SLOT)),
    .scan_en (scan_en),
    .gclk    (schedule_clk)
  );

  always_ff @(posedge schedule_clk) begin
    update_sample[0]  <= signed'(next_sample) >>> pass_step;
    product_sample[0] <= taps[this_tap];
  end

  for (genvar i = 1; i < SCHEDULES; i++) begin : g_delay
    logic [11:0] update_half;
    logic [11:0] product_half;

    always_ff @(posedge schedule_clk) begin
      update_half       <= update_sample[i - 1];
      product_half      <= product_sample[i - 1];
      update_sample[i]  <= update_half;
      product_sample[i] <= product_half;
    end
  end

endmodule
