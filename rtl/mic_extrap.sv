module mic_extrap
  import mic_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     ring_clk,
  input  logic                     core_rst,
  input  logic                     ring_rst,

  // muons from the top
  input  logic                     frame,
  input  logic                     lane_mu_valid,
  input  logic [14:0]              lane_mu_data,
  input  logic [3:0]               lane_mu_slot,
  input  logic [4:0]               lane_mu_xing,
  input  logic                     lane_mu_no_data,
  input  logic                     lane_mu_not_processed,

  // lane bus
  output logic                     lane_valid,
  output logic [3:0]               lane_sector,
  output logic [1:0]               lane_id,
  output logic [4:0]               lane_xing,
  output logic                     lane_parity,
  output logic [3:0]               lane_slot,
  output logic                     lane_no_data,
  output logic                     lane_not_processed,
  output logic [59:0]              lane_window,
  output logic [1:0]               lane_half_width,
  output logic [15:0]              lane_band_low,
  output logic [15:0]              lane_band_high,

  // overlap flags of one crossing
  output logic                     ovl_valid,
  output logic                     ovl_parity,
  output logic [15:0]              ovl_flags,

  // register ring
  input  logic                     ring_in_valid,
  input  logic [15:0]              ring_in_data,
  output logic                     ring_out_valid,
  output logic [15:0]              ring_out_data,

  // test
  input  logic                     test_mode,
  input  logic                     scan_en,
  input  logic [EXTRAP_CHAINS-1:0] scan_in,
  output logic [EXTRAP_CHAINS-1:0] scan_out,
  output logic                     test_bist_busy
);
endmodule
