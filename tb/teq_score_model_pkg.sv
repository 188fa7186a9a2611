// Reference model of the score unit, bit for bit at the level of beats and APB writes
package teq_score_model_pkg;

  typedef struct {
    int line;
    int mode;
    int cand;
  } teq_selection_t;

  localparam int ModeBypass = 0;
  localparam int ModeTest   = 1;
  localparam int ModeChosen = 2;

  // sweep phase of a line
  localparam int PhaseIdle      = 0;
  localparam int PhaseDropNext  = 1;
  localparam int PhaseScoreNext = 2;

  localparam longint MeanMax     = 524287;
  localparam longint MeanMin     = -524288;
  localparam longint MantissaMax = 524287;

  class teq_score_model;

    int candidates;

    // registers
    int window_reg;
    int gap;
    bit [31:0] done;
    bit [31:0] order_error;

    // stream position
    bit in_symbol;
    int next_line;
    int next_bin;

    // line state
    bit window_open[32];
    int symbol_count[32];
    bit window_scored[32];
    int sweep_phase[32];
    int sweep_cand[32];
    bit sweep_on[32];
    int best_score_reg[32];
    int best_cand_reg[32];
    int select_mode[32];
    int select_cand[32];

    // memories
    bit [63:0] accumulator[32][32];
    int score_memory[32][16];

    // bins of the window under way, for the last symbol and the float reference
    int bin_bits[32][32];
    real bin_float_bits[32][32];
    int raw_re[32][32][16];
    int raw_im[32][32][16];

    teq_selection_t issued[$];

    // precision reference of the last completed window
    int  last_bits[32][32];
    real last_float_bits[32][32];
    int  last_window_score[32];
    real last_float_score[32];
    int  windows_completed[32];
    int  windows_scored[32];

    function new(int candidates);
      this.candidates = candidates;
      foreach (score_memory[line, cand]) score_memory[line][cand] = -1;
      foreach (accumulator[line, bin]) accumulator[line][bin] = '0;
      foreach (last_bits[line, bin]) begin
        last_bits[line][bin] = 0;
        last_float_bits[line][bin] = 0.0;
        bin_bits[line][bin] = 0;
        bin_float_bits[line][bin] = 0.0;
      end
      foreach (raw_re[line, bin, symbol]) begin
        raw_re[line][bin][symbol] = 0;
        raw_im[line][bin][symbol] = 0;
      end
      for (int line = 0; line < 32; line++) begin
        last_window_score[line] = 0;
        last_float_score[line] = 0.0;
        windows_completed[line] = 0;
        windows_scored[line] = 0;
      end
      reset();
    endfunction

    // A reset keeps the score memory and the accumulator words, because rst_n
    // does not clear SRAMs. The issue log and window references are kept too.
    function void reset();
      window_reg = 1;
      gap = 24;
      done = '0;
      order_error = '0;
      in_symbol = 1'b0;
      next_line = 0;
      next_bin = 0;
      for (int line = 0; line < 32; line++) begin
        window_open[line] = 1'b0;
        symbol_count[line] = 0;
        window_scored[line] = 1'b0;
        sweep_phase[line] = PhaseIdle;
        sweep_cand[line] = 0;
        sweep_on[line] = 1'b0;
        best_score_reg[line] = 0;
        best_cand_reg[line] = 0;
        select_mode[line] = ModeBypass;
        select_cand[line] = 0;
      end
    endfunction

    function void set_window(int window_reg);
      this.window_reg = window_reg & 3;
    endfunction

    function void set_gap(int gap);
      this.gap = gap & 255;
    endfunction

    function void clear_done(bit [31:0] mask);
      done &= ~mask;
    endfunction

    function void clear_order(bit [31:0] mask);
      order_error &= ~mask;
    endfunction

    // A sweep start drops the window under way by taking its scoring mark
    // away. The window itself stays open, so its later symbols are still in order.
    function void sweep_start(int line);
      line &= 31;
      best_score_reg[line] = 0;
      best_cand_reg[line] = 0;
      done[line] = 1'b0;
      sweep_on[line] = 1'b1;
      sweep_cand[line] = 0;
      window_scored[line] = 1'b0;
      sweep_phase[line] = PhaseDropNext;
      issue(line, ModeTest, 0);
    endfunction

    function void issue(int line, int mode, int cand);
      teq_selection_t selection;
      selection.line = line;
      selection.mode = mode;
      selection.cand = cand;
      select_mode[line] = mode;
      select_cand[line] = cand;
      issued.push_back(selection);
    endfunction

    // Order rules, as modelled:
    // - The stream expects one (line, bin) pair after bins 0 to 30 and bin 0 of
    //   any line after bin 31. The expectation follows every beat, in order or not.
    // - A symbol's number is 1 at a bin 0 with no window open, else the count
    //   plus one; later bins keep it. Every beat must then carry fft_first
    //   exactly on number 1 and fft_last exactly on number 2**k, and a number
    //   above 2**k breaks as well.
    // - A breaking beat sets ORDER of its own line and closes that line's
    //   window. With the window closed, every beat of the line breaks again
    //   until a bin 0 with fft_first opens a new one.
    function void beat(int line, int bin, int re, int im, bit first, bit last);
      int symbols;
      int number;
      bit taken;

      line &= 31;
      bin &= 31;
      symbols = 1 << (window_reg + 1);

      // order checks
      if (in_symbol)
        taken = (line == next_line) && (bin == next_bin);
      else
        taken = (bin == 0);
      number = 0;
      if (taken) begin
        if (bin == 0) begin
          number = window_open[line] ? symbol_count[line] + 1 : 1;
          taken = (first == !window_open[line]);
        end else begin
          number = symbol_count[line];
          taken = window_open[line] && (first == (number == 1));
        end
        taken = taken && (number <= symbols) && (last == (number == symbols));
      end

      next_line = line;
      next_bin = bin + 1;
      in_symbol = (bin != 31);

      if (!taken) begin
        order_error[line] = 1'b1;
        window_open[line] = 1'b0;
        window_scored[line] = 1'b0;
        return;
      end

      // window start
      if (bin == 0) begin
        if (!window_open[line]) begin
          window_open[line] = 1'b1;
          start_window(line);
        end
        symbol_count[line] = number;
      end

      update_bin(line, bin, int'(shortint'(re)), int'(shortint'(im)), number);

      // window end
      if (bin == 31 && number == symbols)
        complete_window(line);
    endfunction

    function void start_window(int line);
      case (sweep_phase[line])
        PhaseDropNext: begin
          sweep_phase[line] = PhaseScoreNext;
          window_scored[line] = 1'b0;
        end
        PhaseScoreNext: window_scored[line] = 1'b1;
        default: window_scored[line] = 1'b0;
      endcase
    endfunction

    // A scored window that breaks the order is lost, and the next window that
    // starts is scored for the same candidate instead.
    function void complete_window(int line);
      int total;
      real float_total;

      total = 0;
      float_total = 0.0;
      for (int bin = 0; bin < 32; bin++) begin
        last_bits[line][bin] = bin_bits[line][bin];
        last_float_bits[line][bin] = bin_float_bits[line][bin];
        total += bin_bits[line][bin];
        float_total += bin_float_bits[line][bin];
      end
      last_window_score[line] = total;
      last_float_score[line] = float_total;
      windows_completed[line]++;
      window_open[line] = 1'b0;

      if (!window_scored[line])
        return;
      window_scored[line] = 1'b0;
      windows_scored[line]++;

      // score memory and best
      score_memory[line][sweep_cand[line]] = total;
      if (total > best_score_reg[line]) begin
        best_score_reg[line] = total;
        best_cand_reg[line] = sweep_cand[line];
      end

      // next selection
      if (sweep_cand[line] + 1 < candidates) begin
        sweep_cand[line]++;
        sweep_phase[line] = PhaseDropNext;
        issue(line, ModeTest, sweep_cand[line]);
      end else begin
        sweep_phase[line] = PhaseIdle;
        sweep_on[line] = 1'b0;
        done[line] = 1'b1;
        issue(line, ModeChosen, best_cand_reg[line]);
      end
    endfunction

    // Welford update of one bin
    function void update_bin(int line, int bin, int re, int im, int number);
      bit [63:0] word;
      longint old_re, old_im, new_re, new_im;
      longint delta_re, delta_im, step_re, step_im;
      longint deviation;
      longint mantissa, exponent, q_mantissa, q_exponent;
      longint power;
      int symbols, noise_l8, snr, bits;

      word = accumulator[line][bin];
      if (number == 1) begin
        old_re = 0;
        old_im = 0;
        mantissa = 0;
        exponent = 0;
      end else begin
        old_re = longint'($signed(word[19:0]));
        old_im = longint'($signed(word[39:20]));
        mantissa = longint'(word[58:40]);
        exponent = longint'(word[63:59]);
      end

      delta_re = longint'(re) * 16 - old_re;
      delta_im = longint'(im) * 16 - old_im;
      step_re = (delta_re * reciprocal(number)) >>> 12;
      step_im = (delta_im * reciprocal(number)) >>> 12;
      new_re = saturate_mean(old_re + step_re);
      new_im = saturate_mean(old_im + step_im);
      deviation = delta_re * (delta_re - step_re) + delta_im * (delta_im - step_im);

      to_float(deviation, q_mantissa, q_exponent);
      float_add(mantissa, exponent, q_mantissa, q_exponent, mantissa, exponent);

      word[19:0] = new_re[19:0];
      word[39:20] = new_im[19:0];
      word[58:40] = mantissa[18:0];
      word[63:59] = exponent[4:0];
      accumulator[line][bin] = word;

      raw_re[line][bin][number - 1] = re;
      raw_im[line][bin][number - 1] = im;

      symbols = 1 << (window_reg + 1);
      if (number != symbols)
        return;

      // bits of the bin on the last symbol
      power = new_re * new_re + new_im * new_im;
      noise_l8 = (mantissa == 0 ? 0 : l8(mantissa) + 8 * int'(exponent)) - 8 * (window_reg + 1);
      snr = l8(power) - noise_l8;
      bits = (snr - gap) >>> 3;
      if (bits < 0) bits = 0;
      if (bits > 15) bits = 15;
      bin_bits[line][bin] = bits;
      bin_float_bits[line][bin] = float_bits(line, bin, number);
    endfunction

    static function longint reciprocal(int number);
      case (number)
        1: return 4096;
        2: return 2048;
        3: return 1365;
        4: return 1024;
        5: return 819;
        6: return 683;
        7: return 585;
        8: return 512;
        9: return 455;
        10: return 410;
        11: return 372;
        12: return 341;
        13: return 315;
        14: return 293;
        15: return 273;
        default: return 256;
      endcase
    endfunction

    static function longint saturate_mean(longint value);
      if (value > MeanMax) return MeanMax;
      if (value < MeanMin) return MeanMin;
      return value;
    endfunction

    static function int leading_one(longint value);
      for (int position = 62; position >= 0; position--)
        if (value[position]) return position;
      return 0;
    endfunction

    // Below the leading one the three bits are read with zeros past bit 0,
    // so L8(3) = 12.
    static function int l8(longint value);
      int position;
      longint fraction;
      if (value <= 0) return 0;
      position = leading_one(value);
      if (position >= 3)
        fraction = (value >> (position - 3)) & 7;
      else
        fraction = (value << (3 - position)) & 7;
      return 8 * position + int'(fraction);
    endfunction

    static function void to_float(longint value, output longint mantissa, output longint exponent);
      int shift;
      if (value < (longint'(1) << 19)) begin
        mantissa = value;
        exponent = 0;
      end else begin
        shift = leading_one(value) - 18;
        mantissa = value >> shift;
        exponent = longint'(shift);
      end
    endfunction

    // An exponent above 31 is held at the largest value (mantissa 2**19 - 1,
    // exponent 31). Deviations from 16-bit bins stay below exponent 28, so
    // the clamp is never reached from the port.
    static function void float_add(longint mantissa_a, longint exponent_a,
                                   longint mantissa_b, longint exponent_b,
                                   output longint mantissa, output longint exponent);
      longint sum;
      exponent = exponent_a > exponent_b ? exponent_a : exponent_b;
      sum = (mantissa_a >> (exponent - exponent_a)) + (mantissa_b >> (exponent - exponent_b));
      if (sum >= (longint'(1) << 19)) begin
        sum = sum >> 1;
        exponent++;
      end
      if (exponent > 31) begin
        sum = MantissaMax;
        exponent = 31;
      end
      mantissa = sum;
    endfunction

    // float reference from the window's exact samples
    function real float_bits(int line, int bin, int count);
      real average_re, average_im, offset_re, offset_im, power, noise, bits;
      average_re = 0.0;
      average_im = 0.0;
      for (int symbol = 0; symbol < count; symbol++) begin
        average_re += real'(raw_re[line][bin][symbol]);
        average_im += real'(raw_im[line][bin][symbol]);
      end
      average_re /= real'(count);
      average_im /= real'(count);
      noise = 0.0;
      for (int symbol = 0; symbol < count; symbol++) begin
        offset_re = real'(raw_re[line][bin][symbol]) - average_re;
        offset_im = real'(raw_im[line][bin][symbol]) - average_im;
        noise += offset_re * offset_re + offset_im * offset_im;
      end
      noise /= real'(1 << (window_reg + 1));
      power = average_re * average_re + average_im * average_im;
      if (power == 0.0) return 0.0;
      if (noise == 0.0) return 15.0;
      bits = $floor($ln(power / noise) / $ln(2.0) - real'(gap) / 8.0);
      if (bits < 0.0) return 0.0;
      if (bits > 15.0) return 15.0;
      return bits;
    endfunction

    // results
    function int score(int line, int cand);
      return score_memory[line & 31][cand & 15];
    endfunction

    function int best_score(int line);
      return best_score_reg[line & 31];
    endfunction

    function int best_cand(int line);
      return best_cand_reg[line & 31];
    endfunction

    function int selection_mode(int line);
      return select_mode[line & 31];
    endfunction

    function int selection_cand(int line);
      return select_cand[line & 31];
    endfunction

    function bit sweep_running(int line);
      return sweep_on[line & 31];
    endfunction

    // BEST register
    function bit [31:0] best_register(int line);
      bit [31:0] value;
      line &= 31;
      value = '0;
      value[15:0] = 16'(best_score_reg[line]);
      value[19:16] = 4'(best_cand_reg[line]);
      value[21:20] = 2'(select_mode[line]);
      value[25:22] = 4'(select_cand[line]);
      value[26] = sweep_on[line];
      return value;
    endfunction

    // SCORE word; a half that no sweep has written is undefined and reads as 0 here
    function bit [31:0] score_word(int address);
      bit [31:0] value;
      int line, cand;
      line = (address >> 3) & 31;
      cand = (address & 7) * 2;
      value = '0;
      if (score_memory[line][cand] >= 0) value[15:0] = 16'(score_memory[line][cand]);
      if (score_memory[line][cand + 1] >= 0) value[31:16] = 16'(score_memory[line][cand + 1]);
      return value;
    endfunction

    function bit [63:0] accumulator_word(int line, int bin);
      return accumulator[line & 31][bin & 31];
    endfunction

    function int mean_re(int line, int bin);
      return int'($signed(accumulator[line & 31][bin & 31][19:0]));
    endfunction

    function int mean_im(int line, int bin);
      return int'($signed(accumulator[line & 31][bin & 31][39:20]));
    endfunction

  endclass

  // Symbols of one line with a fixed mean per bin and complex Gaussian noise.
  // The generator is our own xorshift, so every simulator draws the same values.
  class teq_bin_source;

    bit [63:0] state;
    real phase[32];

    function new(int seed);
      state = {32'h9E3779B9, 32'(seed)};
      repeat (4) void'(next_random());
      for (int bin = 0; bin < 32; bin++)
        phase[bin] = 2.0 * 3.14159265358979323846 * uniform();
    endfunction

    function bit [63:0] next_random();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'd2685821657736338717;
    endfunction

    function real uniform();
      bit [63:0] value;
      value = next_random();
      return (real'(value >> 11) + 0.5) / 9007199254740992.0;
    endfunction

    function real gaussian();
      real radius;
      radius = $sqrt(-2.0 * $ln(uniform()));
      return radius * $cos(2.0 * 3.14159265358979323846 * uniform());
    endfunction

    static function int quantize(real value);
      if (value >= 32767.0) return 32767;
      if (value <= -32768.0) return -32768;
      return int'(value);
    endfunction

    function void symbol(input real level_dbfs, input real snr_db, output int re[32], output int im[32]);
      real amplitude, sigma;
      amplitude = 32767.0 * (10.0 ** (level_dbfs / 20.0));
      sigma = amplitude * $sqrt(0.5 * (10.0 ** (-snr_db / 10.0)));
      for (int bin = 0; bin < 32; bin++) begin
        re[bin] = quantize(amplitude * $cos(phase[bin]) + sigma * gaussian());
        im[bin] = quantize(amplitude * $sin(phase[bin]) + sigma * gaussian());
      end
    endfunction

  endclass

endpackage
