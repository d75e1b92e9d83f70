module mic_sector_scan_tb;
  import mic_pkg::*;

  // both clocks shift at 250 MHz
  logic clk = 0;

  always #2 clk = ~clk;

  logic [SECTOR_CHAINS-1:0] scan_in;
  logic [SECTOR_CHAINS-1:0] scan_out;

  mic_sector dut (
    .core_clk        (clk),
    .ring_clk        (clk),
    .core_rst        (1'b0),
    .ring_rst        (1'b0),
    .sector_id       (2'd0),
    .frame           (1'b0),
    .str_slot        ('0),
    .str_data        ('0),
    .lane_valid      (1'b0),
    .lane_sector     ('0),
    .lane_id         ('0),
    .lane_xing       ('0),
    .lane_parity     (1'b0),
    .lane_window     ('0),
    .lane_half_width ('0),
    .lane_band_low   ('0),
    .lane_band_high  ('0),
    .res_valid       (),
    .res_data        (),
    .ring_in_valid   (1'b0),
    .ring_in_data    ('0),
    .ring_out_valid  (),
    .ring_out_data   (),
    .test_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .test_bist_busy  ()
  );

  scan_shift #(.CHAINS(SECTOR_CHAINS)) shifter (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
