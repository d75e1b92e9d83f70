module kimberley_mic
  import mic_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  // calorimeter
  input  logic [1535:0]          cal_data,
  input  logic                   cal_valid,
  input  logic                   cal_frame,

  // muons and results
  input  logic                   mu_valid,
  input  logic [63:0]            mu_data,
  output logic                   res_valid,
  output logic [63:0]            res_data,

  // register ring
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   ring_in_valid,
  input  logic [15:0]            ring_in_data,
  output logic                   ring_out_valid,
  output logic [15:0]            ring_out_data,

  // test
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);
endmodule
