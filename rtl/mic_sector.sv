module mic_sector
  import mic_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     ring_clk,
  input  logic                     core_rst,
  input  logic                     ring_rst,
  input  logic [1:0]               sector_id,

  // calorimeter stream
  input  logic                     frame,
  input  logic [4:0]               str_slot,
  input  logic [639:0]             str_data,

  // lane bus
  input  logic                     lane_valid,
  input  logic [3:0]               lane_sector,
  input  logic [1:0]               lane_id,
  input  logic [4:0]               lane_xing,
  input  logic                     lane_parity,
  input  logic [59:0]              lane_window,
  input  logic [1:0]               lane_half_width,
  input  logic [15:0]              lane_band_low,
  input  logic [15:0]              lane_band_high,

  // result
  output logic                     res_valid,
  output logic [SECTOR_RES_W-1:0]  res_data,

  // register ring
  input  logic                     ring_in_valid,
  input  logic [15:0]              ring_in_data,
  output logic                     ring_out_valid,
  output logic [15:0]              ring_out_data,

  // test
  input  logic                     test_mode,
  input  logic                     scan_en,
  input  logic [SECTOR_CHAINS-1:0] scan_in,
  output logic [SECTOR_CHAINS-1:0] scan_out,
  output logic                     test_bist_busy
);
endmodule
