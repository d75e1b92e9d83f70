module scan_order #(
  parameter int CHAINS = 1,
  parameter int LIMIT = 500
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);
  import scan_probes_pkg::COUNT;

  localparam int LOADS = 4;
  localparam int CYCLES = (LOADS + 1) * LIMIT;

  // every flop's state, in the description's order
  logic [COUNT-1:0] state;

  scan_probes probes (.state(state));

  // one word a chain: flop count above, inversion parity in bit 0; one spare word must stay empty
  logic [16:0] table_word [CHAINS + 1];
  // one word a flop: chain above, position, inversion from scan_in in bit 0
  logic [17:0] probe_word [COUNT];
  int length [CHAINS];
  bit inverted [CHAINS];
  logic [CHAINS-1:0] sent [CYCLES];
  int wrong_bits [CHAINS];
  int wrong_flops [CHAINS];
  int failures = 0;
  int fill = 0;
  int seed = 1;
  string table_file;
  string probe_file;

  initial begin
    scan_in = '0;
    foreach (table_word[chain]) begin
      table_word[chain] = 'x;
    end
    foreach (probe_word[probe]) begin
      probe_word[probe] = 'x;
    end
    if (!$value$plusargs("chains=%s", table_file) || !$value$plusargs("probes=%s", probe_file)) begin
      $fatal(1, "ORDER FAIL no chain table or probe list given (+chains=FILE +probes=FILE)");
    end
    void'($value$plusargs("seed=%d", seed));
    $readmemh(table_file, table_word);
    $readmemh(probe_file, probe_word);

    if (!$isunknown(table_word[CHAINS])) begin
      $fatal(1, "ORDER FAIL %s lists more than %0d chains", table_file, CHAINS);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(table_word[chain]) || table_word[chain][16:1] == 0 || table_word[chain][16:1] > LIMIT) begin
        $fatal(1, "ORDER FAIL chain %0d has no usable length in %s", chain, table_file);
      end
      length[chain] = int'(table_word[chain][16:1]);
      inverted[chain] = table_word[chain][0];
      if (length[chain] > fill) begin
        fill = length[chain];
      end
    end
    foreach (probe_word[probe]) begin
      if ($isunknown(probe_word[probe]) || probe_word[probe][17:10] >= CHAINS ||
          probe_word[probe][9:1] == 0 || probe_word[probe][9:1] > length[probe_word[probe][17:10]]) begin
        $fatal(1, "ORDER FAIL probe %0d has no usable place in %s", probe, probe_file);
      end
    end
    $display("order: %0d chains, %0d flops, longest chain %0d, seed %0d", CHAINS, COUNT, fill, seed);

    // zeros, ones and two random loads, each as long as the longest chain, then zeros to unload;
    // every flop is compared at the end of each load and every scan_out bit once its chain is full
    for (int cycle = 0; cycle < (LOADS + 1) * fill; cycle++) begin
      @(negedge clk);
      if (cycle > 0 && cycle % fill == 0) begin
        compare_flops(cycle);
      end
      foreach (length[chain]) begin
        if (cycle >= length[chain]) begin
          compare_out(chain, cycle);
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        case (cycle / fill)
          0: scan_in[chain] = 1'b0;
          1: scan_in[chain] = 1'b1;
          2, 3: scan_in[chain] = 1'($urandom(seed + cycle * CHAINS + chain));
          default: scan_in[chain] = 1'b0;
        endcase
      end
      sent[cycle] = scan_in;
    end

    foreach (length[chain]) begin
      if (wrong_bits[chain] != 0 || wrong_flops[chain] != 0) begin
        $display("chain %0d: %0d flops, %0d wrong flop states, %0d wrong bits at scan_out",
                 chain, length[chain], wrong_flops[chain], wrong_bits[chain]);
        failures++;
      end
    end
    if (failures != 0) begin
      $error("ORDER FAIL %0d of %0d chains", failures, CHAINS);
    end else begin
      $display("order: %0d flop states and every scan_out bit as described", LOADS * COUNT);
      $display("ORDER PASS");
    end
    $finish;
  end

  // after the edge that ended a load, the flop at position p holds the bit sent p cycles earlier
  task automatic compare_flops(input int cycle);
    for (int probe = 0; probe < COUNT; probe++) begin
      int chain = int'(probe_word[probe][17:10]);
      int position = int'(probe_word[probe][9:1]);
      logic expected = sent[cycle - position][chain] ^ probe_word[probe][0];
      if (state[probe] !== expected) begin
        wrong_flops[chain]++;
        if (wrong_flops[chain] <= 2) begin
          $display("chain %0d position %0d: state %b after load %0d, %b expected", chain, position, state[probe],
                   cycle / fill, expected);
        end
      end
    end
  endtask

  task automatic compare_out(input int chain, input int cycle);
    logic expected = sent[cycle - length[chain]][chain] ^ inverted[chain];
    if (scan_out[chain] !== expected) begin
      wrong_bits[chain]++;
      if (wrong_bits[chain] <= 2) begin
        $display("chain %0d: %b at scan_out in cycle %0d, %b expected", chain, scan_out[chain], cycle, expected);
      end
    end
  endtask

endmodule
