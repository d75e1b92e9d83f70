module kimberley_mic
  import mic_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  // calorimeter
  input  logic [1535:0]          cal_data,
  input  logic                   cal_valid,
  input  logic                   cal_frame,

  // muons and results
  input  logic                   mu_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  // bits 63:15 are unused
  input  logic [63:0]            mu_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                   res_valid,
  output logic [63:0]            res_data,

  // register ring
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   ring_in_valid,
  input  logic [15:0]            ring_in_data,
  output logic                   ring_out_valid,
  output logic [15:0]            ring_out_data,

  // test
  input  logic                   test_mode,
  input  logic                   scan_en,
  // the top's own chains are inserted after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // resets
  logic core_rst;
  logic ring_rst;
  logic core_rst_partition;
  logic ring_rst_partition;

  mic_top_reset u_core_reset (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .rst           (core_rst),
    .rst_partition (core_rst_partition)
  );

  mic_top_reset u_ring_reset (
    .clk           (ring_clk),
    .rst_n         (ring_rst_n),
    .test_mode     (test_mode),
    .rst           (ring_rst),
    .rst_partition (ring_rst_partition)
  );

  // clock gates stay open in scan shift and in test mode
  logic gate_test_enable;

  assign gate_test_enable = scan_en || test_mode;

  // register ring and configuration
  logic cfg_ready;
  logic [4:0] mu_delay;
  logic bist_start;
  logic realign_request;
  logic frame_error;
  logic muon_error;
  logic aligned;
  logic applied;
  logic realign_pending;
  logic bist_block;
  logic bist_busy;
  logic bist_done;
  logic top_ring_valid;
  logic [15:0] top_ring_data;
  logic extrap_ring_valid;
  logic [15:0] extrap_ring_data;
  logic [SECTORS-1:0] sector_ring_valid;
  logic [SECTORS-1:0][15:0] sector_ring_data;

  mic_top_registers u_registers (
    .ring_clk         (ring_clk),
    .ring_rst         (ring_rst),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (top_ring_valid),
    .ring_out_data    (top_ring_data),
    .return_in_valid  (sector_ring_valid[SECTORS-1]),
    .return_in_data   (sector_ring_data[SECTORS-1]),
    .return_out_valid (ring_out_valid),
    .return_out_data  (ring_out_data),
    .core_clk         (core_clk),
    .core_rst         (core_rst),
    .cfg_ready        (cfg_ready),
    .mu_delay         (mu_delay),
    .bist_start       (bist_start),
    .realign_request  (realign_request),
    .frame_error      (frame_error),
    .muon_error       (muon_error),
    .aligned          (aligned),
    .realign_pending  (realign_pending),
    .applied          (applied),
    .bist_busy        (bist_busy),
    .bist_done        (bist_done)
  );

  // BIST window
  logic extrap_bist_busy;
  logic [SECTORS-1:0] sector_bist_busy;

  mic_top_bist_watch u_bist_watch (
    .clk            (core_clk),
    .rst            (core_rst),
    .start          (bist_start),
    .cfg_ready      (cfg_ready),
    .partition_busy ({sector_bist_busy, extrap_bist_busy}),
    .block          (bist_block),
    .busy           (bist_busy),
    .done           (bist_done)
  );

  // crossing frame
  logic aligned_now;
  logic boundary;
  logic [5:0] phase_now;
  logic [4:0] write_slot_now;
  logic [4:0] read_slot_now;
  logic read_slot_valid;
  logic ready_now;
  logic realign_hold;
  logic [3:0] link_enable;
  logic muon_started;

  mic_top_frame u_frame (
    .clk             (core_clk),
    .rst             (core_rst),
    .cal_valid       (cal_valid),
    .cal_frame       (cal_frame),
    .cfg_ready       (cfg_ready),
    .mu_delay        (mu_delay),
    .realign_request (realign_request),
    .bist_block      (bist_block),
    .muon_started    (muon_started),
    .aligned_now     (aligned_now),
    .boundary        (boundary),
    .phase_now       (phase_now),
    .write_slot_now  (write_slot_now),
    .read_slot_now   (read_slot_now),
    .read_slot_valid (read_slot_valid),
    .ready_now       (ready_now),
    .realign_hold    (realign_hold),
    .link_enable     (link_enable),
    .frame_error     (frame_error),
    .aligned         (aligned),
    .ready           (applied),
    .realign_pending (realign_pending)
  );

  // calorimeter streams and edge links
  logic [SECTORS-1:0][127:0] west_edge;
  logic [SECTORS-1:0][127:0] east_edge;
  logic [SECTORS-1:0][127:0] from_west;
  logic [SECTORS-1:0][127:0] from_east;
  logic [SECTORS-1:0] str_frame;
  logic [SECTORS-1:0][4:0] str_slot;
  logic [SECTORS-1:0][639:0] str_data;

  for (genvar q = 0; q < SECTORS; q++) begin : g_quadrant
    mic_top_stream u_stream (
      .clk       (core_clk),
      .rst       (core_rst),
      .cal_data  (cal_data[384*q +: 384]),
      .west_edge (west_edge[q]),
      .east_edge (east_edge[q]),
      .from_west (from_west[q]),
      .from_east (from_east[q]),
      .frame_now (boundary),
      .slot_now  (write_slot_now),
      .frame     (str_frame[q]),
      .str_slot  (str_slot[q]),
      .str_data  (str_data[q])
    );

    // quadrants 0 and 3 are neighbours across the phi wrap
    mic_top_edge_link u_west_link (
      .clk         (core_clk),
      .test_enable (gate_test_enable),
      .enable      (link_enable),
      .word_in     (west_edge[q]),
      .word_out    (from_east[(q + SECTORS - 1) % SECTORS])
    );

    mic_top_edge_link u_east_link (
      .clk         (core_clk),
      .test_enable (gate_test_enable),
      .enable      (link_enable),
      .word_in     (east_edge[q]),
      .word_out    (from_west[(q + 1) % SECTORS])
    );
  end

  // muon pins and lookup
  logic extrap_frame;
  logic lane_mu_valid;
  logic [14:0] lane_mu_data;
  logic [3:0] lane_mu_slot;
  logic [4:0] lane_mu_xing;
  logic lane_mu_no_data;
  logic lane_mu_not_processed;

  mic_top_muon u_muon (
    .clk                   (core_clk),
    .rst                   (core_rst),
    .mu_valid              (mu_valid),
    .mu_data               (mu_data[14:0]),
    .aligned_now           (aligned_now),
    .boundary              (boundary),
    .phase_now             (phase_now),
    .read_slot_now         (read_slot_now),
    .read_slot_valid       (read_slot_valid),
    .ready_now             (ready_now),
    .realign_hold          (realign_hold),
    .bist_block            (bist_block),
    .frame                 (extrap_frame),
    .lane_mu_valid         (lane_mu_valid),
    .lane_mu_data          (lane_mu_data),
    .lane_mu_slot          (lane_mu_slot),
    .lane_mu_xing          (lane_mu_xing),
    .lane_mu_no_data       (lane_mu_no_data),
    .lane_mu_not_processed (lane_mu_not_processed),
    .muon_error            (muon_error),
    .muon_started          (muon_started)
  );

  // extrapolation
  logic lane_valid;
  logic [SECTORS-1:0] lane_sector;
  logic [1:0] lane_id;
  logic [4:0] lane_xing;
  logic lane_parity;
  logic [3:0] lane_slot;
  logic lane_no_data;
  logic lane_not_processed;
  logic [59:0] lane_window;
  logic [1:0] lane_half_width;
  logic [15:0] lane_band_low;
  logic [15:0] lane_band_high;
  logic ovl_valid;
  logic ovl_parity;
  logic [15:0] ovl_flags;

  logic [SCAN_CHAINS-1:TOP_CHAINS] partition_scan_out;

  mic_extrap u_extrap (
    .core_clk              (core_clk),
    .ring_clk              (ring_clk),
    .core_rst              (core_rst_partition),
    .ring_rst              (ring_rst_partition),
    .frame                 (extrap_frame),
    .lane_mu_valid         (lane_mu_valid),
    .lane_mu_data          (lane_mu_data),
    .lane_mu_slot          (lane_mu_slot),
    .lane_mu_xing          (lane_mu_xing),
    .lane_mu_no_data       (lane_mu_no_data),
    .lane_mu_not_processed (lane_mu_not_processed),
    .lane_valid            (lane_valid),
    .lane_sector           (lane_sector),
    .lane_id               (lane_id),
    .lane_xing             (lane_xing),
    .lane_parity           (lane_parity),
    .lane_slot             (lane_slot),
    .lane_no_data          (lane_no_data),
    .lane_not_processed    (lane_not_processed),
    .lane_window           (lane_window),
    .lane_half_width       (lane_half_width),
    .lane_band_low         (lane_band_low),
    .lane_band_high        (lane_band_high),
    .ovl_valid             (ovl_valid),
    .ovl_parity            (ovl_parity),
    .ovl_flags             (ovl_flags),
    .ring_in_valid         (top_ring_valid),
    .ring_in_data          (top_ring_data),
    .ring_out_valid        (extrap_ring_valid),
    .ring_out_data         (extrap_ring_data),
    .test_mode             (test_mode),
    .scan_en               (scan_en),
    .scan_in               (scan_in[TOP_CHAINS +: EXTRAP_CHAINS]),
    .scan_out              (partition_scan_out[TOP_CHAINS +: EXTRAP_CHAINS]),
    .test_bist_busy        (extrap_bist_busy)
  );

  // lane bus
  logic [SECTORS-1:0] bus_valid;
  logic [SECTORS-1:0][SECTORS-1:0] bus_sector;
  logic [SECTORS-1:0][1:0] bus_id;
  logic [SECTORS-1:0][4:0] bus_xing;
  logic [SECTORS-1:0] bus_parity;
  logic [SECTORS-1:0][59:0] bus_window;
  logic [SECTORS-1:0][1:0] bus_half_width;
  logic [SECTORS-1:0][15:0] bus_band_low;
  logic [SECTORS-1:0][15:0] bus_band_high;

  mic_top_lane_bus u_lane_bus (
    .clk             (core_clk),
    .rst             (core_rst),
    .lane_valid      (lane_valid),
    .lane_sector     (lane_sector),
    .lane_id         (lane_id),
    .lane_xing       (lane_xing),
    .lane_parity     (lane_parity),
    .lane_window     (lane_window),
    .lane_half_width (lane_half_width),
    .lane_band_low   (lane_band_low),
    .lane_band_high  (lane_band_high),
    .bus_valid       (bus_valid),
    .bus_sector      (bus_sector),
    .bus_id          (bus_id),
    .bus_xing        (bus_xing),
    .bus_parity      (bus_parity),
    .bus_window      (bus_window),
    .bus_half_width  (bus_half_width),
    .bus_band_low    (bus_band_low),
    .bus_band_high   (bus_band_high)
  );

  // sectors
  logic [SECTORS-1:0] sector_res_valid;
  logic [SECTORS-1:0][SECTOR_RES_W-1:0] sector_res_data;
  localparam int SECTOR_SCAN = TOP_CHAINS + EXTRAP_CHAINS;

  mic_sector u_sector0 (
    .core_clk        (core_clk),
    .ring_clk        (ring_clk),
    .core_rst        (core_rst_partition),
    .ring_rst        (ring_rst_partition),
    .sector_id       (2'd0),
    .frame           (str_frame[0]),
    .str_slot        (str_slot[0]),
    .str_data        (str_data[0]),
    .lane_valid      (bus_valid[0]),
    .lane_sector     (bus_sector[0]),
    .lane_id         (bus_id[0]),
    .lane_xing       (bus_xing[0]),
    .lane_parity     (bus_parity[0]),
    .lane_window     (bus_window[0]),
    .lane_half_width (bus_half_width[0]),
    .lane_band_low   (bus_band_low[0]),
    .lane_band_high  (bus_band_high[0]),
    .res_valid       (sector_res_valid[0]),
    .res_data        (sector_res_data[0]),
    .ring_in_valid   (extrap_ring_valid),
    .ring_in_data    (extrap_ring_data),
    .ring_out_valid  (sector_ring_valid[0]),
    .ring_out_data   (sector_ring_data[0]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[SECTOR_SCAN +: SECTOR_CHAINS]),
    .scan_out        (partition_scan_out[SECTOR_SCAN +: SECTOR_CHAINS]),
    .test_bist_busy  (sector_bist_busy[0])
  );

  mic_sector u_sector1 (
    .core_clk        (core_clk),
    .ring_clk        (ring_clk),
    .core_rst        (core_rst_partition),
    .ring_rst        (ring_rst_partition),
    .sector_id       (2'd1),
    .frame           (str_frame[1]),
    .str_slot        (str_slot[1]),
    .str_data        (str_data[1]),
    .lane_valid      (bus_valid[1]),
    .lane_sector     (bus_sector[1]),
    .lane_id         (bus_id[1]),
    .lane_xing       (bus_xing[1]),
    .lane_parity     (bus_parity[1]),
    .lane_window     (bus_window[1]),
    .lane_half_width (bus_half_width[1]),
    .lane_band_low   (bus_band_low[1]),
    .lane_band_high  (bus_band_high[1]),
    .res_valid       (sector_res_valid[1]),
    .res_data        (sector_res_data[1]),
    .ring_in_valid   (sector_ring_valid[0]),
    .ring_in_data    (sector_ring_data[0]),
    .ring_out_valid  (sector_ring_valid[1]),
    .ring_out_data   (sector_ring_data[1]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[SECTOR_SCAN + SECTOR_CHAINS +: SECTOR_CHAINS]),
    .scan_out        (partition_scan_out[SECTOR_SCAN + SECTOR_CHAINS +: SECTOR_CHAINS]),
    .test_bist_busy  (sector_bist_busy[1])
  );

  mic_sector u_sector2 (
    .core_clk        (core_clk),
    .ring_clk        (ring_clk),
    .core_rst        (core_rst_partition),
    .ring_rst        (ring_rst_partition),
    .sector_id       (2'd2),
    .frame           (str_frame[2]),
    .str_slot        (str_slot[2]),
    .str_data        (str_data[2]),
    .lane_valid      (bus_valid[2]),
    .lane_sector     (bus_sector[2]),
    .lane_id         (bus_id[2]),
    .lane_xing       (bus_xing[2]),
    .lane_parity     (bus_parity[2]),
    .lane_window     (bus_window[2]),
    .lane_half_width (bus_half_width[2]),
    .lane_band_low   (bus_band_low[2]),
    .lane_band_high  (bus_band_high[2]),
    .res_valid       (sector_res_valid[2]),
    .res_data        (sector_res_data[2]),
    .ring_in_valid   (sector_ring_valid[1]),
    .ring_in_data    (sector_ring_data[1]),
    .ring_out_valid  (sector_ring_valid[2]),
    .ring_out_data   (sector_ring_data[2]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[SECTOR_SCAN + 2 * SECTOR_CHAINS +: SECTOR_CHAINS]),
    .scan_out        (partition_scan_out[SECTOR_SCAN + 2 * SECTOR_CHAINS +: SECTOR_CHAINS]),
    .test_bist_busy  (sector_bist_busy[2])
  );

  mic_sector u_sector3 (
    .core_clk        (core_clk),
    .ring_clk        (ring_clk),
    .core_rst        (core_rst_partition),
    .ring_rst        (ring_rst_partition),
    .sector_id       (2'd3),
    .frame           (str_frame[3]),
    .str_slot        (str_slot[3]),
    .str_data        (str_data[3]),
    .lane_valid      (bus_valid[3]),
    .lane_sector     (bus_sector[3]),
    .lane_id         (bus_id[3]),
    .lane_xing       (bus_xing[3]),
    .lane_parity     (bus_parity[3]),
    .lane_window     (bus_window[3]),
    .lane_half_width (bus_half_width[3]),
    .lane_band_low   (bus_band_low[3]),
    .lane_band_high  (bus_band_high[3]),
    .res_valid       (sector_res_valid[3]),
    .res_data        (sector_res_data[3]),
    .ring_in_valid   (sector_ring_valid[2]),
    .ring_in_data    (sector_ring_data[2]),
    .ring_out_valid  (sector_ring_valid[3]),
    .ring_out_data   (sector_ring_data[3]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[SECTOR_SCAN + 3 * SECTOR_CHAINS +: SECTOR_CHAINS]),
    .scan_out        (partition_scan_out[SECTOR_SCAN + 3 * SECTOR_CHAINS +: SECTOR_CHAINS]),
    .test_bist_busy  (sector_bist_busy[3])
  );

  // result bus and merge
  logic result_bus_valid;
  logic [SECTOR_RES_W-1:0] result_bus_data;

  mic_top_result_bus u_result_bus (
    .clk          (core_clk),
    .rst          (core_rst),
    .sector_valid (sector_res_valid),
    .sector_data  (sector_res_data),
    .bus_valid    (result_bus_valid),
    .bus_data     (result_bus_data)
  );

  mic_top_merge u_merge (
    .clk                (core_clk),
    .rst                (core_rst),
    .check_enable       (!bist_block),
    .lane_valid         (lane_valid),
    .lane_sector        (lane_sector),
    .lane_slot          (lane_slot),
    .lane_parity        (lane_parity),
    .lane_no_data       (lane_no_data),
    .lane_not_processed (lane_not_processed),
    .ovl_valid          (ovl_valid),
    .ovl_parity         (ovl_parity),
    .ovl_flags          (ovl_flags),
    .bus_valid          (result_bus_valid),
    .bus_data           (result_bus_data),
    .res_valid          (res_valid),
    .res_data           (res_data)
  );

  // scan outputs
  // The partitions' chains leave through a gate with scan_en, as the top's own do once stitched, so
  // that outside shift the pins hold 0 and no path runs from a chain's last flop to a block pin.
  assign scan_out[TOP_CHAINS-1:0] = '0;
  assign scan_out[SCAN_CHAINS-1:TOP_CHAINS] = partition_scan_out & {(SCAN_CHAINS - TOP_CHAINS){scan_en}};

endmodule
