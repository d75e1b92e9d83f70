module mic_sector
  import mic_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     ring_clk,
  input  logic                     core_rst,
  input  logic                     ring_rst,
  input  logic [1:0]               sector_id,

  // calorimeter stream
  input  logic                     frame,
  input  logic [4:0]               str_slot,
  input  logic [639:0]             str_data,

  // lane bus
  input  logic                     lane_valid,
  input  logic [3:0]               lane_sector,
  input  logic [1:0]               lane_id,
  input  logic [4:0]               lane_xing,
  input  logic                     lane_parity,
  input  logic [59:0]              lane_window,
  input  logic [1:0]               lane_half_width,
  input  logic [15:0]              lane_band_low,
  input  logic [15:0]              lane_band_high,

  // result
  output logic                     res_valid,
  output logic [SECTOR_RES_W-1:0]  res_data,

  // register ring
  input  logic                     ring_in_valid,
  input  logic [15:0]              ring_in_data,
  output logic                     ring_out_valid,
  output logic [15:0]              ring_out_data,

  // test
  input  logic                     test_mode,
  input  logic                     scan_en,
  // chains are stitched after synthesis, so scan_in has no load here
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SECTOR_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SECTOR_CHAINS-1:0] scan_out,
  output logic                     test_bist_busy
);

  localparam int CONTEXTS = 2 * LANES;
  localparam int CTX_W = LANES > 2 ? 3 : LANES;
  localparam int QUEUE = 2 ** CTX_W;

  // reset port registers, the second distribution stage of each reset
  logic core_rst_q;
  logic ring_rst_q;

  always_ff @(posedge core_clk) begin
    core_rst_q <= core_rst;
  end

  always_ff @(posedge ring_clk) begin
    ring_rst_q <= ring_rst;
  end

  // port registers
  logic [1:0]   sector_id_q;
  logic         frame_q;
  logic [4:0]   str_slot_q;
  logic [639:0] str_data_q;

  always_ff @(posedge core_clk) begin
    if (core_rst_q) begin
      frame_q <= 1'b0;
    end else begin
      frame_q <= frame;
    end
  end

  always_ff @(posedge core_clk) begin
    sector_id_q <= sector_id;
    str_slot_q <= str_slot;
    str_data_q <= str_data;
  end

  // the ring node takes its own copy of the strapped sector number on ring_clk
  logic [1:0] sector_id_ring;

  always_ff @(posedge ring_clk) begin
    sector_id_ring <= sector_id;
  end

  // the constraints drop the timing of these pins, so they must never switch
  sector_id_strapped: assert property (@(posedge core_clk) disable iff (core_rst_q)
    $stable(sector_id));

  logic        lane_valid_q;
  logic [3:0]  lane_sector_q;
  logic [1:0]  lane_id_q;
  logic [4:0]  lane_xing_q;
  logic        lane_parity_q;
  logic [59:0] lane_window_q;
  logic [1:0]  lane_half_width_q;
  logic [15:0] lane_band_low_q;
  logic [15:0] lane_band_high_q;

  always_ff @(posedge core_clk) begin
    if (core_rst_q) begin
      lane_valid_q <= 1'b0;
    end else begin
      lane_valid_q <= lane_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    lane_sector_q <= lane_sector;
    lane_id_q <= lane_id;
    lane_xing_q <= lane_xing;
    lane_parity_q <= lane_parity;
    lane_window_q <= lane_window;
    lane_half_width_q <= lane_half_width;
    lane_band_low_q <= lane_band_low;
    lane_band_high_q <= lane_band_high;
  end

  // clock gates stay open in scan shift and in test mode
  logic gate_test;

  assign gate_test = scan_en || test_mode;
  assign scan_out = '0;

  // configuration, ring node and BIST
  // a BIST start flushes every lane in flight, because the march overwrites
  // the words they would read, and no lane starts until the run has ended
  logic                   cfg_ready;
  logic [SUM_W-1:0]       iso_threshold;
  logic [2:0]             mip_min_layers;
  logic [BANKS-1:0]       bist_fail;
  logic [BIST_OP_W-1:0]   bist_op;
  logic                   bist_start;
  logic                   lane_hold;

  mic_sector_config u_config (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst       (core_rst_q),
    .ring_rst       (ring_rst_q),
    .sector_id      (sector_id_ring),
    .frame          (frame_q),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .cfg_ready      (cfg_ready),
    .iso_threshold  (iso_threshold),
    .mip_min_layers (mip_min_layers),
    .bist_fail      (bist_fail),
    .bist_op        (bist_op),
    .bist_start     (bist_start),
    .lane_hold      (lane_hold),
    .test_bist_busy (test_bist_busy)
  );

  // write schedule, with the words held for it one cycle
  logic [BANKS-1:0][4:0] write_word;
  logic [BANKS-1:0][3:0] write_pair;
  logic [7:0]            write_base;
  logic [639:0]          stream;

  always_ff @(posedge core_clk) begin
    stream <= str_data_q;
  end

  mic_sector_schedule u_schedule (
    .clk        (core_clk),
    .rst        (core_rst_q),
    .frame      (frame_q),
    .str_slot   (str_slot_q),
    .write_word (write_word),
    .write_pair (write_pair),
    .write_base (write_base)
  );

  // lanes
  logic [QUEUE-1:0][CTX_W-1:0]         queue_ctx;
  logic [5:0][QUEUE-1:0][7:0]          queue_base;
  logic [CTX_W:0]                      queue_tail;
  logic                                push;
  logic [5:0][7:0]                     push_base;
  logic [CONTEXTS-1:0]                 ctx_active;
  logic [5:0][CONTEXTS-1:0]            column_odd;
  logic [5:0][CONTEXTS-1:0][4:0]       eta_centre;
  logic [CONTEXTS-1:0][1:0]            half_width;
  logic [CONTEXTS-1:0][15:0]           band_low;
  logic [CONTEXTS-1:0][15:0]           band_high;
  logic [CONTEXTS-1:0][SUM_W-1:0]      ctx_iso_threshold;
  logic [CONTEXTS-1:0][2:0]            ctx_mip_min_layers;
  logic [CONTEXTS-1:0]                 not_processed;
  logic                                started;
  logic [CTX_W-1:0]                    started_ctx;
  logic [CONTEXTS-1:0]                 launch;

  mic_sector_lanes #(
    .CONTEXTS (CONTEXTS),
    .CTX_W    (CTX_W),
    .QUEUE    (QUEUE)
  ) u_lanes (
    .clk                (core_clk),
    .rst                (core_rst_q),
    .flush              (bist_start),
    .gate_test          (gate_test),
    .sector_id          (sector_id_q),
    .lane_valid         (lane_valid_q),
    .lane_sector        (lane_sector_q),
    .lane_id            (lane_id_q),
    .lane_xing          (lane_xing_q),
    .lane_parity        (lane_parity_q),
    .lane_window        (lane_window_q),
    .lane_half_width    (lane_half_width_q),
    .lane_band_low      (lane_band_low_q),
    .lane_band_high     (lane_band_high_q),
    .cfg_ready          (cfg_ready),
    .hold               (lane_hold),
    .iso_threshold      (iso_threshold),
    .mip_min_layers     (mip_min_layers),
    .queue_ctx          (queue_ctx),
    .queue_base         (queue_base),
    .queue_tail         (queue_tail),
    .push               (push),
    .push_base          (push_base),
    .ctx_active         (ctx_active),
    .column_odd         (column_odd),
    .eta_centre         (eta_centre),
    .half_width         (half_width),
    .band_low           (band_low),
    .band_high          (band_high),
    .ctx_iso_threshold  (ctx_iso_threshold),
    .ctx_mip_min_layers (ctx_mip_min_layers),
    .not_processed      (not_processed),
    .started            (started),
    .started_ctx        (started_ctx),
    .launch             (launch)
  );

  // banks, k = 2 * layer + parity
  logic [BANKS-1:0][CONTEXTS-1:0] total_select;
  logic [BANKS-1:0][19:0]         total_core;
  logic [BANKS-1:0][19:0]         total_ring;

  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    logic             capture_valid;
    logic [CTX_W-1:0] capture_ctx;
    logic             capture_first;
    logic             capture_last;
    logic [127:0]     capture_data;
    logic [7:0]       capture_core;
    logic [7:0]       capture_ring;

    mic_sector_bank #(
      .BANK     (k),
      .CONTEXTS (CONTEXTS),
      .CTX_W    (CTX_W),
      .QUEUE    (QUEUE)
    ) u_bank (
      .clk           (core_clk),
      .rst           (core_rst_q),
      .flush         (bist_start),
      .gate_test     (gate_test),
      .write_word    (write_word[k]),
      .write_pair    (write_pair[k]),
      .write_base    (write_base),
      .stream        (stream),
      .queue_ctx     (queue_ctx),
      .queue_base    (queue_base[k / 2]),
      .queue_tail    (queue_tail),
      .push          (push),
      .push_base     (push_base[k / 2]),
      .ctx_active    (ctx_active),
      .column_odd    (column_odd[k / 2]),
      .eta_centre    (eta_centre[k / 2]),
      .half_width    (half_width),
      .bist_op       (bist_op),
      .bist_fail     (bist_fail[k]),
      .capture_valid (capture_valid),
      .capture_ctx   (capture_ctx),
      .capture_first (capture_first),
      .capture_last  (capture_last),
      .capture_data  (capture_data),
      .capture_core  (capture_core),
      .capture_ring  (capture_ring)
    );

    mic_sector_cells #(
      .CONTEXTS (CONTEXTS),
      .CTX_W    (CTX_W)
    ) u_cells (
      .clk           (core_clk),
      .rst           (core_rst_q),
      .flush         (bist_start),
      .capture_valid (capture_valid),
      .capture_ctx   (capture_ctx),
      .capture_first (capture_first),
      .capture_last  (capture_last),
      .capture_data  (capture_data),
      .capture_core  (capture_core),
      .capture_ring  (capture_ring),
      .total_select  (total_select[k]),
      .total_core    (total_core[k]),
      .total_ring    (total_ring[k])
    );
  end

  // bank totals by layer and context
  logic [5:0][1:0][CONTEXTS-1:0][19:0] core;
  logic [5:0][1:0][CONTEXTS-1:0][19:0] ring;
  logic [5:0][CONTEXTS-1:0]            complete;

  for (genvar layer = 0; layer < 6; layer++) begin : g_layer
    mic_sector_layer #(
      .CONTEXTS (CONTEXTS),
      .CTX_W    (CTX_W)
    ) u_layer (
      .clk          (core_clk),
      .rst          (core_rst_q),
      .gate_test    (gate_test),
      .started      (started),
      .started_ctx  (started_ctx),
      .total_select (total_select[2 * layer +: 2]),
      .total_core   (total_core[2 * layer +: 2]),
      .total_ring   (total_ring[2 * layer +: 2]),
      .core         (core[layer]),
      .ring         (ring[layer]),
      .complete     (complete[layer])
    );
  end

  // result
  mic_sector_result #(
    .CONTEXTS (CONTEXTS)
  ) u_result (
    .clk            (core_clk),
    .rst            (core_rst_q),
    .flush          (bist_start),
    .gate_test      (gate_test),
    .launch         (launch),
    .core           (core),
    .ring           (ring),
    .complete       (complete),
    .band_low       (band_low),
    .band_high      (band_high),
    .iso_threshold  (ctx_iso_threshold),
    .mip_min_layers (ctx_mip_min_layers),
    .not_processed  (not_processed),
    .res_valid      (res_valid),
    .res_data       (res_data)
  );

endmodule
