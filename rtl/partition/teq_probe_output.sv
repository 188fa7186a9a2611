// Probe output register with a two-entry result queue behind it
//
// A free output register takes a marker first, then the oldest queued result.
// A result on the port stays until it is accepted, so a marker never
// overtakes it. Every pass reserves its queue entry at the start and frees it
// when its result moves to the output register.
module teq_probe_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        pass_start,
  output logic        result_room,

  input  logic        result_push,
  input  logic [19:0] result_data,
  input  logic [2:0]  result_line,
  input  logic [1:0]  result_mode,
  input  logic [3:0]  result_cand,

  input  logic        marker_valid,
  input  logic [2:0]  marker_line,
  input  logic [1:0]  marker_mode,
  input  logic [3:0]  marker_cand,
  output logic        marker_taken,

  output logic        prb_valid,
  input  logic        prb_ready,
  output logic [19:0] prb_data,
  output logic [2:0]  prb_line,
  output logic [3:0]  prb_cand,
  output logic [1:0]  prb_mode,
  output logic        prb_marker
);

  localparam int ENTRY = 29;

  logic [1:0]            queue_valid;
  logic [ENTRY-1:0]      queue_first;
  logic [ENTRY-1:0]      queue_second;
  logic [1:0]            reserved;

  logic             free;
  logic             pop;
  logic [ENTRY-1:0] incoming;
  logic             first_left;
  logic             second_left;

  assign free         = !prb_valid || prb_ready;
  assign marker_taken = free && marker_valid;
  assign pop          = free && !marker_valid && queue_valid[0];
  assign result_room  = (reserved < 2'd2);
  assign incoming     = {result_cand, result_mode, result_line, result_data};

  // queue occupancy after the pop, before the push
  assign first_left  = pop ? queue_valid[1] : queue_valid[0];
  assign second_left = pop ? 1'b0 : queue_valid[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= '0;
      reserved    <= '0;
    end else begin
      queue_valid[0] <= first_left || result_push;
      queue_valid[1] <= second_left || (result_push && first_left);
      reserved       <= reserved + 2'(pass_start) - 2'(pop);
    end
  end

  // queue entries
  // pop and first_left follow prb_ready, which arrives late, so the gates leave
  // them out and open on every cycle in which an entry could move.
  logic first_clk;
  logic second_clk;

  teq_clock_gate u_first_gate (
    .clk     (clk),
    .enable  (queue_valid[1] || result_push),
    .scan_en (scan_en),
    .gclk    (first_clk)
  );

  teq_clock_gate u_second_gate (
    .clk     (clk),
    .enable  (result_push),
    .scan_en (scan_en),
    .gclk    (second_clk)
  );

  always_ff @(posedge first_clk) begin
    if (pop && queue_valid[1]) begin
      queue_first <= queue_second;
    end else if (result_push && !first_left) begin
      queue_first <= incoming;
    end
  end

  always_ff @(posedge second_clk) begin
    if (result_push && first_left) begin
      queue_second <= incoming;
    end
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prb_valid  <= 1'b0;
      prb_marker <= 1'b0;
    end else if (free) begin
      prb_valid  <= marker_valid || queue_valid[0];
      prb_marker <= marker_valid;
    end
  end

  // output data
  // The gate opens while a beat waits, since prb_ready is late too.
  logic data_clk;

  teq_clock_gate u_data_gate (
    .clk     (clk),
    .enable  (marker_valid || queue_valid[0]),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (marker_taken) begin
      prb_data <= '0;
      prb_line <= marker_line;
      prb_mode <= marker_mode;
      prb_cand <= marker_cand;
    end else if (pop) begin
      {prb_cand, prb_mode, prb_line, prb_data} <= queue_first;
    end
  end

endmodule
