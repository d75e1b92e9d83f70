module mic_extrap_scan_tb;
  import mic_pkg::*;

  // both clocks shift at 250 MHz
  logic clk = 0;

  always #2 clk = ~clk;

  logic [EXTRAP_CHAINS-1:0] scan_in;
  logic [EXTRAP_CHAINS-1:0] scan_out;

  mic_extrap dut (
    .core_clk              (clk),
    .ring_clk              (clk),
    .core_rst              (1'b0),
    .ring_rst              (1'b0),
    .frame                 (1'b0),
    .lane_mu_valid         (1'b0),
    .lane_mu_data          ('0),
    .lane_mu_slot          ('0),
    .lane_mu_xing          ('0),
    .lane_mu_no_data       (1'b0),
    .lane_mu_not_processed (1'b0),
    .lane_valid            (),
    .lane_sector           (),
    .lane_id               (),
    .lane_xing             (),
    .lane_parity           (),
    .lane_slot             (),
    .lane_no_data          (),
    .lane_not_processed    (),
    .lane_window           (),
    .lane_half_width       (),
    .lane_band_low         (),
    .lane_band_high        (),
    .ovl_valid             (),
    .ovl_parity            (),
    .ovl_flags             (),
    .ring_in_valid         (1'b0),
    .ring_in_data          ('0),
    .ring_out_valid        (),
    .ring_out_data         (),
    .test_mode             (1'b1),
    .scan_en               (1'b1),
    .scan_in               (scan_in),
    .scan_out              (scan_out),
    .test_bist_busy        ()
  );

  scan_shift #(.CHAINS(EXTRAP_CHAINS)) shifter (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
