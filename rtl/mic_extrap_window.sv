module mic_extrap_window (
  input  logic             clk,
  input  logic             gate_test,
  input  logic             enable,

  // captured entries and the muon
  input  logic [1:0][69:0] entry,
  input  logic             charge,
  input  logic [5:0]       phi,
  input  logic [2:0]       eta,

  // per layer L: local centre column [10L+4:10L], eta centre [10L+9:10L+5]
  output logic [59:0]      window,
  output logic [35:0]      centre_phi,
  output logic [1:0]       half_width,
  output logic [15:0]      band_low,
  output logic [15:0]      band_high
);

  logic [69:0] selected;

  assign selected = entry[charge];

  // per layer centres
  logic [59:0] window_next;
  logic [35:0] centre_phi_next;

  for (genvar layer = 0; layer < 6; layer++) begin : g_layer
    logic [2:0] bend;
    logic [2:0] eta_offset;
    logic [2:0] clamped;

    assign bend = selected[6*layer +: 3];
    assign eta_offset = selected[6*layer+3 +: 3];

    // bends beyond two columns are limited to two
    always_comb begin
      case (bend)
        3'b011: clamped = 3'b010;
        3'b100: clamped = 3'b110;
        3'b101: clamped = 3'b110;
        default: clamped = bend;
      endcase
    end

    // local column is (pc - 16q + 4) mod 64, with pc - 16q = phi[3:0] + bend
    assign window_next[10*layer +: 5] = {1'b0, phi[3:0]} + 5'd4 + {{2{clamped[2]}}, clamped};
    assign window_next[10*layer+5 +: 5] = {2'b00, eta} + {{2{eta_offset[2]}}, eta_offset};
    assign centre_phi_next[6*layer +: 6] = phi + {{3{clamped[2]}}, clamped};
  end

  // window registers
  logic gated_clk;

  mic_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (gate_test),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    window <= window_next;
    centre_phi <= centre_phi_next;
    half_width <= (selected[37:36] == 2'd3) ? 2'd2 : selected[37:36];
    band_low <= selected[53:38];
    band_high <= selected[69:54];
  end

endmodule
