module mic_extrap_overlap (
  input  logic        clk,
  input  logic        rst,
  input  logic        gate_test,

  // muon from the window registers
  input  logic        frame,
  input  logic        valid,
  input  logic [3:0]  slot,
  input  logic [35:0] centre_phi,
  input  logic [29:0] centre_eta,
  input  logic        parity,

  // flags of one crossing
  output logic        ovl_valid,
  output logic        ovl_parity,
  output logic [15:0] ovl_flags
);

  // cycles from the frame at this stage to the publication, after the
  // flags of slot 15 are complete (window, compare, flag update)
  localparam logic [5:0] PUBLISH_PHASE = 6'd17;

  // muons of the crossing so far, by slot
  logic [15:0]           stored;
  logic [15:0][35:0]     stored_phi;
  logic [15:0][29:0]     stored_eta;

  always_ff @(posedge clk) begin
    if (rst) begin
      stored <= 16'd0;
    end else if (frame) begin
      stored <= valid ? (16'd1 << slot) : 16'd0;
    end else if (valid) begin
      stored[slot] <= 1'b1;
    end
  end

  for (genvar entry = 0; entry < 16; entry++) begin : g_entry
    logic        store_clk;
    logic [35:0] phi_copy;
    logic [29:0] eta_copy;

    mic_clock_gate u_gate (
      .clk         (clk),
      .enable      (valid && slot == 4'(entry)),
      .test_enable (gate_test),
      .gated_clk   (store_clk)
    );

    always_ff @(posedge store_clk) begin
      phi_copy <= centre_phi;
      eta_copy <= centre_eta;
    end

    assign stored_phi[entry] = phi_copy;
    assign stored_eta[entry] = eta_copy;
  end

  // layer by layer distance to every stored muon
  // phi wraps at 64, so 63 and 1 are two columns apart
  logic [15:0][5:0] near;
  logic [15:0]      candidate;
  logic [3:0]       new_slot;
  logic             new_valid;
  logic             new_frame;

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 16; entry++) begin
      for (int layer = 0; layer < 6; layer++) begin
        near[entry][layer] <= within_four(centre_phi[6*layer +: 6], stored_phi[entry][6*layer +: 6])
                              && within_four(eta_wide(centre_eta[5*layer +: 5]), eta_wide(stored_eta[entry][5*layer +: 5]));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      candidate <= 16'd0;
      new_valid <= 1'b0;
      new_frame <= 1'b0;
    end else begin
      candidate <= frame ? 16'd0 : stored;
      new_valid <= valid;
      new_frame <= frame;
    end
  end

  always_ff @(posedge clk) begin
    new_slot <= slot;
  end

  // flags of both muons of every pair
  logic [15:0] pair;
  logic [15:0] flags;

  for (genvar entry = 0; entry < 16; entry++) begin : g_pair
    assign pair[entry] = new_valid && candidate[entry] && (|near[entry]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flags <= 16'd0;
    end else begin
      flags <= (new_frame ? 16'd0 : flags) | pair | ((|pair) ? (16'd1 << new_slot) : 16'd0);
    end
  end

  // publication at a fixed phase
  logic [5:0] phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 6'd0;
    end else if (frame) begin
      phase <= 6'd1;
    end else if (phase != 6'd0 && phase != 6'd63) begin
      phase <= phase + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ovl_valid <= 1'b0;
      ovl_parity <= 1'b0;
      ovl_flags <= 16'd0;
    end else begin
      ovl_valid <= (phase == PUBLISH_PHASE);
      if (phase == PUBLISH_PHASE) begin
        ovl_parity <= parity;
        ovl_flags <= flags;
      end
    end
  end

  // eta centres run from -4 to 10, so a sign-extended difference never wraps
  function automatic logic [5:0] eta_wide(input logic [4:0] eta);
    return {eta[4], eta};
  endfunction

  // distance of at most four either way, modulo 64
  function automatic logic within_four(input logic [5:0] a, input logic [5:0] b);
    logic [5:0] distance;
    distance = a - b;
    return (distance <= 6'd4) || (distance >= 6'd60);
  endfunction

endmodule
