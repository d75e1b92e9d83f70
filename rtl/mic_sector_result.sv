module mic_sector_result
  import mic_pkg::*;
#(
  parameter int CONTEXTS = 2 * LANES,
  parameter int CTX_W = LANES > 2 ? 3 : LANES,
  parameter int ACC_W = 21
) (
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 flush,
  input  logic                                 gate_test,

  // result due
  input  logic                                 launch,
  input  logic [CTX_W-1:0]                     launch_ctx,

  // sums and settings of every context
  input  logic [5:0][CONTEXTS-1:0][ACC_W-1:0]  core,
  input  logic [5:0][CONTEXTS-1:0][ACC_W-1:0]  ring,
  input  logic [5:0][CONTEXTS-1:0]             complete,
  input  logic [CONTEXTS-1:0][15:0]            band_low,
  input  logic [CONTEXTS-1:0][15:0]            band_high,
  input  logic [CONTEXTS-1:0][SUM_W-1:0]       iso_threshold,
  input  logic [CONTEXTS-1:0][2:0]             mip_min_layers,
  input  logic [CONTEXTS-1:0]                  not_processed,

  // output port register
  output logic                                 res_valid,
  output logic [SECTOR_RES_W-1:0]              res_data
);

  // layer sums and band test
  logic [5:0] band_now;

  always_comb begin
    for (int layer = 0; layer < 6; layer++) begin
      band_now[layer] = core[layer][launch_ctx] >= ACC_W'(band_low[launch_ctx])
                     && core[layer][launch_ctx] <= ACC_W'(band_high[launch_ctx]);
    end
  end

  logic                   layer_valid;
  logic [5:0][ACC_W-1:0]  layer_core;
  logic [5:0][ACC_W-1:0]  layer_ring;
  logic [5:0]             layer_band;
  logic [SUM_W-1:0]       layer_iso;
  logic [2:0]             layer_mip;
  logic                   layer_unprocessed;
  logic                   layer_clk;

  mic_clock_gate u_gate (
    .clk         (clk),
    .enable      (launch),
    .test_enable (gate_test),
    .gated_clk   (layer_clk)
  );

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      layer_valid <= 1'b0;
    end else begin
      layer_valid <= launch;
    end
  end

  always_ff @(posedge layer_clk) begin
    for (int layer = 0; layer < 6; layer++) begin
      layer_core[layer] <= core[layer][launch_ctx];
      layer_ring[layer] <= ring[layer][launch_ctx];
    end
    layer_band <= band_now;
    layer_iso <= iso_threshold[launch_ctx];
    layer_mip <= mip_min_layers[launch_ctx];
    layer_unprocessed <= not_processed[launch_ctx];
  end

  // totals
  logic                   total_valid;
  logic [SUM_W-1:0]       total_core;
  logic [SUM_W-1:0]       total_ring;
  logic [5:0]             total_band;
  logic [2:0]             total_count;
  logic [SUM_W-1:0]       total_iso;
  logic [2:0]             total_mip;
  logic                   total_unprocessed;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= layer_valid;
    end
  end

  logic [2:0] band_count;

  always_comb begin
    band_count = 3'd0;
    for (int layer = 0; layer < 6; layer++) begin
      band_count = band_count + 3'(layer_band[layer]);
    end
  end

  always_ff @(posedge clk) begin
    total_core <= SUM_W'(layer_core[0]) + SUM_W'(layer_core[1]) + SUM_W'(layer_core[2])
                + SUM_W'(layer_core[3]) + SUM_W'(layer_core[4]) + SUM_W'(layer_core[5]);
    total_ring <= SUM_W'(layer_ring[0]) + SUM_W'(layer_ring[1]) + SUM_W'(layer_ring[2])
                + SUM_W'(layer_ring[3]) + SUM_W'(layer_ring[4]) + SUM_W'(layer_ring[5]);
    total_band <= layer_band;
    total_count <= band_count;
    total_iso <= layer_iso;
    total_mip <= layer_mip;
    total_unprocessed <= layer_unprocessed;
  end

  // result word
  logic [SECTOR_RES_W-1:0] word;

  always_comb begin
    word = '0;
    if (total_unprocessed) begin
      word[56] = 1'b1;
    end else begin
      word[23:0] = total_core;
      word[47:24] = total_ring;
      word[48] = total_count >= total_mip;
      word[54:49] = total_band;
      word[55] = total_ring <= total_iso;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      res_valid <= 1'b0;
      res_data <= '0;
    end else begin
      res_valid <= total_valid;
      res_data <= total_valid ? word : '0;
    end
  end

  // every read of the lane is summed before its release
  logic summed;

  always_comb begin
    summed = 1'b1;
    for (int layer = 0; layer < 6; layer++) begin
      summed = summed && complete[layer][launch_ctx];
    end
  end

  result_ready: assert property (@(posedge clk) disable iff (rst)
    launch && !not_processed[launch_ctx] |-> summed);

endmodule
