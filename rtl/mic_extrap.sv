module mic_extrap
  import mic_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     ring_clk,
  input  logic                     core_rst,
  input  logic                     ring_rst,

  // muons from the top
  input  logic                     frame,
  input  logic                     lane_mu_valid,
  input  logic [14:0]              lane_mu_data,
  input  logic [3:0]               lane_mu_slot,
  input  logic [4:0]               lane_mu_xing,
  input  logic                     lane_mu_no_data,
  input  logic                     lane_mu_not_processed,

  // lane bus
  output logic                     lane_valid,
  output logic [3:0]               lane_sector,
  output logic [1:0]               lane_id,
  output logic [4:0]               lane_xing,
  output logic                     lane_parity,
  output logic [3:0]               lane_slot,
  output logic                     lane_no_data,
  output logic                     lane_not_processed,
  output logic [59:0]              lane_window,
  output logic [1:0]               lane_half_width,
  output logic [15:0]              lane_band_low,
  output logic [15:0]              lane_band_high,

  // overlap flags of one crossing
  output logic                     ovl_valid,
  output logic                     ovl_parity,
  output logic [15:0]              ovl_flags,

  // register ring
  input  logic                     ring_in_valid,
  input  logic [15:0]              ring_in_data,
  output logic                     ring_out_valid,
  output logic [15:0]              ring_out_data,

  // test
  // scan_in is stitched when scan is inserted, and test_mode has no load here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                     test_mode,
  input  logic                     scan_en,
  input  logic [EXTRAP_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [EXTRAP_CHAINS-1:0] scan_out,
  output logic                     test_bist_busy
);

  // reset port registers, the second distribution stage of each reset
  logic core_rst_q;
  logic ring_rst_q;

  always_ff @(posedge core_clk) begin
    core_rst_q <= core_rst;
  end

  always_ff @(posedge ring_clk) begin
    ring_rst_q <= ring_rst;
  end

  // ring node and register block
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [15:0] reg_wdata;
  logic [15:0] reg_rdata;

  mic_ring_node u_node (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst_q),
    .node_id        (NODE_EXTRAP),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata)
  );

  logic [EXTRAP_CFG_W-1:0]  ring_cfg;
  logic                     ring_done;
  logic [EXTRAP_CFG_W-1:0]  ring_sent;
  logic [EXTRAP_STAT_W-1:0] ring_stat;

  mic_extrap_regs u_regs (
    .ring_clk  (ring_clk),
    .ring_rst  (ring_rst_q),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata),
    .ring_cfg  (ring_cfg),
    .ring_done (ring_done),
    .ring_sent (ring_sent),
    .ring_stat (ring_stat)
  );

  // configuration link
  logic                     cfg_strobe;
  logic [EXTRAP_CFG_W-1:0]  cfg;
  logic                     cfg_ready;
  logic [EXTRAP_STAT_W-1:0] core_stat;
  logic                     bist_busy;
  logic                     bist_done;
  logic [1:0]               bist_fail;

  assign core_stat = {bist_fail, cfg_ready, bist_busy, bist_done};

  mic_cfg_link #(
    .CFG_W      (EXTRAP_CFG_W),
    .STAT_W     (EXTRAP_STAT_W),
    .CFG_RENEW  (EXTRAP_CFG_BIST),
    .STAT_RENEW (5'b11001)
  ) u_link (
    .ring_clk    (ring_clk),
    .ring_rst    (ring_rst_q),
    .ring_cfg    (ring_cfg),
    .ring_done   (ring_done),
    .ring_sent   (ring_sent),
    .ring_stat   (ring_stat),
    .core_clk    (core_clk),
    .core_rst    (core_rst_q),
    .core_strobe (cfg_strobe),
    .core_cfg    (cfg),
    .core_ready  (cfg_ready),
    .core_stat   (core_stat)
  );

  // input port registers
  logic        port_frame;
  logic        port_valid;
  logic [14:0] port_data;
  logic [3:0]  port_slot;
  logic [4:0]  port_xing;
  logic        port_no_data;
  logic        port_not_processed;

  always_ff @(posedge core_clk) begin
    if (core_rst_q) begin
      port_frame <= 1'b0;
      port_valid <= 1'b0;
    end else begin
      port_frame <= frame;
      port_valid <= lane_mu_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    port_data <= lane_mu_data;
    port_slot <= lane_mu_slot;
    port_xing <= lane_mu_xing;
    port_no_data <= lane_mu_no_data;
    port_not_processed <= lane_mu_not_processed;
  end

  // table lookup
  logic [1:0][69:0] entry;
  logic             table_write_pending;

  mic_extrap_table u_table (
    .clk             (core_clk),
    .rst             (core_rst_q),
    .gate_test       (scan_en),
    .lookup          (port_valid),
    .lookup_addr     (port_data[13:6]),
    .lookup_charge   (port_data[14]),
    .cfg_strobe      (cfg_strobe),
    .cfg_table_write (cfg[EXTRAP_CFG_WRITE]),
    .cfg_table_index (cfg[EXTRAP_CFG_WRITE-1:EXTRAP_CFG_INDEX]),
    .cfg_table_data  (cfg[127:0]),
    .cfg_bist_start  (cfg[EXTRAP_CFG_BIST]),
    .entry           (entry),
    .write_pending   (table_write_pending),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail)
  );

  // rank and flags, beside the table address
  logic [2:0] assign_rank;
  logic       assign_no_data;
  logic       assign_not_processed;
  logic       crossing_parity;

  mic_extrap_assign u_assign (
    .clk                 (core_clk),
    .rst                 (core_rst_q),
    .frame               (port_frame),
    .valid               (port_valid),
    .quadrant            (port_data[5:4]),
    .no_data_in          (port_no_data),
    .not_processed_in    (port_not_processed),
    .cfg_strobe          (cfg_strobe),
    .cfg_tables_loaded   (cfg[EXTRAP_CFG_LOADED]),
    .cfg_bist_start      (cfg[EXTRAP_CFG_BIST]),
    .cfg_ready           (cfg_ready),
    .table_write_pending (table_write_pending),
    .rank                (assign_rank),
    .no_data             (assign_no_data),
    .not_processed       (assign_not_processed),
    .parity              (crossing_parity)
  );

  // muon pipeline: table address, macro access, capture, window
  logic [4:1]       stage_valid;
  logic [4:1]       stage_frame;
  logic [4:1][14:0] stage_data;
  logic [4:1][3:0]  stage_slot;
  logic [4:1][4:0]  stage_xing;
  logic [4:2][2:0]  stage_rank;
  logic [4:2]       stage_no_data;
  logic [4:2]       stage_not_processed;
  logic [4:2]       stage_parity;

  always_ff @(posedge core_clk) begin
    if (core_rst_q) begin
      stage_valid <= '0;
      stage_frame <= '0;
    end else begin
      stage_valid <= {stage_valid[3:1], port_valid};
      stage_frame <= {stage_frame[3:1], port_frame};
    end
  end

  always_ff @(posedge core_clk) begin
    stage_data <= {stage_data[3:1], port_data};
    stage_slot <= {stage_slot[3:1], port_slot};
    stage_xing <= {stage_xing[3:1], port_xing};
    stage_rank <= {stage_rank[3:2], assign_rank};
    stage_no_data <= {stage_no_data[3:2], assign_no_data};
    stage_not_processed <= {stage_not_processed[3:2], assign_not_processed};
    stage_parity <= {stage_parity[3:2], crossing_parity};
  end

  // window arithmetic
  logic [59:0] window;
  logic [35:0] centre_phi;
  logic [1:0]  half_width;
  logic [15:0] band_low;
  logic [15:0] band_high;

  mic_extrap_window u_window (
    .clk        (core_clk),
    .gate_test  (scan_en),
    .enable     (stage_valid[3]),
    .entry      (entry),
    .charge     (stage_data[3][14]),
    .phi        (stage_data[3][5:0]),
    .eta        (stage_data[3][8:6]),
    .window     (window),
    .centre_phi (centre_phi),
    .half_width (half_width),
    .band_low   (band_low),
    .band_high  (band_high)
  );

  // overlap between muons of a crossing
  logic        participates;
  logic [29:0] centre_eta;

  for (genvar layer = 0; layer < 6; layer++) begin : g_eta
    assign centre_eta[5*layer +: 5] = window[10*layer+5 +: 5];
  end

  assign participates = stage_valid[4] && !stage_no_data[4];

  mic_extrap_overlap u_overlap (
    .clk        (core_clk),
    .rst        (core_rst_q),
    .gate_test  (scan_en),
    .frame      (stage_frame[4]),
    .valid      (participates),
    .slot       (stage_slot[4]),
    .centre_phi (centre_phi),
    .centre_eta (centre_eta),
    .parity     (crossing_parity),
    .ovl_valid  (ovl_valid),
    .ovl_parity (ovl_parity),
    .ovl_flags  (ovl_flags)
  );

  // lane bus output registers
  logic routed;

  assign routed = stage_valid[4] && !stage_no_data[4] && !stage_not_processed[4];

  always_ff @(posedge core_clk) begin
    if (core_rst_q) begin
      lane_valid <= 1'b0;
      lane_sector <= 4'd0;
      lane_id <= 2'd0;
      lane_no_data <= 1'b0;
      lane_not_processed <= 1'b0;
    end else begin
      lane_valid <= stage_valid[4];
      lane_sector <= routed ? (4'd1 << stage_data[4][5:4]) : 4'd0;
      lane_id <= routed ? stage_rank[4][1:0] : 2'd0;
      lane_no_data <= stage_valid[4] && stage_no_data[4];
      lane_not_processed <= stage_valid[4] && stage_not_processed[4];
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst_q) begin
      lane_xing <= 5'd0;
      lane_parity <= 1'b0;
      lane_slot <= 4'd0;
    end else if (stage_valid[4]) begin
      lane_xing <= stage_xing[4];
      lane_parity <= stage_parity[4];
      lane_slot <= stage_slot[4];
    end
  end

  logic lane_clk;

  mic_clock_gate u_lane_gate (
    .clk         (core_clk),
    .enable      (stage_valid[4]),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    lane_window <= window;
    lane_half_width <= half_width;
    lane_band_low <= band_low;
    lane_band_high <= band_high;
  end

  // test
  always_ff @(posedge core_clk) begin
    if (core_rst_q) begin
      test_bist_busy <= 1'b0;
    end else begin
      test_bist_busy <= bist_busy;
    end
  end

  // scan chains are inserted after synthesis
  assign scan_out = '0;

endmodule
