// Bit-exact reference model of one TEQ partition
package teq_model_pkg;

  localparam int LINES = 8;
  localparam int TAPS = 16;
  localparam int MOST_CANDIDATES = 16;
  localparam int MOST_STATES = 64;

  typedef struct {
    int mode;
    int cand;
  } teq_select_t;

  typedef struct {
    int line;
    int x;
    longint start;
  } teq_sample_t;

  typedef struct {
    int value;
    longint start;
    longint finish;
  } teq_write_t;

  function automatic int sat16(longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return int'(value);
  endfunction

  function automatic int signed20(int value);
    return (value & 32'h80000) != 0 ? (value | 32'hfff00000) : (value & 32'h000fffff);
  endfunction

  function automatic string select_text(teq_select_t select);
    string names[4] = '{"bypass", "test", "chosen", "mode3"};
    return $sformatf("%s %0d", names[select.mode & 3], select.cand);
  endfunction

  // One possible state of a line. The model keeps several where the
  // specification leaves an order free, and the results decide between them.
  class teq_line_state;
    int working[MOST_CANDIDATES][TAPS];
    int snapshot[MOST_CANDIDATES][TAPS];
    int sign[MOST_CANDIDATES];
    int phase;
    bit trained;
    int history[32];
    int count;

    // selection that the last pass sampled, as an index into the line's list
    int taken;
    bit captured;
    int captures;
    int captures_of[MOST_CANDIDATES];

    function new();
      clear();
    endfunction

    function void clear();
      foreach (working[c, k]) begin
        working[c][k] = 0;
        snapshot[c][k] = 0;
      end
      foreach (sign[c]) sign[c] = 0;
      foreach (history[i]) history[i] = 0;
      phase = 0;
      trained = 0;
      count = 0;
      taken = 0;
      captured = 0;
      captures = 0;
      foreach (captures_of[c]) captures_of[c] = 0;
    endfunction

    function teq_line_state copy();
      teq_line_state twin = new this;
      return twin;
    endfunction

    function bit same(teq_line_state other);
      return working == other.working && snapshot == other.snapshot && sign == other.sign
          && history == other.history && phase == other.phase && trained == other.trained
          && count == other.count && taken == other.taken && captured == other.captured;
    endfunction
  endclass

  class teq_partition_model;
    int candidates;
    string name;

    // configuration registers
    int delay[MOST_CANDIDATES];
    int step;
    bit [7:0] train;

    // target memory and the writes that a pass may or may not have seen
    int target[512];
    teq_write_t target_log[512][$];

    // selections in the order they reach the partition; entry 0 is the reset state
    teq_select_t sent[LINES][$];
    int marked[LINES];
    int since_marker[LINES];

    teq_line_state states[LINES][$];
    teq_sample_t samples[$];

    int passes;
    int marker_count;
    int widest;

    function new(int candidates, string name = "partition");
      this.candidates = candidates;
      this.name = name;
      reset();
    endfunction

    // state after rst_n and the memory clear
    function void reset();
      teq_line_state state;
      teq_select_t bypass = '{mode: 0, cand: 0};
      foreach (delay[c]) delay[c] = 0;
      step = 8;
      train = 0;
      foreach (target[a]) begin
        target[a] = 0;
        target_log[a].delete();
      end
      for (int line = 0; line < LINES; line++) begin
        sent[line].delete();
        sent[line].push_back(bypass);
        marked[line] = 0;
        since_marker[line] = 0;
        states[line].delete();
        state = new();
        states[line].push_back(state);
      end
      samples.delete();
      passes = 0;
      marker_count = 0;
      widest = 1;
    endfunction

    // Registers

    function int config_read(int address);
      address &= 11'h7ff;
      if (address < candidates) return delay[address];
      if (address == 11'h010) return step;
      if (address == 11'h011) return int'(train);
      if (address == 11'h012) return candidates;
      if (address >= 11'h400 && address < 11'h600) return target[address - 11'h400] & 16'hffff;
      return 0;
    endfunction

    function int waiting(int line = -1);
      int count = 0;
      foreach (samples[i]) begin
        if (line < 0 || samples[i].line == line) count++;
      end
      return count;
    endfunction

    // A register write applies from the next pass on. The model applies it at
    // once, so the bench writes only while no sample of an affected line waits.
    function string config_write(int address, int data, longint start, longint finish);
      address &= 11'h7ff;
      data &= 16'hffff;
      if (address < candidates || address == 11'h010) begin
        if (config_read(address) != (address < candidates ? data & 63 : data & 15) && waiting() != 0)
          return $sformatf("%s: bench wrote register 0x%03x while %0d samples were waiting", name, address, waiting());
        if (address < candidates) delay[address] = data & 63;
        else step = data & 15;
      end else if (address == 11'h011) begin
        for (int line = 0; line < LINES; line++) begin
          if (train[line] != data[line] && waiting(line) != 0)
            return $sformatf("%s: bench changed the train bit of line %0d while its samples were waiting", name, line);
        end
        train = data[7:0];
      end else if (address >= 11'h400 && address < 11'h600) begin
        teq_write_t entry = '{value: int'($signed(data[15:0])), start: start, finish: finish};
        target[address - 11'h400] = entry.value;
        target_log[address - 11'h400].push_back(entry);
      end
      return "";
    endfunction

    // Target words that a pass between start and finish may have read
    function void target_values(int address, longint start, longint finish, ref int values[$]);
      int earlier = 0;
      values.delete();
      for (int i = 0; i < target_log[address].size(); i++) begin
        if (target_log[address][i].finish < start) earlier = target_log[address][i].value;
      end
      values.push_back(earlier);
      for (int i = 0; i < target_log[address].size(); i++) begin
        teq_write_t entry = target_log[address][i];
        if (entry.finish >= start && entry.start <= finish && !(entry.value inside {values}))
          values.push_back(entry.value);
      end
    endfunction

    // Selections and samples

    function void select(int line, int mode, int cand);
      teq_select_t entry;
      if (mode == 3 || mode == 0 || cand >= candidates) entry = '{mode: 0, cand: 0};
      else entry = '{mode: mode, cand: cand};
      sent[line].push_back(entry);
    endfunction

    function void sample(int line, int x, longint now);
      teq_sample_t entry = '{line: line, x: x, start: now};
      samples.push_back(entry);
    endfunction

    function string marker(int line, int mode, int cand, int data);
      teq_select_t seen = '{mode: mode, cand: cand};
      if (data != 0) return $sformatf("%s line %0d: marker with data 0x%05x, expected 0", name, line, data);
      for (int index = marked[line] + 1; index < sent[line].size(); index++) begin
        if (sent[line][index] == seen) begin
          marked[line] = index;
          since_marker[line] = 0;
          marker_count++;
          return "";
        end
      end
      return $sformatf("%s line %0d: marker carries %s, but the selections still to be marked are %s",
                       name, line, select_text(seen), unmarked(line));
    endfunction

    function string unmarked(int line);
      string text = "";
      for (int index = marked[line] + 1; index < sent[line].size(); index++)
        text = {text, index > marked[line] + 1 ? ", " : "", select_text(sent[line][index])};
      return text == "" ? "none" : text;
    endfunction

    // The pass

    // Lanes of one pass on one state: coefficient update, filter and error
    // sign for every candidate. Where a target word is uncertain the state
    // splits into one for each error sign that can follow.
    function void lanes(teq_line_state state, teq_sample_t pass, longint finish, ref teq_line_state outcomes[$]);
      int window[TAPS + 1];
      int signs[MOST_CANDIDATES][$];
      teq_line_state current[$];
      teq_line_state next[$];
      bit training = train[pass.line];

      window[0] = pass.x;
      for (int k = 1; k <= TAPS; k++) window[k] = state.history[(state.count - k) & 31];

      // training start
      if (training && !state.trained) begin
        for (int c = 0; c < candidates; c++) begin
          for (int k = 0; k < TAPS; k++) state.working[c][k] = k == 0 ? 16384 : 0;
          state.sign[c] = 0;
        end
        state.phase = 0;
      end
      state.trained = training;

      for (int c = 0; c < candidates; c++) begin
        longint y = 0;
        int values[$];
        for (int k = 0; k < TAPS; k++) begin
          if (training) state.working[c][k] = sat16(longint'(state.working[c][k]) + state.sign[c] * (window[k + 1] >>> step));
          y += longint'(state.working[c][k]) * window[k];
        end
        target_values(pass.line * 64 + ((state.phase - delay[c]) & 63), pass.start, finish, values);
        foreach (values[i]) begin
          longint error = longint'(values[i]) * 16384 - y;
          int sign = !training ? 0 : error > 0 ? 1 : error < 0 ? -1 : 0;
          if (!(sign inside {signs[c]})) signs[c].push_back(sign);
        end
      end
      state.phase = (state.phase + 1) & 63;
      state.history[state.count & 31] = pass.x;
      state.count = (state.count + 1) & 31;

      // one state for each combination of possible signs
      current.push_back(state);
      for (int c = 0; c < candidates; c++) begin
        next.delete();
        foreach (current[i]) begin
          for (int j = 0; j < signs[c].size(); j++) begin
            teq_line_state branch = j == 0 ? current[i] : current[i].copy();
            branch.sign[c] = signs[c][j];
            next.push_back(branch);
          end
        end
        current = next;
      end
      outcomes = current;
    endfunction

    // Probe filter of one pass that sampled selection number index
    function int probe(teq_line_state state, int line, int x, int index);
      teq_select_t select = sent[line][index];
      bit pending = index == state.taken ? (select.mode == 1 && !state.captured) : select.mode == 1;
      longint sum = 0;
      int window[TAPS];
      state.taken = index;
      state.captured = select.mode == 1;
      if (select.mode == 0) return signed20(4 * x);
      if (pending) begin
        state.captures++;
        state.captures_of[select.cand]++;
        for (int k = 0; k < TAPS; k++) state.snapshot[select.cand][k] = state.working[select.cand][k];
      end
      window[0] = x;
      for (int k = 1; k < TAPS; k++) window[k] = state.history[(state.count - 1 - k) & 31];
      for (int k = 0; k < TAPS; k++) sum += longint'(state.snapshot[select.cand][k]) * window[k];
      return signed20(int'(sum >>> 12));
    endfunction

    // A result beat. Its tags name the selection that the pass sampled, which
    // must be one sent since the line's last result and already marked. Only
    // the first result after a marker may still carry the older selection.
    function string result(int line, int mode, int cand, int data, longint now);
      teq_sample_t pass;
      teq_select_t seen = '{mode: mode, cand: cand};
      teq_line_state outcomes[$];
      teq_line_state kept[$];
      int expected[$];
      int lowest;
      int first_index = -1;
      bit tags_seen = 0;

      if (samples.size() == 0)
        return $sformatf("%s: result for line %0d (%s, data %0d) with no sample waiting", name, line, select_text(seen), signed20(data));
      pass = samples.pop_front();
      if (pass.line != line)
        return $sformatf("%s: result for line %0d, expected line %0d (sample %0d)", name, line, pass.line, pass.x);
      passes++;
      data = signed20(data);
      lowest = since_marker[line] > 0 ? marked[line] : 0;

      for (int h = 0; h < states[line].size(); h++) begin
        teq_line_state lanes_done[$];
        lanes(states[line][h], pass, now, lanes_done);
        foreach (lanes_done[i]) begin
          for (int index = lanes_done[i].taken > lowest ? lanes_done[i].taken : lowest; index <= marked[line]; index++) begin
            if (sent[line][index] == seen) begin
              teq_line_state branch = lanes_done[i].copy();
              int value = probe(branch, line, pass.x, index);
              tags_seen = 1;
              if (first_index < 0) first_index = index;
              if (!(value inside {expected})) expected.push_back(value);
              if (value == data) outcomes.push_back(branch);
            end
          end
        end
      end
      since_marker[line]++;

      if (!tags_seen)
        return $sformatf("%s line %0d: result tagged %s, but the line's marked selections since its last result are %s",
                         name, line, select_text(seen), selections_since(line, lowest));
      if (outcomes.size() == 0)
        return $sformatf("%s line %0d sample %0d: result %0d with tags %s, expected %s",
                         name, line, pass.x, data, select_text(seen), values_text(expected));

      // merge equal states
      foreach (outcomes[i]) begin
        bit known = 0;
        foreach (kept[j]) if (kept[j].same(outcomes[i])) known = 1;
        if (!known) kept.push_back(outcomes[i]);
      end
      if (kept.size() > MOST_STATES)
        return $sformatf("%s line %0d: %0d possible states, too many to follow", name, line, kept.size());
      if (kept.size() > widest) widest = kept.size();
      states[line] = kept;
      return "";
    endfunction

    function string selections_since(int line, int lowest);
      string text = "";
      int from = states[line][0].taken > lowest ? states[line][0].taken : lowest;
      for (int index = from; index <= marked[line]; index++)
        text = {text, index > from ? ", " : "", select_text(sent[line][index])};
      return text;
    endfunction

    function string values_text(int values[$]);
      string text = "";
      foreach (values[i]) text = {text, i > 0 ? " or " : "", $sformatf("%0d", values[i])};
      return text;
    endfunction

    // Every sample has left and every selection has been marked
    function string drained();
      if (samples.size() != 0)
        return $sformatf("%s: %0d samples without a result, first of line %0d", name, samples.size(), samples[0].line);
      for (int line = 0; line < LINES; line++) begin
        if (marked[line] != sent[line].size() - 1)
          return $sformatf("%s line %0d: no marker for %s", name, line, unmarked(line));
      end
      return "";
    endfunction

    function int captures();
      int count = 0;
      for (int line = 0; line < LINES; line++) count += states[line][0].captures;
      return count;
    endfunction

    function int candidate_captures(int cand);
      int count = 0;
      for (int line = 0; line < LINES; line++) count += states[line][0].captures_of[cand];
      return count;
    endfunction
  endclass

endpackage
