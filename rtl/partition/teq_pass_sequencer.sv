// Pass sequencer
//
// A pass starts when the input buffer holds a sample, the slot counter has
// reached slot 43 (or is idle) and the probe queue has room for the result.
// At the start we copy the line's state and the configuration into pass
// registers that stay put for the 44 slots, and advance the line's phase and
// history index. After reset the clear address steps through 512 cycles
// before any pass or request is allowed.
module teq_pass_sequencer #(
  parameter int CANDIDATES = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       sample_valid,
  input  logic [2:0]                 sample_line,
  input  logic [11:0]                sample_data,
  output logic                       sample_take,
  input  logic                       result_room,
  output logic                       stall_set,

  input  logic [3:0]                 cfg_step,
  input  logic [7:0]                 cfg_train,
  input  logic [CANDIDATES-1:0][5:0] cfg_delay,

  output logic                       clear_active,
  output logic                       clear_done,
  output logic [8:0]                 clear_addr,

  output logic [5:0]                 slot,
  output logic [2:0]                 pass_line,
  output logic [11:0]                pass_x,
  output logic [4:0]                 pass_index,
  output logic [5:0]                 pass_phase,
  output logic                       pass_train,
  output logic                       pass_train_start,
  output logic [3:0]                 pass_step,
  output logic [CANDIDATES-1:0][5:0] pass_delay
);

  localparam logic [5:0] LAST_SLOT = 6'd43;
  localparam logic [5:0] IDLE_SLOT = 6'd44;

  // memory clear after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_addr <= '0;
      clear_done <= 1'b0;
    end else if (!clear_done) begin
      clear_addr <= clear_addr + 9'd1;
      clear_done <= (clear_addr == 9'd511);
    end
  end

  assign clear_active = !clear_done;

  // pass start and slot counter
  assign sample_take = clear_done && sample_valid && result_room && (slot >= LAST_SLOT);

  // a sample held back by the probe queue alone
  assign stall_set = clear_done && sample_valid && !result_room && (slot >= LAST_SLOT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= IDLE_SLOT;
    end else if (sample_take) begin
      slot <= '0;
    end else if (slot != IDLE_SLOT) begin
      slot <= slot + 6'd1;
    end
  end

  // per-line state
  logic [7:0][5:0] line_phase;
  logic [7:0]      line_seen;
  logic [7:0][4:0] line_index;

  logic [5:0] start_phase;
  logic       start_train;
  logic       start_training;

  assign start_train    = cfg_train[sample_line];
  assign start_training = start_train && !line_seen[sample_line];
  assign start_phase    = start_training ? 6'd0 : line_phase[sample_line];

  for (genvar line = 0; line < 8; line++) begin : g_line
    logic       line_clk;
    logic [5:0] phase;
    logic       seen;
    logic [4:0] index;

    teq_clock_gate u_gate (
      .clk     (clk),
      .enable  ((sample_take && (sample_line == 3'(line))) || !rst_n),
      .scan_en (scan_en),
      .gclk    (line_clk)
    );

    always_ff @(posedge line_clk or negedge rst_n) begin
      if (!rst_n) begin
        phase <= '0;
        seen  <= 1'b0;
        index <= '0;
      end else begin
        phase <= start_phase + 6'd1;
        seen  <= start_train;
        index <= index + 5'd1;
      end
    end

    assign line_phase[line] = phase;
    assign line_seen[line]  = seen;
    assign line_index[line] = index;
  end

  // pass registers
  logic pass_clk;

  teq_clock_gate u_pass_gate (
    .clk     (clk),
    .enable  (sample_take || !rst_n),
    .scan_en (scan_en),
    .gclk    (pass_clk)
  );

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_line        <= '0;
      pass_index       <= '0;
      pass_phase       <= '0;
      pass_train       <= 1'b0;
      pass_train_start <= 1'b0;
      pass_step        <= '0;
      pass_delay       <= '0;
    end else begin
      pass_line        <= sample_line;
      pass_index       <= line_index[sample_line];
      pass_phase       <= start_phase;
      pass_train       <= start_train;
      pass_train_start <= start_training;
      pass_step        <= cfg_step;
      pass_delay       <= cfg_delay;
    end
  end

  always_ff @(posedge pass_clk) begin
    pass_x <= sample_data;
  end

endmodule
