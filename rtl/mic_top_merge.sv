module mic_top_merge
  import mic_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    check_enable,

  // u_extrap lane outputs
  input  logic                    lane_valid,
  input  logic [SECTORS-1:0]      lane_sector,
  input  logic [3:0]              lane_slot,
  input  logic                    lane_parity,
  input  logic                    lane_no_data,
  input  logic                    lane_not_processed,

  // u_extrap overlap flags
  input  logic                    ovl_valid,
  input  logic                    ovl_parity,
  input  logic [15:0]             ovl_flags,

  // result bus under sector 0
  input  logic                    bus_valid,
  input  logic [SECTOR_RES_W-1:0] bus_data,

  // result pins
  output logic                    res_valid,
  output logic [63:0]             res_data
);

  // from the lane bus register under sector 0 to the result bus register under it
  localparam int RECORD_STAGES = 1 + SECTOR_STAGES_BASE;

  // record capture, beside the lane bus register under sector 0
  logic capture_valid;
  logic [SECTORS-1:0] capture_sector;
  logic [3:0] capture_slot;
  logic capture_parity;
  logic capture_no_data;
  logic capture_not_processed;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    capture_sector <= lane_sector;
    capture_slot <= lane_slot;
    capture_parity <= lane_parity;
    capture_no_data <= lane_no_data;
    capture_not_processed <= lane_not_processed;
  end

  // record delay line
  logic [RECORD_STAGES-1:0] record_valid;
  logic [RECORD_STAGES-1:0] record_expect;
  logic [RECORD_STAGES-1:0][3:0] record_slot;
  logic [RECORD_STAGES-1:0] record_parity;
  logic [RECORD_STAGES-1:0] record_no_data;
  logic [RECORD_STAGES-1:0] record_not_processed;

  always_ff @(posedge clk) begin
    if (rst) begin
      record_valid <= '0;
    end else begin
      record_valid <= {record_valid[RECORD_STAGES-2:0], capture_valid};
    end
  end

  always_ff @(posedge clk) begin
    record_expect <= {record_expect[RECORD_STAGES-2:0], |capture_sector};
    record_slot <= {record_slot[RECORD_STAGES-2:0], capture_slot};
    record_parity <= {record_parity[RECORD_STAGES-2:0], capture_parity};
    record_no_data <= {record_no_data[RECORD_STAGES-2:0], capture_no_data};
    record_not_processed <= {record_not_processed[RECORD_STAGES-2:0], capture_not_processed};
  end

  // overlap sets, one for each crossing parity
  logic ovl_valid_pin;
  logic ovl_parity_pin;
  logic [15:0] ovl_flags_pin;
  logic [1:0][15:0] overlap_set;

  always_ff @(posedge clk) begin
    if (rst) begin
      ovl_valid_pin <= 1'b0;
    end else begin
      ovl_valid_pin <= ovl_valid;
    end
  end

  always_ff @(posedge clk) begin
    ovl_parity_pin <= ovl_parity;
    ovl_flags_pin <= ovl_flags;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      overlap_set <= '0;
    end else if (ovl_valid_pin) begin
      overlap_set[ovl_parity_pin] <= ovl_flags_pin;
    end
  end

  // merge
  logic last_valid;
  logic last_expect;
  logic [3:0] last_slot;
  logic last_parity;
  logic no_data;
  logic not_processed;
  logic plain;
  logic overlap;
  logic merge_valid_next;
  logic merge_valid;
  logic [62:0] merge_data;

  assign last_valid = record_valid[RECORD_STAGES-1];
  assign last_expect = record_expect[RECORD_STAGES-1];
  assign last_slot = record_slot[RECORD_STAGES-1];
  assign last_parity = record_parity[RECORD_STAGES-1];
  assign no_data = record_no_data[RECORD_STAGES-1];
  assign not_processed = record_not_processed[RECORD_STAGES-1] || (bus_valid && bus_data[56]);
  assign plain = !no_data && !not_processed;
  assign overlap = overlap_set[last_parity][last_slot];

  // a muon whose sector result is missing (a sector that entered BIST under
  // it) gets no result rather than an empty one
  assign merge_valid_next = last_valid && (!last_expect || bus_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= merge_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!merge_valid_next) begin
      merge_data <= 63'd0;
    end else if (plain) begin
      merge_data <= {last_slot, 2'b00, overlap, bus_data[55:0]};
    end else begin
      merge_data <= {last_slot, no_data, not_processed, 57'd0};
    end
  end

  // result pin register
  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= merge_valid;
    end
  end

  always_ff @(posedge clk) begin
    res_data[62:0] <= merge_data;
  end

  assign res_data[63] = 1'b0;

  // A sector flushes its results in the cycle of its own BIST start, and its busy reaches
  // check_enable three cycles later. A result that went missing is therefore judged six cycles
  // late, and only if check_enable was high throughout.
  sector_result_expected: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !($past((last_valid && last_expect) != bus_valid, 6) === 1'b1
      && check_enable === 1'b1
      && $past(check_enable, 1) === 1'b1
      && $past(check_enable, 2) === 1'b1
      && $past(check_enable, 3) === 1'b1
      && $past(check_enable, 4) === 1'b1
      && $past(check_enable, 5) === 1'b1
      && $past(check_enable, 6) === 1'b1));

endmodule
