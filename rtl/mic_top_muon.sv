module mic_top_muon (
  input  logic        clk,
  input  logic        rst,

  // muon pins
  input  logic        mu_valid,
  input  logic [14:0] mu_data,

  // frame of the pin register sample
  input  logic        aligned_now,
  input  logic        boundary,
  input  logic [5:0]  phase_now,
  input  logic [4:0]  read_slot_now,
  input  logic        read_slot_valid,
  input  logic        ready_now,
  input  logic        realign_hold,
  input  logic        bist_block,

  // lookup register, driving u_extrap
  output logic        frame,
  output logic        lane_mu_valid,
  output logic [14:0] lane_mu_data,
  output logic [3:0]  lane_mu_slot,
  output logic [4:0]  lane_mu_xing,
  output logic        lane_mu_no_data,
  output logic        lane_mu_not_processed,

  output logic        muon_error,
  output logic        muon_started
);

  localparam int MUON_SLOTS = 16;

  // pin registers
  logic mu_valid_pin;
  logic [14:0] mu_data_pin;

  always_ff @(posedge clk) begin
    if (rst) begin
      mu_valid_pin <= 1'b0;
    end else begin
      mu_valid_pin <= mu_valid;
    end
  end

  always_ff @(posedge clk) begin
    mu_data_pin <= mu_data;
  end

  // slot check
  logic in_slot;
  logic accept;

  assign in_slot = phase_now < 6'(MUON_SLOTS);
  assign accept = mu_valid_pin && aligned_now && in_slot && !bist_block;
  assign muon_error = mu_valid_pin && aligned_now && !in_slot;

  // lookup register
  always_ff @(posedge clk) begin
    if (rst) begin
      frame <= 1'b0;
      lane_mu_valid <= 1'b0;
      lane_mu_no_data <= 1'b0;
      lane_mu_not_processed <= 1'b0;
    end else begin
      frame <= boundary;
      lane_mu_valid <= accept;
      lane_mu_no_data <= !read_slot_valid;
      lane_mu_not_processed <= !ready_now || realign_hold;
    end
  end

  always_ff @(posedge clk) begin
    lane_mu_data <= mu_data_pin;
    lane_mu_slot <= phase_now[3:0];
    lane_mu_xing <= read_slot_now;
  end

  assign muon_started = lane_mu_valid && !lane_mu_no_data && !lane_mu_not_processed;

endmodule
