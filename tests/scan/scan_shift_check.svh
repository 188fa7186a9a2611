// Shift a random pattern into every chain and expect it back after exactly
// the chain's length. The lengths come from the stitching report as
// +length0=N ... ; a chain whose length is missing fails.

  int length [CHAINS];
  int longest = 0;
  int failures = 0;
  bit sent [CHAINS][$];
  logic seen [CHAINS][$];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $error("SCAN FAIL: no length given for chain %0d", chain);
        $finish;
      end
      if (length[chain] > longest)
        longest = length[chain];
    end

    // shift
    repeat (2 * longest + 64) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = $urandom_range(1);
        sent[chain].push_back(scan_in[chain]);
      end
      @(posedge clk);
      #1;
      for (int chain = 0; chain < CHAINS; chain++)
        seen[chain].push_back(scan_out[chain]);
    end

    // compare, bit t seen after the edge that shifts bit t - length + 1 out
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int wrong = 0;
      for (int t = length[chain]; t < seen[chain].size(); t++)
        if (seen[chain][t - 1] !== sent[chain][t - length[chain]])
          wrong++;
      if (wrong != 0) begin
        failures++;
        $display("chain %0d: %0d of %0d bits did not come out after %0d cycles", chain, wrong,
                 seen[chain].size() - length[chain], length[chain]);
      end else begin
        $display("chain %0d: %0d flops, pattern out intact", chain, length[chain]);
      end
    end

    if (failures == 0)
      $display("SCAN PASS: %0d chains", CHAINS);
    else
      $error("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    $finish;
  end
