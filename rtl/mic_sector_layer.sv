module mic_sector_layer
  import mic_pkg::*;
#(
  parameter int CONTEXTS = 2 * LANES,
  parameter int CTX_W = LANES > 2 ? 3 : LANES,
  parameter int ACC_W = 21
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             gate_test,

  // lane start clears its sums
  input  logic                             clear,
  input  logic [CTX_W-1:0]                 clear_ctx,

  // word sums of the even and odd bank
  input  logic [1:0][CONTEXTS-1:0]         sum_select,
  input  logic [1:0]                       sum_last,
  input  logic [1:0][18:0]                 sum_core,
  input  logic [1:0][18:0]                 sum_ring,

  // sums of each context
  output logic [CONTEXTS-1:0][ACC_W-1:0]   core,
  output logic [CONTEXTS-1:0][ACC_W-1:0]   ring,
  output logic [CONTEXTS-1:0]              complete
);

  for (genvar i = 0; i < CONTEXTS; i++) begin : g_context
    logic [1:0] hit;
    logic       wipe;
    logic       enable;
    logic       acc_clk;

    assign hit[0] = sum_select[0][i];
    assign hit[1] = sum_select[1][i];
    assign wipe = clear && clear_ctx == CTX_W'(i);
    assign enable = wipe || (|hit);

    mic_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (gate_test),
      .gated_clk   (acc_clk)
    );

    logic [ACC_W-1:0] add_core;
    logic [ACC_W-1:0] add_ring;

    assign add_core = (hit[0] ? ACC_W'(sum_core[0]) : '0) + (hit[1] ? ACC_W'(sum_core[1]) : '0);
    assign add_ring = (hit[0] ? ACC_W'(sum_ring[0]) : '0) + (hit[1] ? ACC_W'(sum_ring[1]) : '0);

    logic [ACC_W-1:0] core_q;
    logic [ACC_W-1:0] ring_q;

    always_ff @(posedge acc_clk) begin
      if (wipe) begin
        core_q <= '0;
        ring_q <= '0;
      end else begin
        core_q <= core_q + add_core;
        ring_q <= ring_q + add_ring;
      end
    end

    assign core[i] = core_q;
    assign ring[i] = ring_q;

    // last read of each bank is in
    logic [1:0] bank_done;

    always_ff @(posedge clk) begin
      if (rst || wipe) begin
        bank_done <= 2'b00;
      end else begin
        bank_done <= bank_done | (hit & sum_last);
      end
    end

    assign complete[i] = &bank_done;
  end

endmodule
