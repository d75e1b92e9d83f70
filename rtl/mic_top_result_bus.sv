module mic_top_result_bus
  import mic_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,

  // sector result ports
  input  logic [SECTORS-1:0]                   sector_valid,
  input  logic [SECTORS-1:0][SECTOR_RES_W-1:0] sector_data,

  // register under sector 0
  output logic                                 bus_valid,
  output logic [SECTOR_RES_W-1:0]              bus_data
);

  logic [SECTORS-1:0] stage_valid;
  logic [SECTORS-1:0][SECTOR_RES_W-1:0] stage_data;
  logic [SECTORS-1:0] east_valid;
  logic [SECTORS-1:0][SECTOR_RES_W-1:0] east_data;

  assign east_valid = {1'b0, stage_valid[SECTORS-1:1]};
  assign east_data = {{SECTOR_RES_W{1'b0}}, stage_data[SECTORS-1:1]};

  // each register takes its own sector's result or the one passing from the east
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= sector_valid | east_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < SECTORS; q++) begin
      stage_data[q] <= (sector_valid[q] ? sector_data[q] : '0) | east_data[q];
    end
  end

  assign bus_valid = stage_valid[0];
  assign bus_data = stage_data[0];

  one_result: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (sector_valid & east_valid) == '0);

endmodule
