module mic_top_frame
  import mic_pkg::*;
(
  input  logic       clk,
  input  logic       rst,

  // calorimeter control pins
  input  logic       cal_valid,
  input  logic       cal_frame,

  // configuration and control
  input  logic       cfg_ready,
  input  logic [4:0] mu_delay,
  input  logic       realign_request,
  input  logic       bist_block,
  input  logic       muon_started,

  // frame of the sample now in the pin registers
  output logic       aligned_now,
  output logic       boundary,
  output logic [5:0] phase_now,
  output logic [4:0] write_slot_now,
  output logic [4:0] read_slot_now,
  output logic       read_slot_valid,
  output logic       ready_now,
  output logic       realign_hold,
  output logic [3:0] link_enable,
  output logic       frame_error,

  // status
  output logic       aligned,
  output logic       ready,
  output logic       realign_pending
);

  localparam int CAL_BEATS = 32;
  localparam int EDGE_BEATS = 24;

  // pin registers
  logic cal_valid_pin;
  logic cal_frame_pin;

  always_ff @(posedge clk) begin
    if (rst) begin
      cal_valid_pin <= 1'b0;
      cal_frame_pin <= 1'b0;
    end else begin
      cal_valid_pin <= cal_valid;
      cal_frame_pin <= cal_frame;
    end
  end

  // phase counter
  logic [5:0] phase_count;
  logic [5:0] drain;
  logic armed;
  logic realign_now;

  assign armed = realign_pending && drain == 6'd0;
  assign realign_now = cal_frame_pin && (!aligned || armed);
  assign aligned_now = aligned || cal_frame_pin;
  assign boundary = realign_now || (aligned && phase_count == 6'd0);
  assign phase_now = realign_now ? 6'd0 : phase_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      aligned <= 1'b0;
      phase_count <= 6'd0;
    end else if (aligned_now) begin
      aligned <= 1'b1;
      if (phase_now == 6'(FRAME_CYCLES - 1)) begin
        phase_count <= 6'd0;
      end else begin
        phase_count <= phase_now + 6'd1;
      end
    end
  end

  // realignment
  always_ff @(posedge clk) begin
    if (rst) begin
      realign_pending <= 1'b0;
    end else if (realign_request) begin
      realign_pending <= 1'b1;
    end else if (armed && cal_frame_pin) begin
      realign_pending <= 1'b0;
    end
  end

  // a started muon stays in flight until its result has left the merge
  always_ff @(posedge clk) begin
    if (rst) begin
      drain <= 6'd0;
    end else if (muon_started) begin
      drain <= 6'(LATENCY);
    end else if (drain != 6'd0) begin
      drain <= drain - 6'd1;
    end
  end

  assign realign_hold = realign_pending && !(armed && cal_frame_pin);

  // write and read slots
  logic [4:0] write_slot;
  logic [4:0] write_slot_next;
  logic [4:0] read_slot;
  logic [4:0] read_slot_next;
  logic signed [6:0] read_offset;
  logic [SLOTS-1:0] crossing_valid;

  assign write_slot_next = (write_slot == 5'(SLOTS - 1)) ? 5'd0 : write_slot + 5'd1;
  assign write_slot_now = boundary ? write_slot_next : write_slot;
  assign read_slot_now = boundary ? read_slot_next : read_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= 5'd0;
      read_slot <= 5'd0;
    end else begin
      write_slot <= write_slot_now;
      read_slot <= read_slot_now;
    end
  end

  // the read slot of the next frame is registered to keep the subtraction off
  // the lookup path, so it lags a boundary by one cycle, which matters only
  // when a marker realigns the frame and every valid bit is cleared anyway
  assign read_offset = 7'(write_slot_next) - 7'(mu_delay);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_slot_next <= 5'd0;
    end else if (read_offset < 0) begin
      read_slot_next <= 5'(read_offset + 7'(SLOTS));
    end else begin
      read_slot_next <= 5'(read_offset);
    end
  end

  // slot numbers 20 to 31 never occur and read as invalid
  logic [31:0] valid_lookup;

  assign valid_lookup = 32'(crossing_valid);

  always_comb begin
    if (realign_now) begin
      read_slot_valid = 1'b0;
    end else if (boundary) begin
      read_slot_valid = valid_lookup[read_slot_next];
    end else begin
      read_slot_valid = valid_lookup[read_slot];
    end
  end

  // marker and beat checks
  logic sample_good;
  logic frame_good;
  logic frame_good_now;

  assign sample_good = (cal_frame_pin == (phase_now == 6'd0)) && (cal_valid_pin || phase_now >= 6'(CAL_BEATS));
  assign frame_good_now = (boundary || frame_good) && sample_good && !bist_block;
  assign frame_error = aligned_now && !sample_good;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_good <= 1'b0;
    end else begin
      frame_good <= frame_good_now;
    end
  end

  // crossing valid bits
  always_ff @(posedge clk) begin
    if (rst || realign_now || bist_block) begin
      crossing_valid <= '0;
    end else if (aligned_now) begin
      if (boundary) begin
        crossing_valid[write_slot_now] <= 1'b0;
      end
      if (phase_now == 6'(FRAME_CYCLES - 1)) begin
        crossing_valid[write_slot_now] <= frame_good_now;
      end
    end
  end

  // the configuration is taken at a boundary one cycle after the link reports
  // it, once read_slot_next holds the new delay
  logic cfg_ready_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_ready_seen <= 1'b0;
    end else begin
      cfg_ready_seen <= cfg_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !cfg_ready) begin
      ready <= 1'b0;
    end else if (boundary && cfg_ready_seen) begin
      ready <= 1'b1;
    end
  end

  assign ready_now = cfg_ready && (ready || (boundary && cfg_ready_seen));

  // edge link clock enables, one a link stage
  logic [2:0] link_enable_late;

  assign link_enable[0] = aligned_now && phase_now < 6'(EDGE_BEATS);

  always_ff @(posedge clk) begin
    if (rst) begin
      link_enable_late <= 3'd0;
    end else begin
      link_enable_late <= link_enable[2:0];
    end
  end

  assign link_enable[3:1] = link_enable_late;

endmodule
