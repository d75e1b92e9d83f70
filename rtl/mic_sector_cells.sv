module mic_sector_cells
  import mic_pkg::*;
#(
  parameter int CONTEXTS = 2 * LANES,
  parameter int CTX_W = LANES > 2 ? 3 : LANES
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             flush,

  // captured read
  input  logic             capture_valid,
  input  logic [CTX_W-1:0] capture_ctx,
  input  logic             capture_last,
  input  logic [127:0]     capture_data,
  input  logic [7:0]       capture_core,
  input  logic [7:0]       capture_ring,

  // sums of the word
  output logic [CONTEXTS-1:0] sum_select,
  output logic                sum_last,
  output logic [18:0]         sum_core,
  output logic [18:0]         sum_ring
);

  // masked cells, added in pairs
  logic [3:0][16:0] core_pair;
  logic [3:0][16:0] ring_pair;

  always_comb begin
    logic [15:0] first;
    logic [15:0] second;
    for (int j = 0; j < 4; j++) begin
      first = capture_data[32 * j +: 16];
      second = capture_data[32 * j + 16 +: 16];
      core_pair[j] = 17'(first & {16{capture_core[2 * j]}}) + 17'(second & {16{capture_core[2 * j + 1]}});
      ring_pair[j] = 17'(first & {16{capture_ring[2 * j]}}) + 17'(second & {16{capture_ring[2 * j + 1]}});
    end
  end

  logic             pair_valid;
  logic [CTX_W-1:0] pair_ctx;
  logic             pair_last;
  logic [3:0][16:0] pair_core;
  logic [3:0][16:0] pair_ring;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    pair_ctx <= capture_ctx;
    pair_last <= capture_last;
    pair_core <= core_pair;
    pair_ring <= ring_pair;
  end

  // word sums
  // The context is decoded here so that the accumulators see a flop
  // for their enable, not a compare.
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      sum_select <= '0;
    end else begin
      for (int i = 0; i < CONTEXTS; i++) begin
        sum_select[i] <= pair_valid && pair_ctx == CTX_W'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    sum_last <= pair_last;
    sum_core <= 19'(pair_core[0]) + 19'(pair_core[1]) + 19'(pair_core[2]) + 19'(pair_core[3]);
    sum_ring <= 19'(pair_ring[0]) + 19'(pair_ring[1]) + 19'(pair_ring[2]) + 19'(pair_ring[3]);
  end

endmodule
