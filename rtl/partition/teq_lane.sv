// Candidate lane
//
// The lane loads one coefficient word at a time into four tap registers,
// updates one tap a slot with the sign-error LMS step of the previous pass,
// multiplies each new tap with its sample and accumulates the 16 products.
// Each tap has its own gate, so it is clocked only at the word's load and at
// its own update. After the last product the lane subtracts d * 2**14 and
// keeps the sign of the error, which the error store saves for the line's next
// pass. In a pass that does not train the lane's gates stay closed and the
// sign it keeps is 0.
module teq_lane #(
  parameter int CANDIDATE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [5:0]  slot,
  input  logic        pass_train,
  input  logic        pass_train_start,
  input  logic [1:0]  stored_sign,

  input  logic [63:0] coef_rdata,
  input  logic [15:0] target_rdata,
  input  logic [11:0] update_sample,
  input  logic [11:0] product_sample,

  output logic [63:0] word,
  output logic [1:0]  sign
);

  localparam int SCHEDULE = CANDIDATE % 4;

  localparam logic [5:0] SIGN_LOAD_SLOT = 6'd1;
  localparam logic [5:0] LOAD_SLOT      = 6'(2 * SCHEDULE + 2);
  localparam logic [5:0] TARGET_SLOT    = 6'(22 + CANDIDATE);
  localparam logic [5:0] SUBTRACT_SLOT  = 6'(33 + 2 * SCHEDULE);
  localparam logic [5:0] SIGN_SLOT      = 6'(34 + 2 * SCHEDULE);

  localparam logic [15:0] SEED_TAP = 16'h4000;

  // Controls are decoded one slot ahead and registered. Each word is loaded
  // at offset 0 from its load slot, its taps are updated at 1 to 4,
  // multiplied at 2 to 5 and accumulated at 3 to 6. The tap offset names the
  // tap of an update slot and rests at 0 in every other slot.
  logic [5:0] next_slot;
  logic [5:0] load_offset;
  logic [5:0] update_offset;
  logic [5:0] product_offset;
  logic [5:0] sum_offset;

  assign next_slot      = slot + 6'd1;
  assign load_offset    = next_slot - LOAD_SLOT;
  assign update_offset  = next_slot - (LOAD_SLOT + 6'd1);
  assign product_offset = next_slot - (LOAD_SLOT + 6'd2);
  assign sum_offset     = next_slot - (LOAD_SLOT + 6'd3);

  logic load;
  logic load_first;
  logic update;
  logic product_enable;
  logic sum_enable;
  logic sum_first;
  logic subtract;
  logic target_load;
  logic sign_load;
  logic sign_store;
  logic [1:0] tap_offset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load           <= 1'b0;
      load_first     <= 1'b0;
      update         <= 1'b0;
      product_enable <= 1'b0;
      sum_enable     <= 1'b0;
      sum_first      <= 1'b0;
      subtract       <= 1'b0;
      target_load    <= 1'b0;
      sign_load      <= 1'b0;
      sign_store     <= 1'b0;
      tap_offset     <= 2'd0;
    end else begin
      load           <= (load_offset < 6'd32) && (load_offset[2:0] == 3'd0);
      load_first     <= (load_offset == 6'd0);
      update         <= (update_offset < 6'd32) && !update_offset[2];
      product_enable <= (product_offset < 6'd32) && !product_offset[2];
      sum_enable     <= (sum_offset < 6'd32) && !sum_offset[2];
      sum_first      <= (sum_offset == 6'd0);
      subtract       <= (next_slot == SUBTRACT_SLOT);
      target_load    <= (next_slot == TARGET_SLOT);
      sign_load      <= (next_slot == SIGN_LOAD_SLOT);
      sign_store     <= (next_slot == SIGN_SLOT);
      tap_offset     <= ((update_offset < 6'd32) && !update_offset[2]) ? update_offset[1:0] : 2'd0;
    end
  end

  // tap registers, tap 0 in bits 15:0 of the word
  logic [3:0][15:0] taps;

  assign word = taps;

  // tap update: sat16(c + s * (w[k+1] >>> step)), with -v as ~v plus a carry
  //
  // The step is taken only in update slots. The history moves update_sample
  // in nearly every slot of a training pass, and tap_new reaches the data
  // inputs of all four taps, so they would toggle behind closed gates.
  logic signed [15:0] tap;
  logic               step_active;
  logic signed [16:0] step_term;
  logic               step_carry;
  logic signed [16:0] tap_sum;
  logic signed [15:0] tap_new;

  assign tap         = taps[tap_offset];
  assign step_active = update && sign[0];
  assign step_term   = step_active ? 17'(signed'(sign[1] ? ~update_sample : update_sample)) : 17'sd0;
  assign step_carry  = step_active && sign[1];
  assign tap_sum     = 17'(tap) + step_term + 17'(step_carry);

  always_comb begin
    if (!pass_train) begin
      tap_new = tap;
    end else if (tap_sum[16] != tap_sum[15]) begin
      tap_new = tap_sum[16] ? 16'sh8000 : 16'sh7fff;
    end else begin
      tap_new = tap_sum[15:0];
    end
  end

  // coefficient taps
  for (genvar t = 0; t < 4; t++) begin : g_tap
    logic [15:0] seed;
    logic [15:0] value;
    logic        tap_clk;

    assign seed = (t == 0 && load_first) ? SEED_TAP : 16'd0;

    teq_clock_gate u_tap_gate (
      .clk     (clk),
      .enable  (pass_train && (load || (update && tap_offset == 2'(t)))),
      .scan_en (scan_en),
      .gclk    (tap_clk)
    );

    always_ff @(posedge tap_clk) begin
      if (!load) begin
        value <= tap_new;
      end else if (!pass_train_start) begin
        value <= coef_rdata[16 * t +: 16];
      end else begin
        value <= seed;
      end
    end

    assign taps[t] = value;
  end

  // product of the newest tap
  //
  // The product of tap t is made one slot after its update, when the offset
  // already names tap t + 1, so it reads the tap below the offset. After the
  // last update the offset falls back to 0, which selects tap 3 for the last
  // product.
  logic [1:0]         product_offset_tap;
  logic signed [15:0] product_tap;
  logic signed [27:0] product;
  logic               product_clk;

  assign product_offset_tap = tap_offset - 2'd1;
  assign product_tap        = taps[product_offset_tap];

  // The sample reaches the multiplier only in product slots, so that the multiplier does not
  // follow the history's samples, which move in every slot of a training pass.
  logic signed [11:0] product_operand;

  assign product_operand = product_enable ? signed'(product_sample) : 12'sd0;

  teq_clock_gate u_product_gate (
    .clk     (clk),
    .enable  (pass_train && product_enable),
    .scan_en (scan_en),
    .gclk    (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product <= product_tap * product_operand;
  end

  // target sample, kept negated
  logic signed [16:0] target_negated;
  logic               target_clk;

  teq_clock_gate u_target_gate (
    .clk     (clk),
    .enable  (pass_train && target_load),
    .scan_en (scan_en),
    .gclk    (target_clk)
  );

  always_ff @(posedge target_clk) begin
    target_negated <= -17'(signed'(target_rdata));
  end

  // accumulator, ending at y - d * 2**14 = -e
  logic signed [31:0] sum;
  logic signed [31:0] sum_base;
  logic signed [31:0] sum_term;

  assign sum_base = sum_first ? 32'sd0 : sum;
  assign sum_term = subtract ? 32'(signed'({target_negated, 14'd0})) : 32'(product);

  logic sum_clk;

  teq_clock_gate u_sum_gate (
    .clk     (clk),
    .enable  (pass_train && (sum_enable || subtract)),
    .scan_en (scan_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum <= sum_base + sum_term;
  end

  // error sign: 01 for +1, 11 for -1, 00 for 0
  logic [1:0] error_sign;

  always_comb begin
    if (!pass_train || (sum == 32'sd0)) begin
      error_sign = 2'b00;
    end else if (sum[31]) begin
      error_sign = 2'b01;
    end else begin
      error_sign = 2'b11;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sign <= 2'b00;
    end else if (sign_load) begin
      sign <= pass_train_start ? 2'b00 : stored_sign;
    end else if (sign_store) begin
      sign <= error_sign;
    end
  end

endmodule
