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

  // masked cells, added by column
  logic [1:0][17:0] core_half;
  logic [1:0][17:0] ring_half;

  always_comb begin
    logic [15:0] energy;
    for (int c = 0; c < 2; c++) begin
      core_half[c] = '0;
      ring_half[c] = '0;
      for (int r = 0; r < 4; r++) begin
        energy = capture_data[16 * (4 * c + r) +: 16];
        core_half[c] = core_half[c] + 18'(energy & {16{capture_core[4 * c + r]}});
        ring_half[c] = ring_half[c] + 18'(energy & {16{capture_ring[4 * c + r]}});
      end
    end
  end

  logic             half_valid;
  logic [CTX_W-1:0] half_ctx;
  logic             half_first;
  logic             half_last;
  logic [1:0][17:0] half_core;
  logic [1:0][17:0] half_ring;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      half_valid <= 1'b0;
    end else begin
      half_valid <= capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    half_ctx <= capture_ctx;
    half_first <= capture_first;
    half_last <= capture_last;
    half_core <= core_half;
    half_ring <= ring_half;
  end

  // running sum over the lane's three reads
  // a bank serves its queue in order and reads one lane's three pairs
  // before the next lane's, so one running sum a bank is enough; it is
  // handed on after the third read with its context decoded
  logic [19:0] run_core;
  logic [19:0] run_ring;

  always_ff @(posedge clk) begin
    if (half_valid) begin
      run_core <= (half_first ? 20'd0 : run_core) + 20'(half_core[0]) + 20'(half_core[1]);
      run_ring <= (half_first ? 20'd0 : run_ring) + 20'(half_ring[0]) + 20'(half_ring[1]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      total_select <= '0;
    end else begin
      for (int i = 0; i < CONTEXTS; i++) begin
        total_select[i] <= half_valid && half_last && half_ctx == CTX_W'(i);
      end
    end
  end

  assign total_core = run_core;
  assign total_ring = run_ring;

endmodule
