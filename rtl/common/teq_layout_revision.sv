// Layout revision in tie cells. Every bit has a tie-high and a tie-low cell,
// and both are kept in every release, so a metal-only revision changes a bit
// by moving its net from one tie cell to the other. The unused cell's output
// is left open.
module teq_layout_revision #(
  parameter logic [3:0] VALUE = 4'd1
) (
  output logic [3:0] revision
);

  for (genvar i = 0; i < 4; i++) begin : g_bit
    (* keep *) logic high;
    (* keep *) logic low;

    (* keep *) sg13g2_tiehi u_one (
      .L_HI (high)
    );

    (* keep *) sg13g2_tielo u_zero (
      .L_LO (low)
    );

    if (VALUE[i]) begin : g_high
      assign revision[i] = high;
    end else begin : g_low
      assign revision[i] = low;
    end
  end

endmodule
