module kimberley_mic_scan_tb;
  import mic_pkg::*;

  // both clocks shift at 250 MHz
  logic clk = 0;

  always #2 clk = ~clk;

  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  kimberley_mic dut (
    .core_clk       (clk),
    .core_rst_n     (1'b1),
    .cal_data       ('0),
    .cal_valid      (1'b0),
    .cal_frame      (1'b0),
    .mu_valid       (1'b0),
    .mu_data        ('0),
    .res_valid      (),
    .res_data       (),
    .ring_clk       (clk),
    .ring_rst_n     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_data   ('0),
    .ring_out_valid (),
    .ring_out_data  (),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  scan_shift #(.CHAINS(SCAN_CHAINS)) shifter (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
