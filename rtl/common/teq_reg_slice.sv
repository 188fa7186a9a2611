// Full register slice: valid, data and ready all registered. The data and
// skid registers load behind clock gates, whose enables may use in_valid or
// out_ready only where the instance says that the top's own registers drive
// them (LOCAL_VALID, LOCAL_READY). A partition or chip port arrives too late
// for a gate's enable, so without a local in_valid the data register stays
// on the free clock.
module teq_reg_slice #(
  parameter int WIDTH        = 8,
  parameter bit LOCAL_VALID  = 1'b0,
  parameter bit LOCAL_READY  = 1'b0,
  parameter int UNGATED_BITS = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;

  wire in_fire  = in_valid && in_ready;
  wire out_free = !out_valid || out_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid  <= skid_valid || in_fire;
        skid_valid <= 1'b0;
      end else if (in_fire) begin
        skid_valid <= 1'b1;
      end
      in_ready <= out_free ? 1'b1 : !(skid_valid || in_fire);
    end
  end

  // data and skid gates
  // The data gate opens for a skid word as well as for an input transfer,
  // because the skid word moves up when out_ready rises.
  logic main_clock;
  logic skid_clock;

  if (LOCAL_VALID) begin : g_main_gate
    teq_clock_gate u_main_gate (
      .clk     (clk),
      .enable  (skid_valid || in_fire),
      .scan_en (scan_en),
      .gclk    (main_clock)
    );
  end else begin : g_main_free
    assign main_clock = clk;
  end

  teq_clock_gate u_skid_gate (
    .clk     (clk),
    .enable  ((LOCAL_VALID ? in_fire : in_ready) && (LOCAL_READY ? !out_free : out_valid)),
    .scan_en (scan_en),
    .gclk    (skid_clock)
  );

  // data registers carry no reset
  logic [WIDTH-1:0] main_next;

  assign main_next = skid_valid ? skid_data : in_data;

  if (UNGATED_BITS == 0) begin : g_main
    always_ff @(posedge main_clock) begin
      if (out_free) begin
        out_data <= main_next;
      end
    end
  end else begin : g_main_split
    // The low bits stay on the free clock, so that they follow the input
    // from reset on as before. The probe marker is one of them.
    logic [WIDTH-1:UNGATED_BITS] gated_data;
    logic [UNGATED_BITS-1:0]     free_data;

    always_ff @(posedge main_clock) begin
      if (out_free) begin
        gated_data <= main_next[WIDTH-1:UNGATED_BITS];
      end
    end

    always_ff @(posedge clk) begin
      if (out_free) begin
        free_data <= main_next[UNGATED_BITS-1:0];
      end
    end

    assign out_data = {gated_data, free_data};
  end

  always_ff @(posedge skid_clock) begin
    if (in_fire && !out_free) begin
      skid_data <= in_data;
    end
  end

endmodule
