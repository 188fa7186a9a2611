// The sample unit passes the decimator's beats through an input register into
// one eight-entry FIFO per partition, chosen by the line's upper two bits.
// smp_ready is a register that we load with the next cycle's answer, so it
// falls only while the beat in the input register finds its FIFO full.
module teq_sample_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [4:0]  smp_line,
  input  logic [11:0] smp_data,
  output logic [3:0]  part_valid,
  input  logic [3:0]  part_ready,
  output logic [59:0] part_data
);

  logic        held_valid;
  logic [4:0]  held_line;
  logic [11:0] held_data;
  logic        accept;
  logic        move;
  logic        held_valid_next;
  logic [1:0]  part_next;
  logic [3:0]  push;
  logic [3:0]  fifo_full;
  logic [3:0]  fifo_full_next;

  assign accept          = smp_valid && smp_ready;
  assign move            = held_valid && !fifo_full[held_line[4:3]];
  assign held_valid_next = accept || (held_valid && !move);
  assign part_next       = accept ? smp_line[4:3] : held_line[4:3];

  // input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      smp_ready  <= 1'b0;
    end else begin
      held_valid <= held_valid_next;
      smp_ready  <= !(held_valid_next && fifo_full_next[part_next]);
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      held_line <= smp_line;
      held_data <= smp_data;
    end
  end

  // one FIFO per partition
  for (genvar p = 0; p < 4; p++) begin : g_fifo
    assign push[p] = move && (held_line[4:3] == p);

    teq_sample_fifo #(
      .WIDTH (15)
    ) u_fifo (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (push[p]),
      .push_data ({held_line[2:0], held_data}),
      .full      (fifo_full[p]),
      .full_next (fifo_full_next[p]),
      .out_valid (part_valid[p]),
      .out_ready (part_ready[p]),
      .out_data  (part_data[15*p +: 15])
    );
  end

endmodule
