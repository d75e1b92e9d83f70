module mic_sector_result
  import mic_pkg::*;
#(
  parameter int CONTEXTS = 2 * LANES
) (
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  flush,
  input  logic                                  gate_test,

  // result due, one bit a context
  input  logic [CONTEXTS-1:0]                   launch,

  // bank totals and settings of every context
  input  logic [5:0][1:0][CONTEXTS-1:0][19:0]   core,
  input  logic [5:0][1:0][CONTEXTS-1:0][19:0]   ring,
  input  logic [5:0][CONTEXTS-1:0]              complete,
  input  logic [CONTEXTS-1:0][15:0]             band_low,
  input  logic [CONTEXTS-1:0][15:0]             band_high,
  input  logic [CONTEXTS-1:0][SUM_W-1:0]        iso_threshold,
  input  logic [CONTEXTS-1:0][2:0]              mip_min_layers,
  input  logic [CONTEXTS-1:0]                   not_processed,

  // output port register
  output logic                                  res_valid,
  output logic [SECTOR_RES_W-1:0]               res_data
);

  // the lane's bank totals and settings
  logic [5:0][1:0][19:0] core_pick;
  logic [5:0][1:0][19:0] ring_pick;
  logic [15:0]           low_pick;
  logic [15:0]           high_pick;
  logic [SUM_W-1:0]      iso_pick;
  logic [2:0]            mip_pick;
  logic                  unprocessed_pick;
  logic                  summed;

  always_comb begin
    core_pick = '0;
    ring_pick = '0;
    low_pick = '0;
    high_pick = '0;
    iso_pick = '0;
    mip_pick = '0;
    unprocessed_pick = 1'b0;
    summed = 1'b0;
    for (int i = 0; i < CONTEXTS; i++) begin
      for (int layer = 0; layer < 6; layer++) begin
        for (int parity = 0; parity < 2; parity++) begin
          core_pick[layer][parity] = core_pick[layer][parity] | (core[layer][parity][i] & {20{launch[i]}});
          ring_pick[layer][parity] = ring_pick[layer][parity] | (ring[layer][parity][i] & {20{launch[i]}});
        end
      end
      low_pick = low_pick | (band_low[i] & {16{launch[i]}});
      high_pick = high_pick | (band_high[i] & {16{launch[i]}});
      iso_pick = iso_pick | (iso_threshold[i] & {SUM_W{launch[i]}});
      mip_pick = mip_pick | (mip_min_layers[i] & {3{launch[i]}});
      unprocessed_pick = unprocessed_pick | (not_processed[i] & launch[i]);
      summed = summed | (launch[i] && complete[0][i] && complete[1][i] && complete[2][i]
                         && complete[3][i] && complete[4][i] && complete[5][i]);
    end
  end

  // layer sums
  logic [5:0][20:0] core_now;
  logic [5:0][20:0] ring_now;

  always_comb begin
    for (int layer = 0; layer < 6; layer++) begin
      core_now[layer] = 21'(core_pick[layer][0]) + 21'(core_pick[layer][1]);
      ring_now[layer] = 21'(ring_pick[layer][0]) + 21'(ring_pick[layer][1]);
    end
  end

  logic                  layer_valid;
  logic [5:0][20:0]      layer_core;
  logic [5:0][20:0]      layer_ring;
  logic [15:0]           layer_low;
  logic [15:0]           layer_high;
  logic [SUM_W-1:0]      layer_iso;
  logic [2:0]            layer_mip;
  logic                  layer_unprocessed;
  logic                  layer_clk;

  mic_clock_gate u_gate (
    .clk         (clk),
    .enable      (|launch),
    .test_enable (gate_test),
    .gated_clk   (layer_clk)
  );

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      layer_valid <= 1'b0;
    end else begin
      layer_valid <= |launch;
    end
  end

  always_ff @(posedge layer_clk) begin
    layer_core <= core_now;
    layer_ring <= ring_now;
    layer_low <= low_pick;
    layer_high <= high_pick;
    layer_iso <= iso_pick;
    layer_mip <= mip_pick;
    layer_unprocessed <= unprocessed_pick;
  end

  // half totals and band test
  logic [5:0] band_now;

  always_comb begin
    for (int layer = 0; layer < 6; layer++) begin
      band_now[layer] = layer_core[layer] >= 21'(layer_low) && layer_core[layer] <= 21'(layer_high);
    end
  end

  logic                  total_valid;
  logic [1:0][22:0]      total_core;
  logic [1:0][22:0]      total_ring;
  logic [5:0]            total_band;
  logic [SUM_W-1:0]      total_iso;
  logic [2:0]            total_mip;
  logic                  total_unprocessed;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= layer_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      total_core[half] <= 23'(layer_core[3 * half]) + 23'(layer_core[3 * half + 1]) + 23'(layer_core[3 * half + 2]);
      total_ring[half] <= 23'(layer_ring[3 * half]) + 23'(layer_ring[3 * half + 1]) + 23'(layer_ring[3 * half + 2]);
    end
    total_band <= band_now;
    total_iso <= layer_iso;
    total_mip <= layer_mip;
    total_unprocessed <= layer_unprocessed;
  end

  // result word
  logic [SUM_W-1:0]        core_sum;
  logic [SUM_W-1:0]        ring_sum;
  logic [2:0]              band_count;
  logic [SECTOR_RES_W-1:0] word;

  assign core_sum = SUM_W'(total_core[0]) + SUM_W'(total_core[1]);
  assign ring_sum = SUM_W'(total_ring[0]) + SUM_W'(total_ring[1]);

  always_comb begin
    band_count = 3'd0;
    for (int layer = 0; layer < 6; layer++) begin
      band_count = band_count + 3'(total_band[layer]);
    end
  end

  always_comb begin
    word = '0;
    if (total_unprocessed) begin
      word[56] = 1'b1;
    end else begin
      word[23:0] = core_sum;
      word[47:24] = ring_sum;
      word[48] = band_count >= total_mip;
      word[54:49] = total_band;
      word[55] = ring_sum <= total_iso;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= total_valid;
    end
  end

  always_ff @(posedge clk) begin
    res_data <= total_valid ? word : '0;
  end

  // every read of the lane is summed before its release
  result_ready: assert property (@(posedge clk) disable iff (rst)
    |launch && !unprocessed_pick |-> summed);

endmodule
