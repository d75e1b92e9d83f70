module kimberley_mic_xprop_tb;
  import mic_pkg::*;

  localparam real CORE_PERIOD_NS = 0.693;
  localparam real RING_PERIOD_NS = 20.0;
  localparam real RING_PHASE_NS = 7.3;
  // three synchronizer and two distribution flops, then one edge at the partitions' flops
  localparam int RESET_PIPELINE = 6;
  localparam real CHECK_NS = 2000.0;

  logic                   core_clk = 0;
  logic                   core_rst_n = 0;
  logic                   ring_clk = 0;
  logic                   ring_rst_n = 0;
  logic                   ring_in_valid = 0;
  logic [15:0]            ring_in_data = '0;
  logic                   res_valid;
  logic [63:0]            res_data;
  logic                   ring_out_valid;
  logic [15:0]            ring_out_data;
  logic [SCAN_CHAINS-1:0] scan_out;

  kimberley_mic dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .cal_data       ('0),
    .cal_valid      (1'b0),
    .cal_frame      (1'b0),
    .mu_valid       (1'b0),
    .mu_data        ('0),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  bind fakeram_256x128 xprop_sram_watch watch (
    .clk   (clk),
    .ce_in (ce_in),
    .we_in (we_in)
  );

  // clocks
  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;

  initial begin
    #(RING_PHASE_NS);
    forever begin
      #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
    end
  end

  // checked controls, by the clock that samples them
  localparam int CORE_CONTROLS = 12;
  localparam int RING_CONTROLS = 6;

  logic core_controls [CORE_CONTROLS];
  logic ring_controls [RING_CONTROLS];

  assign core_controls[0] = res_valid;
  assign core_controls[1] = dut.u_extrap.lane_valid;
  assign core_controls[2] = dut.u_extrap.ovl_valid;
  assign core_controls[3] = dut.u_extrap.test_bist_busy;
  assign core_controls[4] = dut.u_sector0.res_valid;
  assign core_controls[5] = dut.u_sector1.res_valid;
  assign core_controls[6] = dut.u_sector2.res_valid;
  assign core_controls[7] = dut.u_sector3.res_valid;
  assign core_controls[8] = dut.u_sector0.test_bist_busy;
  assign core_controls[9] = dut.u_sector1.test_bist_busy;
  assign core_controls[10] = dut.u_sector2.test_bist_busy;
  assign core_controls[11] = dut.u_sector3.test_bist_busy;

  assign ring_controls[0] = ring_out_valid;
  assign ring_controls[1] = dut.u_extrap.ring_out_valid;
  assign ring_controls[2] = dut.u_sector0.ring_out_valid;
  assign ring_controls[3] = dut.u_sector1.ring_out_valid;
  assign ring_controls[4] = dut.u_sector2.ring_out_valid;
  assign ring_controls[5] = dut.u_sector3.ring_out_valid;

  string core_names [CORE_CONTROLS] = '{
    "res_valid", "u_extrap.lane_valid", "u_extrap.ovl_valid", "u_extrap.test_bist_busy",
    "u_sector0.res_valid", "u_sector1.res_valid", "u_sector2.res_valid", "u_sector3.res_valid",
    "u_sector0.test_bist_busy", "u_sector1.test_bist_busy", "u_sector2.test_bist_busy",
    "u_sector3.test_bist_busy"};
  string ring_names [RING_CONTROLS] = '{
    "ring_out_valid", "u_extrap.ring_out_valid", "u_sector0.ring_out_valid",
    "u_sector1.ring_out_valid", "u_sector2.ring_out_valid", "u_sector3.ring_out_valid"};

  bit  armed = 0;
  int  sram_samples = 0;
  int  sram_unknowns = 0;
  int  core_unknowns [CORE_CONTROLS];
  int  ring_unknowns [RING_CONTROLS];
  int  scan_unknowns = 0;
  int  data_unknowns = 0;
  int  core_samples = 0;
  int  ring_samples = 0;
  int  answers = 0;

  always @(posedge core_clk) begin
    if (armed) begin
      core_samples++;
      foreach (core_names[i]) begin
        if ($isunknown(core_controls[i])) begin
          core_unknowns[i]++;
          if (core_unknowns[i] == 1) begin
            $display("xprop: %s unknown at %0t", core_names[i], $realtime);
          end
        end
      end
      // the top's own chains are gated by scan_en and must read 0
      if (scan_out[TOP_CHAINS-1:0] !== '0) begin
        scan_unknowns++;
        if (scan_unknowns == 1) begin
          $display("xprop: scan_out[%0d:0] %b at %0t", TOP_CHAINS - 1, scan_out[TOP_CHAINS-1:0], $realtime);
        end
      end
      if (res_valid === 1'b1 && $isunknown(res_data)) begin
        data_unknowns++;
      end
    end
  end

  always @(posedge ring_clk) begin
    if (armed) begin
      ring_samples++;
      foreach (ring_names[i]) begin
        if ($isunknown(ring_controls[i])) begin
          ring_unknowns[i]++;
          if (ring_unknowns[i] == 1) begin
            $display("xprop: %s unknown at %0t", ring_names[i], $realtime);
          end
        end
      end
      if (ring_out_valid === 1'b1) begin
        answers++;
        if ($isunknown(ring_out_data)) begin
          data_unknowns++;
          $display("xprop: ring_out_data %h unknown at %0t", ring_out_data, $realtime);
        end
      end
    end
  end

  function automatic int unknown_bits(input logic [SCAN_CHAINS-TOP_CHAINS-1:0] bits);
    int count = 0;
    foreach (bits[i]) begin
      count += int'($isunknown(bits[i]));
    end
    return count;
  endfunction

  // a read of STATUS from every node once both resets are over
  task automatic ring_word(input logic [15:0] word);
    @(posedge ring_clk);
    #1;
    ring_in_valid = 1;
    ring_in_data = word;
    @(posedge ring_clk);
    #1;
    ring_in_valid = 0;
    ring_in_data = '0;
  endtask

  // reset lengths default to the minimum of both pins together
  int core_reset_cycles = 174;
  int ring_reset_cycles = 4;
  int failures = 0;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("ring_reset_cycles=%d", ring_reset_cycles));
    $display("xprop: core_rst_n low for %0d core_clk cycles, ring_rst_n for %0d ring_clk cycles",
             core_reset_cycles, ring_reset_cycles);
    // each pin low for its whole length in time, from the start
    fork
      begin
        #(core_reset_cycles * CORE_PERIOD_NS) core_rst_n = 1;
        repeat (RESET_PIPELINE) @(posedge core_clk);
      end
      begin
        #(ring_reset_cycles * RING_PERIOD_NS) ring_rst_n = 1;
        repeat (RESET_PIPELINE) @(posedge ring_clk);
      end
    join
    #1 armed = 1;
    $display("xprop: resets over, checks armed at %0t", $realtime);

    for (int node = 0; node < 6; node++) begin
      ring_word({1'b1, 3'(node), 12'h002});
      ring_word(16'h0000);
    end

    #(CHECK_NS);
    foreach (core_names[i]) begin
      if (core_unknowns[i] != 0) begin
        $display("xprop: %s unknown in %0d of %0d core cycles", core_names[i], core_unknowns[i], core_samples);
        failures++;
      end
    end
    foreach (ring_names[i]) begin
      if (ring_unknowns[i] != 0) begin
        $display("xprop: %s unknown in %0d of %0d ring cycles", ring_names[i], ring_unknowns[i], ring_samples);
        failures++;
      end
    end
    if (scan_unknowns != 0) begin
      $display("xprop: scan_out[%0d:0] not 0 in %0d of %0d core cycles", TOP_CHAINS - 1, scan_unknowns, core_samples);
      failures++;
    end

    // the partitions' chains end at any flop, so their outputs are only counted
    $display("xprop: %0d of %0d partition scan_out bits unknown at the end (not judged)",
             unknown_bits(scan_out[SCAN_CHAINS-1:TOP_CHAINS]),
             SCAN_CHAINS - TOP_CHAINS);
    if (sram_unknowns != 0) begin
      $display("xprop: SRAM ce_in or we_in unknown in %0d of %0d macro cycles", sram_unknowns, sram_samples);
      failures++;
    end
    if (data_unknowns != 0) begin
      $display("xprop: data unknown in %0d valid words", data_unknowns);
      failures++;
    end
    // a read returns its header and its data word
    if (answers != 12) begin
      $display("xprop: %0d valid ring words back, 12 expected", answers);
      failures++;
    end
    if (sram_samples == 0) begin
      $display("xprop: no SRAM was sampled");
      failures++;
    end
    $display("xprop: %0d core and %0d ring cycles checked, %0d SRAM samples, %0d valid ring words",
             core_samples, ring_samples, sram_samples, answers);
    if (failures != 0) begin
      $error("XPROP FAIL %0d checks", failures);
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  end

endmodule
