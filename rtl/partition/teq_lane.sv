// Candidate lane
//
// The lane loads one coefficient word at a time, updates its four taps with
// the sign-error LMS step of the previous pass (one tap a slot, shifting the
// new tap in at the top so the word is in order after four slots), multiplies
// each new tap with its sample and accumulates the 16 products. After the last
// product it subtracts d * 2**14 and keeps the sign of the error, which the
// error store saves for the line's next pass.
module teq_lane #(
  parameter int CANDIDATE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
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

  localparam logic [5:0] LOAD_SLOT     = 6'(2 * SCHEDULE + 2);
  localparam logic [5:0] TARGET_SLOT   = 6'(22 + CANDIDATE);
  localparam logic [5:0] SUBTRACT_SLOT = 6'(33 + 2 * SCHEDULE);
  localparam logic [5:0] SIGN_SLOT     = 6'(34 + 2 * SCHEDULE);

  localparam logic [63:0] SEED_WORD = 64'h0000_0000_0000_4000;

  // Slot offsets from the word load. Each word is loaded at offset 0, its taps
  // are updated at 1 to 4, multiplied at 2 to 5 and accumulated at 3 to 6.
  logic [5:0] load_offset;
  logic [5:0] update_offset;
  logic [5:0] product_offset;
  logic [5:0] sum_offset;
  logic       load;
  logic       update;
  logic       product_enable;
  logic       sum_enable;
  logic       sum_first;
  logic       subtract;

  assign load_offset    = slot - LOAD_SLOT;
  assign update_offset  = slot - (LOAD_SLOT + 6'd1);
  assign product_offset = slot - (LOAD_SLOT + 6'd2);
  assign sum_offset     = slot - (LOAD_SLOT + 6'd3);

  assign load           = (load_offset < 6'd32) && (load_offset[2:0] == 3'd0);
  assign update         = (update_offset < 6'd32) && !update_offset[2];
  assign product_enable = (product_offset < 6'd32) && !product_offset[2];
  assign sum_enable     = (sum_offset < 6'd32) && !sum_offset[2];
  assign sum_first      = (sum_offset == 6'd0);
  assign subtract       = (slot == SUBTRACT_SLOT);

  // tap update: sat16(c + s * (w[k+1] >>> step))
  logic signed [15:0] tap;
  logic signed [12:0] step_term;
  logic signed [16:0] tap_sum;
  logic signed [15:0] tap_new;

  assign tap = word[15:0];

  always_comb begin
    case (sign)
      2'b01:   step_term = 13'(signed'(update_sample));
      2'b11:   step_term = -13'(signed'(update_sample));
      default: step_term = '0;
    endcase
  end

  assign tap_sum = 17'(tap) + 17'(step_term);

  always_comb begin
    if (!pass_train) begin
      tap_new = tap;
    end else if (tap_sum[16] != tap_sum[15]) begin
      tap_new = tap_sum[16] ? 16'sh8000 : 16'sh7fff;
    end else begin
      tap_new = tap_sum[15:0];
    end
  end

  // coefficient word
  logic [1:0] word_index;

  assign word_index = load_offset[4:3];

  always_ff @(posedge clk) begin
    if (load) begin
      if (pass_train_start) begin
        word <= (word_index == 2'd0) ? SEED_WORD : 64'd0;
      end else begin
        word <= coef_rdata;
      end
    end else if (update) begin
      word <= {tap_new, word[63:16]};
    end
  end

  // product of the newest tap
  logic signed [27:0] product;

  always_ff @(posedge clk) begin
    if (product_enable) begin
      product <= $signed(word[63:48]) * $signed(product_sample);
    end
  end

  // target sample, kept negated
  logic signed [16:0] target_negated;

  always_ff @(posedge clk) begin
    if (slot == TARGET_SLOT) begin
      target_negated <= -17'(signed'(target_rdata));
    end
  end

  // accumulator, ending at y - d * 2**14 = -e
  logic signed [31:0] sum;
  logic signed [31:0] sum_base;
  logic signed [31:0] sum_term;

  assign sum_base = sum_first ? 32'sd0 : sum;
  assign sum_term = subtract ? 32'(signed'({target_negated, 14'd0})) : 32'(product);

  always_ff @(posedge clk) begin
    if (sum_enable || subtract) begin
      sum <= sum_base + sum_term;
    end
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
    end else if (slot == 6'd0) begin
      sign <= pass_train_start ? 2'b00 : stored_sign;
    end else if (slot == SIGN_SLOT) begin
      sign <= error_sign;
    end
  end

endmodule
