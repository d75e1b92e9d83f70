module mic_sector_lanes
  import mic_pkg::*;
#(
  parameter int CONTEXTS = 2 * LANES,
  parameter int CTX_W = LANES > 2 ? 3 : LANES,
  parameter int QUEUE = 2 ** CTX_W
) (
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 flush,
  input  logic                                 gate_test,
  input  logic [1:0]                           sector_id,

  // descriptor from the lane port register
  input  logic                                 lane_valid,
  input  logic [3:0]                           lane_sector,
  input  logic [1:0]                           lane_id,
  input  logic [4:0]                           lane_xing,
  input  logic                                 lane_parity,
  input  logic [59:0]                          lane_window,
  input  logic [1:0]                           lane_half_width,
  input  logic [15:0]                          lane_band_low,
  input  logic [15:0]                          lane_band_high,

  // active configuration
  input  logic                                 cfg_ready,
  input  logic                                 hold,
  input  logic [SUM_W-1:0]                     iso_threshold,
  input  logic [2:0]                           mip_min_layers,

  // lanes waiting for reads, with the first address of each layer
  output logic [QUEUE-1:0][CTX_W-1:0]          queue_ctx,
  output logic [5:0][QUEUE-1:0][7:0]           queue_base,
  output logic [CTX_W:0]                       queue_tail,
  output logic                                 push,
  output logic [5:0][7:0]                      push_base,
  output logic [CONTEXTS-1:0]                  ctx_active,

  // contexts
  output logic [5:0][CONTEXTS-1:0]             column_odd,
  output logic [5:0][CONTEXTS-1:0][4:0]        eta_centre,
  output logic [CONTEXTS-1:0][1:0]             half_width,
  output logic [CONTEXTS-1:0][15:0]            band_low,
  output logic [CONTEXTS-1:0][15:0]            band_high,
  output logic [CONTEXTS-1:0][SUM_W-1:0]       ctx_iso_threshold,
  output logic [CONTEXTS-1:0][2:0]             ctx_mip_min_layers,
  output logic [CONTEXTS-1:0]                  not_processed,

  // lane started in the previous cycle
  output logic                                 started,
  output logic [CTX_W-1:0]                     started_ctx,

  // result due
  output logic [CONTEXTS-1:0]                  launch
);

  // the result pipeline reads the sums 4 edges before the top samples them
  localparam int RELEASE = SECTOR_STAGES_BASE - 4;

  // lane start, context = 2 * lane + crossing parity
  logic             wanted;
  logic             start;
  logic [CTX_W-1:0] ctx;

  assign wanted = lane_valid && lane_sector[sector_id];
  assign start = wanted && 32'(lane_id) < LANES && !hold;
  assign ctx = CTX_W'({lane_id, lane_parity});

  // window of each layer
  // the window starts at centre - 2, so its first pair is centre / 2 - 1;
  // every stored centre is 2 or more
  logic [5:0][7:0] base;
  logic [5:0]      odd;
  logic [5:0][4:0] eta;

  always_comb begin
    logic [4:0] column;
    for (int layer = 0; layer < 6; layer++) begin
      column = lane_window[10 * layer +: 5];
      base[layer] = 8'(lane_xing) * 8'd12 + 8'(column[4:1]) - 8'd1;
      odd[layer] = column[0];
      eta[layer] = lane_window[10 * layer + 5 +: 5];
    end
  end

  // context registers
  for (genvar i = 0; i < CONTEXTS; i++) begin : g_context
    logic load;
    logic load_clk;

    assign load = start && ctx == CTX_W'(i);

    mic_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (gate_test),
      .gated_clk   (load_clk)
    );

    logic [5:0]       odd_q;
    logic [5:0][4:0]  eta_q;
    logic [1:0]       half_q;
    logic [15:0]      low_q;
    logic [15:0]      high_q;
    logic [SUM_W-1:0] iso_q;
    logic [2:0]       mip_q;
    logic             unprocessed_q;

    always_ff @(posedge load_clk) begin
      odd_q <= odd;
      eta_q <= eta;
      half_q <= (lane_half_width == 2'd3) ? 2'd2 : lane_half_width;
      low_q <= lane_band_low;
      high_q <= lane_band_high;
      iso_q <= iso_threshold;
      mip_q <= mip_min_layers;
      unprocessed_q <= !cfg_ready;
    end

    for (genvar layer = 0; layer < 6; layer++) begin : g_layer
      assign column_odd[layer][i] = odd_q[layer];
      assign eta_centre[layer][i] = eta_q[layer];
    end

    assign half_width[i] = half_q;
    assign band_low[i] = low_q;
    assign band_high[i] = high_q;
    assign ctx_iso_threshold[i] = iso_q;
    assign ctx_mip_min_layers[i] = mip_q;
    assign not_processed[i] = unprocessed_q;
  end

  // read queue, in order of arrival
  assign push = start && cfg_ready;
  assign push_base = base;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      queue_tail <= '0;
    end else if (push) begin
      queue_tail <= queue_tail + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue_ctx[queue_tail[CTX_W-1:0]] <= ctx;
      for (int layer = 0; layer < 6; layer++) begin
        queue_base[layer][queue_tail[CTX_W-1:0]] <= base[layer];
      end
    end
  end

  // release line
  // the token leaves the line one cycle before the result pipeline reads
  // the sums, and waits in a one-hot register to keep the context decode
  // off that read
  logic [RELEASE-1:1]            line_valid;
  logic [RELEASE-1:1][CTX_W-1:0] line_ctx;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      line_valid <= '0;
    end else begin
      line_valid <= {line_valid[RELEASE-2:1], start};
    end
  end

  always_ff @(posedge clk) begin
    line_ctx <= {line_ctx[RELEASE-2:1], ctx};
  end

  assign started = line_valid[1];
  assign started_ctx = line_ctx[1];

  logic             due;
  logic [CTX_W-1:0] due_ctx;

  always_comb begin
    case (sector_id)
      2'd0: begin
        due = line_valid[RELEASE - 1];
        due_ctx = line_ctx[RELEASE - 1];
      end
      2'd1: begin
        due = line_valid[RELEASE - 3];
        due_ctx = line_ctx[RELEASE - 3];
      end
      2'd2: begin
        due = line_valid[RELEASE - 5];
        due_ctx = line_ctx[RELEASE - 5];
      end
      default: begin
        due = line_valid[RELEASE - 7];
        due_ctx = line_ctx[RELEASE - 7];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      launch <= '0;
    end else begin
      for (int i = 0; i < CONTEXTS; i++) begin
        launch[i] <= due && due_ctx == CTX_W'(i);
      end
    end
  end

  // contexts in use
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      ctx_active <= '0;
    end else begin
      for (int i = 0; i < CONTEXTS; i++) begin
        if (start && ctx == CTX_W'(i)) begin
          ctx_active[i] <= 1'b1;
        end else if (launch[i]) begin
          ctx_active[i] <= 1'b0;
        end
      end
    end
  end

  // descriptors within range, contexts free at start
  lane_in_range: assert property (@(posedge clk) disable iff (rst)
    wanted |-> 32'(lane_id) < LANES);
  lane_context_free: assert property (@(posedge clk) disable iff (rst)
    start |-> !ctx_active[ctx]);

  for (genvar layer = 0; layer < 6; layer++) begin : g_check
    lane_window_stored: assert property (@(posedge clk) disable iff (rst)
      start |-> lane_window[10 * layer +: 5] inside {[5'd2 : 5'd21]});
  end

endmodule
