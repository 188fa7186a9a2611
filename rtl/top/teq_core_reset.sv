// Core reset synchronizer and one reset register for each partition
//
// The two-flop synchronizer releases the core on clk. Each partition pin takes
// a register of its own, cleared by the synchronized core reset and released
// one clk edge after it, so the pin is the end of a short clocked path and
// every partition leaves reset on the same edge.
module teq_core_reset (
  input  logic       clk,
  input  logic       rst_n_in,
  input  logic       scan_mode,
  output logic       core_rst_n,
  output logic [3:0] part_rst_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // The tester drives the resets directly in scan mode. Kit muxes keep each
  // bypass a single cell, so synthesis can't fold the reset port into a tree.
  sg13g2_mux2_1 u_core_bypass (
    .A0 (stage2),
    .A1 (rst_n_in),
    .S  (scan_mode),
    .X  (core_rst_n)
  );

  // partition reset registers
  logic part0;
  logic part1;
  logic part2;
  logic part3;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      part0 <= 1'b0;
      part1 <= 1'b0;
      part2 <= 1'b0;
      part3 <= 1'b0;
    end else begin
      part0 <= 1'b1;
      part1 <= 1'b1;
      part2 <= 1'b1;
      part3 <= 1'b1;
    end
  end

  sg13g2_mux2_1 u_part0_bypass (
    .A0 (part0),
    .A1 (rst_n_in),
    .S  (scan_mode),
    .X  (part_rst_n[0])
  );

  sg13g2_mux2_1 u_part1_bypass (
    .A0 (part1),
    .A1 (rst_n_in),
    .S  (scan_mode),
    .X  (part_rst_n[1])
  );

  sg13g2_mux2_1 u_part2_bypass (
    .A0 (part2),
    .A1 (rst_n_in),
    .S  (scan_mode),
    .X  (part_rst_n[2])
  );

  sg13g2_mux2_1 u_part3_bypass (
    .A0 (part3),
    .A1 (rst_n_in),
    .S  (scan_mode),
    .X  (part_rst_n[3])
  );

endmodule
