module mic_top_lane_bus
  import mic_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,

  // u_extrap lane outputs
  input  logic                           lane_valid,
  input  logic [SECTORS-1:0]             lane_sector,
  input  logic [1:0]                     lane_id,
  input  logic [4:0]                     lane_xing,
  input  logic                           lane_parity,
  input  logic [59:0]                    lane_window,
  input  logic [1:0]                     lane_half_width,
  input  logic [15:0]                    lane_band_low,
  input  logic [15:0]                    lane_band_high,

  // register under each sector, sector 0 first
  output logic [SECTORS-1:0]             bus_valid,
  output logic [SECTORS-1:0][SECTORS-1:0] bus_sector,
  output logic [SECTORS-1:0][1:0]        bus_id,
  output logic [SECTORS-1:0][4:0]        bus_xing,
  output logic [SECTORS-1:0]             bus_parity,
  output logic [SECTORS-1:0][59:0]       bus_window,
  output logic [SECTORS-1:0][1:0]        bus_half_width,
  output logic [SECTORS-1:0][15:0]       bus_band_low,
  output logic [SECTORS-1:0][15:0]       bus_band_high
);

  always_ff @(posedge clk) begin
    if (rst) begin
      bus_valid <= '0;
    end else begin
      bus_valid <= {bus_valid[SECTORS-2:0], lane_valid};
    end
  end

  always_ff @(posedge clk) begin
    bus_sector <= {bus_sector[SECTORS-2:0], lane_sector};
    bus_id <= {bus_id[SECTORS-2:0], lane_id};
    bus_xing <= {bus_xing[SECTORS-2:0], lane_xing};
    bus_parity <= {bus_parity[SECTORS-2:0], lane_parity};
    bus_window <= {bus_window[SECTORS-2:0], lane_window};
    bus_half_width <= {bus_half_width[SECTORS-2:0], lane_half_width};
    bus_band_low <= {bus_band_low[SECTORS-2:0], lane_band_low};
    bus_band_high <= {bus_band_high[SECTORS-2:0], lane_band_high};
  end

endmodule
