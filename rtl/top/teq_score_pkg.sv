// Arithmetic helpers of the score unit
package teq_score_pkg;

  // position of the leading one, 0 for a zero input
  function automatic logic [5:0] leading_one(input logic [63:0] value);
    logic [5:0] position;
    position = '0;
    for (int i = 0; i < 64; i++) begin
      if (value[i]) begin
        position = 6'(i);
      end
    end
    return position;
  endfunction

  // 8 log2 by the leading one and the three bits below it
  function automatic logic [8:0] log8_int(input logic [39:0] value);
    logic [5:0] position;
    logic [2:0] fraction;
    position = leading_one({24'd0, value});
    fraction = 3'({value, 3'b000} >> position);
    return {position, fraction};
  endfunction

  // 19-bit mantissa and 5-bit exponent of a non-negative integer
  function automatic logic [23:0] float_of(input logic [40:0] value);
    logic [5:0]  position;
    logic [4:0]  shift;
    logic [18:0] mantissa;
    position = leading_one({23'd0, value});
    if (value[40:19] == '0) begin
      return {5'd0, value[18:0]};
    end
    shift    = 5'(position - 6'd18);
    mantissa = 19'(value >> shift);
    return {shift, mantissa};
  endfunction

  // sum of two floats, truncating alignment, held at the largest value
  function automatic logic [23:0] float_add(input logic [23:0] a, input logic [23:0] b);
    logic [4:0]  exponent_a;
    logic [4:0]  exponent_b;
    logic [5:0]  a_minus_b;
    logic [4:0]  b_minus_a;
    logic [18:0] a_aligned;
    logic [18:0] b_aligned;
    logic [4:0]  exponent;
    logic [19:0] sum;
    logic [5:0]  exponent_out;
    logic [18:0] mantissa_out;
    exponent_a = a[23:19];
    exponent_b = b[23:19];
    a_minus_b  = {1'b0, exponent_a} - {1'b0, exponent_b};
    b_minus_a  = exponent_b - exponent_a;
    // both shifts in parallel with the compare
    if (a_minus_b[5]) begin
      exponent  = exponent_b;
      a_aligned = a[18:0] >> b_minus_a;
      b_aligned = b[18:0];
    end else begin
      exponent  = exponent_a;
      a_aligned = a[18:0];
      b_aligned = b[18:0] >> a_minus_b[4:0];
    end
    sum = {1'b0, a_aligned} + {1'b0, b_aligned};
    if (sum[19]) begin
      exponent_out = {1'b0, exponent} + 6'd1;
      mantissa_out = sum[19:1];
    end else begin
      exponent_out = {1'b0, exponent};
      mantissa_out = sum[18:0];
    end
    if (exponent_out[5]) begin
      return {5'd31, 19'h7FFFF};
    end
    return {exponent_out[4:0], mantissa_out};
  endfunction

  // 8 log2 of a float, zero taken as one
  function automatic logic [8:0] log8_float(input logic [23:0] value);
    logic [5:0] position;
    logic [2:0] fraction;
    position = leading_one({45'd0, value[18:0]});
    fraction = 3'({value[18:0], 3'b000} >> position);
    return {1'b0, value[23:19], 3'b000} + {position, fraction};
  endfunction

  // update rate round(4096 / n) for symbol index n - 1
  function automatic logic [12:0] update_rate(input logic [3:0] index);
    case (index)
      4'd0:    return 13'd4096;
      4'd1:    return 13'd2048;
      4'd2:    return 13'd1365;
      4'd3:    return 13'd1024;
      4'd4:    return 13'd819;
      4'd5:    return 13'd683;
      4'd6:    return 13'd585;
      4'd7:    return 13'd512;
      4'd8:    return 13'd455;
      4'd9:    return 13'd410;
      4'd10:   return 13'd372;
      4'd11:   return 13'd341;
      4'd12:   return 13'd315;
      4'd13:   return 13'd293;
      4'd14:   return 13'd273;
      default: return 13'd256;
    endcase
  endfunction

endpackage
