module mic_sector_cells
  import mic_pkg::*;
#(
  parameter int CONTEXTS = 2 * LANES,
  parameter int CTX_W = LANES > 2 ? 3 : LANES
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                flush,

  // captured read
  input  logic                capture_valid,
  input  logic [CTX_W-1:0]    capture_ctx,
  input  logic                capture_first,
  input  logic                capture_last,
  input  logic [127:0]        capture_data,
  input  logic [7:0]          capture_core,
  input  logic [7:0]          capture_ring,

  // bank total of a lane, after its third read
  output logic [CONTEXTS-1:0] total_select,
  output logic [19:0]         total_core,
  output logic [19:0]         total_ring
);

  // masked cells, added in pairs
  logic [3:0][16:0] core_pair;
  logic [3:0][16:0] ring_pair;

  always_comb begin
    logic [15:0] low;
    logic [15:0] high;
    for (int p = 0; p < 4; p++) begin
      low = capture_data[32 * p +: 16];
      high = capture_data[32 * p + 16 +: 16];
      core_pair[p] = 17'(low & {16{capture_core[2 * p]}}) + 17'(high & {16{capture_core[2 * p + 1]}});
      ring_pair[p] = 17'(low & {16{capture_ring[2 * p]}}) + 17'(high & {16{capture_ring[2 * p + 1]}});
    end
  end

  logic             pair_valid;
  logic [CTX_W-1:0] pair_ctx;
  logic             pair_first;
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
    pair_first <= capture_first;
    pair_last <= capture_last;
    pair_core <= core_pair;
    pair_ring <= ring_pair;
  end

  // sum of the read's eight cells
  logic             sum_valid;
  logic [CTX_W-1:0] sum_ctx;
  logic             sum_first;
  logic             sum_last;
  logic [18:0]      sum_core;
  logic [18:0]      sum_ring;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_ctx <= pair_ctx;
    sum_first <= pair_first;
    sum_last <= pair_last;
    sum_core <= 19'(pair_core[0]) + 19'(pair_core[1]) + 19'(pair_core[2]) + 19'(pair_core[3]);
    sum_ring <= 19'(pair_ring[0]) + 19'(pair_ring[1]) + 19'(pair_ring[2]) + 19'(pair_ring[3]);
  end

  // running sum over the lane's three reads
  // a bank serves its queue in order and reads one lane's three pairs
  // before the next lane's, so one running sum a bank is enough; it is
  // handed on after the third read with its context decoded
  logic [19:0] run_core;
  logic [19:0] run_ring;

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      run_core <= (sum_first ? 20'd0 : run_core) + 20'(sum_core);
      run_ring <= (sum_first ? 20'd0 : run_ring) + 20'(sum_ring);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      total_select <= '0;
    end else begin
      for (int i = 0; i < CONTEXTS; i++) begin
        total_select[i] <= sum_valid && sum_last && sum_ctx == CTX_W'(i);
      end
    end
  end

  assign total_core = run_core;
  assign total_ring = run_ring;

endmodule
