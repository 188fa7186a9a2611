// Probe output register with a two-entry result queue behind it
//
// A free output register takes a marker first, then the oldest queued result.
// A result on the port stays until it is accepted, so a marker never
// overtakes it. Every pass reserves its queue entry at the start and frees it
// when its result moves to the output register. prb_ready only selects the
// output register's load and is registered for everything else, so the queue,
// the reservation count and the marker's take see the previous cycle's load
// one cycle late and correct their registered state by it.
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
  output logic [2:0]  marker_taken_line,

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

  // last cycle's load of the output register
  logic ready_last;
  logic shown_last;
  logic offer_marker_last;
  logic offer_result_last;
  logic loaded_last;
  logic pop_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_last <= 1'b0;
      shown_last <= 1'b0;
    end else begin
      ready_last <= prb_ready;
      shown_last <= prb_valid;
    end
  end

  assign loaded_last       = !shown_last || ready_last;
  assign marker_taken      = loaded_last && offer_marker_last;
  assign marker_taken_line = prb_line;
  assign pop_last          = loaded_last && offer_result_last;

  // queue as it stands after last cycle's pop
  logic             head_valid;
  logic             tail_valid;
  logic [ENTRY-1:0] head;
  logic [1:0]       reserved_now;
  logic [ENTRY-1:0] incoming;

  assign head_valid   = pop_last ? queue_valid[1] : queue_valid[0];
  assign tail_valid   = pop_last ? 1'b0 : queue_valid[1];
  assign head         = pop_last ? queue_second : queue_first;
  assign reserved_now = reserved - 2'(pop_last);
  assign result_room  = (reserved_now < 2'd2);
  assign incoming     = {result_cand, result_mode, result_line, result_data};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid       <= '0;
      reserved          <= '0;
      offer_marker_last <= 1'b0;
      offer_result_last <= 1'b0;
    end else begin
      queue_valid[0]    <= head_valid || result_push;
      queue_valid[1]    <= tail_valid || (result_push && head_valid);
      reserved          <= reserved_now + 2'(pass_start);
      offer_marker_last <= marker_valid;
      offer_result_last <= !marker_valid && head_valid;
    end
  end

  // queue entries
  logic first_clk;
  logic second_clk;

  teq_clock_gate u_first_gate (
    .clk     (clk),
    .enable  ((pop_last && queue_valid[1]) || (result_push && !head_valid)),
    .scan_en (scan_en),
    .gclk    (first_clk)
  );

  teq_clock_gate u_second_gate (
    .clk     (clk),
    .enable  (result_push && head_valid),
    .scan_en (scan_en),
    .gclk    (second_clk)
  );

  always_ff @(posedge first_clk) begin
    if (pop_last && queue_valid[1]) begin
      queue_first <= queue_second;
    end else begin
      queue_first <= incoming;
    end
  end

  always_ff @(posedge second_clk) begin
    queue_second <= incoming;
  end

  // output register
  logic free;

  assign free = !prb_valid || prb_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prb_valid  <= 1'b0;
      prb_marker <= 1'b0;
    end else if (free) begin
      prb_valid  <= marker_valid || head_valid;
      prb_marker <= marker_valid;
    end
  end

  // output data
  // The gate opens while a beat waits, since prb_ready is late.
  logic data_clk;

  teq_clock_gate u_data_gate (
    .clk     (clk),
    .enable  (marker_valid || head_valid),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (free) begin
      if (marker_valid) begin
        prb_data <= '0;
        prb_line <= marker_line;
        prb_mode <= marker_mode;
        prb_cand <= marker_cand;
      end else begin
        {prb_cand, prb_mode, prb_line, prb_data} <= head;
      end
    end
  end

endmodule
