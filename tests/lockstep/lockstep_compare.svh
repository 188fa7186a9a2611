// Port comparison shared by the lockstep pairs

  bit mismatched = 0;

  // The first difference ends the run.
  task automatic differ(string clock, longint cycle, string port, logic [63:0] current, logic [63:0] reference,
                        string note);
    mismatched = 1;
    $display("LOCKSTEP MISMATCH %s cycle %0d (%0.3f ns): %s is 0x%0h in the current RTL and 0x%0h in the reference%s",
             clock, cycle, $realtime, port, current, reference, note);
    $fflush();
    $error("lockstep mismatch on %s", port);
    $finish;
  endtask

  // Unknown bits must match as unknown. Masked bits are left out.
  task automatic compare(string clock, longint cycle, string port, logic [63:0] current, logic [63:0] reference,
                         logic [63:0] masked = '0, string note = "");
    if ((current & ~masked) !== (reference & ~masked)) differ(clock, cycle, port, current, reference, note);
  endtask

  // A mismatch that lies wholly in the bits of a mask which is off names it.
  function automatic string mask_note(logic [63:0] current, logic [63:0] reference, logic [63:0] bits, string mask);
    if (bits == '0 || (current & ~bits) !== (reference & ~bits)) return "";
    return $sformatf(" (wholly inside mask %s, which is off)", mask);
  endfunction

  // A run that compared nothing fails.
  function automatic void report(string level, string counts, bit empty);
    if (mismatched) return;
    if (empty) begin
      $display("LOCKSTEP FAIL %s: no cycle was compared", level);
      $error("no cycle compared");
    end else begin
      $display("LOCKSTEP PASS %s: %s compared at every output port", level, counts);
    end
  endfunction
