module mic_sector_layer
  import mic_pkg::*;
#(
  parameter int CONTEXTS = 2 * LANES,
  parameter int CTX_W = LANES > 2 ? 3 : LANES
) (
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 gate_test,

  // lane start
  input  logic                                 started,
  input  logic [CTX_W-1:0]                     started_ctx,

  // bank totals of the even and odd bank
  input  logic [1:0][CONTEXTS-1:0]             total_select,
  input  logic [1:0][19:0]                     total_core,
  input  logic [1:0][19:0]                     total_ring,

  // bank totals of each context
  output logic [1:0][CONTEXTS-1:0][19:0]       core,
  output logic [1:0][CONTEXTS-1:0][19:0]       ring,
  output logic [CONTEXTS-1:0]                  complete
);

  for (genvar i = 0; i < CONTEXTS; i++) begin : g_context
    for (genvar parity = 0; parity < 2; parity++) begin : g_bank
      logic        store_clk;
      logic [19:0] core_q;
      logic [19:0] ring_q;

      mic_clock_gate u_gate (
        .clk         (clk),
        .enable      (total_select[parity][i]),
        .test_enable (gate_test),
        .gated_clk   (store_clk)
      );

      always_ff @(posedge store_clk) begin
        core_q <= total_core[parity];
        ring_q <= total_ring[parity];
      end

      assign core[parity][i] = core_q;
      assign ring[parity][i] = ring_q;
    end

    // both banks have delivered since the lane started
    logic [1:0] bank_done;

    always_ff @(posedge clk) begin
      if (rst || (started && started_ctx == CTX_W'(i))) begin
        bank_done <= 2'b00;
      end else begin
        bank_done <= bank_done | {total_select[1][i], total_select[0][i]};
      end
    end

    assign complete[i] = &bank_done;
  end

endmodule
