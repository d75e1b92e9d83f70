module scan_shift #(
  parameter int CHAINS = 1,
  parameter int LIMIT = 500
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int CYCLES = 4 * LIMIT;

  // one word a chain: flop count above, inversion parity in bit 0
  logic [16:0] table_word [CHAINS];
  int length [CHAINS];
  bit inverted [CHAINS];
  logic [CHAINS-1:0] sent [CYCLES];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int failures = 0;
  int fill = 0;
  int seed = 1;
  string table_file;

  initial begin
    scan_in = '0;
    foreach (table_word[chain]) begin
      table_word[chain] = 'x;
    end
    if (!$value$plusargs("chains=%s", table_file)) begin
      $fatal(1, "SCAN FAIL no chain table given (+chains=FILE)");
    end
    void'($value$plusargs("seed=%d", seed));
    $readmemh(table_file, table_word);

    foreach (table_word[chain]) begin
      if ($isunknown(table_word[chain]) || table_word[chain][16:1] == 0 || table_word[chain][16:1] > LIMIT) begin
        $fatal(1, "SCAN FAIL chain %0d has no usable length in %s", chain, table_file);
      end
      length[chain] = int'(table_word[chain][16:1]);
      inverted[chain] = table_word[chain][0];
      if (length[chain] > fill) begin
        fill = length[chain];
      end
    end
    $display("scan: %0d chains, longest %0d flops, seed %0d", CHAINS, fill, seed);

    // zeros, ones and a random pattern, each as long as the longest chain, then zeros to empty it
    for (int cycle = 0; cycle < 4 * fill; cycle++) begin
      @(negedge clk);
      foreach (length[chain]) begin
        if (cycle >= length[chain]) begin
          check(chain, cycle);
        end
      end
      if (cycle < fill) begin
        scan_in = '0;
      end else if (cycle < 2 * fill) begin
        scan_in = '1;
      end else if (cycle < 3 * fill) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          scan_in[chain] = 1'($urandom(seed + cycle * CHAINS + chain));
        end
      end else begin
        scan_in = '0;
      end
      sent[cycle] = scan_in;
    end

    foreach (length[chain]) begin
      if (mismatches[chain] != 0 || unknowns[chain] != 0) begin
        $display("chain %0d: %0d flops, %0d bits compared, %0d wrong, %0d unknown",
                 chain, length[chain], compared[chain], mismatches[chain], unknowns[chain]);
        failures++;
      end
    end
    if (failures != 0) begin
      $error("SCAN FAIL %0d of %0d chains", failures, CHAINS);
    end else begin
      $display("scan: every chain shifted %0d bits, %0d compared in all", 4 * fill, total_compared());
      $display("SCAN PASS");
    end
    $finish;
  end

  // the bit sent length cycles ago comes out, inverted once for each inversion on the chain
  task automatic check(input int chain, input int cycle);
    logic expected;
    expected = sent[cycle - length[chain]][chain] ^ inverted[chain];
    compared[chain]++;
    if ($isunknown(scan_out[chain])) begin
      unknowns[chain]++;
      if (unknowns[chain] <= 2) begin
        $display("chain %0d: X at scan_out in cycle %0d", chain, cycle);
      end
    end else if (scan_out[chain] !== expected) begin
      mismatches[chain]++;
      if (mismatches[chain] <= 2) begin
        $display("chain %0d: %b at scan_out in cycle %0d, %b expected", chain, scan_out[chain], cycle, expected);
      end
    end
  endtask

  function automatic int total_compared();
    int sum = 0;
    foreach (compared[chain]) begin
      sum += compared[chain];
    end
    return sum;
  endfunction

endmodule
