module mic_sector_config
  import mic_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 ring_clk,
  input  logic                 core_rst,
  input  logic                 ring_rst,
  input  logic [1:0]           sector_id,
  input  logic                 frame,

  // register ring
  input  logic                 ring_in_valid,
  input  logic [15:0]          ring_in_data,
  output logic                 ring_out_valid,
  output logic [15:0]          ring_out_data,

  // active configuration
  output logic                 cfg_ready,
  output logic [SUM_W-1:0]     iso_threshold,
  output logic [2:0]           mip_min_layers,

  // BIST
  input  logic [BANKS-1:0]     bist_fail,
  output logic [BIST_OP_W-1:0] bist_op,
  output logic                 bist_start,
  output logic                 lane_hold,
  output logic                 test_bist_busy
);

  // transfer fields
  localparam int CFG_W = 28;
  localparam int CFG_BIST = 27;
  localparam int STAT_W = 15;
  localparam int STAT_DONE = 12;
  localparam int STAT_BUSY = 13;
  localparam int STAT_READY = 14;

  // register addresses
  localparam logic [11:0] ADDR_NODE_ID = 12'h000;
  localparam logic [11:0] ADDR_COMMAND = 12'h001;
  localparam logic [11:0] ADDR_STATUS = 12'h002;
  localparam logic [11:0] ADDR_BIST_FAIL = 12'h003;
  localparam logic [11:0] ADDR_ISO_LO = 12'h030;
  localparam logic [11:0] ADDR_ISO_HI = 12'h031;
  localparam logic [11:0] ADDR_MIP = 12'h032;

  // ring node
  logic [2:0]  node_id;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [15:0] reg_wdata;
  logic [15:0] reg_rdata;

  assign node_id = NODE_SECTOR0 + 3'(sector_id);

  mic_ring_node u_node (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .node_id        (node_id),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata)
  );

  // ring registers
  logic [15:0]       iso_low;
  logic [7:0]        iso_high;
  logic [2:0]        mip_min;
  logic              bist_request;
  logic              ring_done;
  logic [CFG_W-1:0]  ring_sent;
  logic [STAT_W-1:0] ring_stat;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      iso_low <= 16'h0400;
      iso_high <= 8'h00;
      mip_min <= 3'd4;
    end else if (reg_write) begin
      case (reg_addr)
        ADDR_ISO_LO: iso_low <= reg_wdata;
        ADDR_ISO_HI: iso_high <= reg_wdata[7:0];
        ADDR_MIP: mip_min <= reg_wdata[2:0];
        default: ;
      endcase
    end
  end

  // bist_start stays in the transfer until a transfer that carried it is
  // acknowledged, so the core side sees it in exactly one capture
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      bist_request <= 1'b0;
    end else if (reg_write && reg_addr == ADDR_COMMAND && reg_wdata[0]) begin
      bist_request <= 1'b1;
    end else if (ring_done && ring_sent[CFG_BIST]) begin
      bist_request <= 1'b0;
    end
  end

  always_comb begin
    case (reg_addr)
      ADDR_NODE_ID: reg_rdata = 16'(node_id);
      ADDR_STATUS: reg_rdata = 16'({ring_stat[STAT_READY], ring_stat[STAT_BUSY], ring_stat[STAT_DONE]});
      ADDR_BIST_FAIL: reg_rdata = 16'(ring_stat[BANKS-1:0]);
      ADDR_ISO_LO: reg_rdata = iso_low;
      ADDR_ISO_HI: reg_rdata = 16'(iso_high);
      ADDR_MIP: reg_rdata = 16'(mip_min);
      default: reg_rdata = 16'h0000;
    endcase
  end

  // transfer to the core side
  logic              core_strobe;
  logic [CFG_W-1:0]  core_cfg;
  logic              core_ready;
  logic [STAT_W-1:0] core_stat;

  mic_cfg_link #(
    .CFG_W      (CFG_W),
    .STAT_W     (STAT_W),
    .CFG_RENEW  (CFG_BIST),
    .STAT_RENEW (STAT_W'((1 << (STAT_DONE + 1)) - 1))
  ) u_link (
    .ring_clk    (ring_clk),
    .ring_rst    (ring_rst),
    .ring_cfg    ({bist_request, mip_min, iso_high, iso_low}),
    .ring_done   (ring_done),
    .ring_sent   (ring_sent),
    .ring_stat   (ring_stat),
    .core_clk    (core_clk),
    .core_rst    (core_rst),
    .core_strobe (core_strobe),
    .core_cfg    (core_cfg),
    .core_ready  (core_ready),
    .core_stat   (core_stat)
  );

  // settings apply at the next frame
  logic applied;

  always_ff @(posedge core_clk) begin
    if (core_rst || !core_ready) begin
      applied <= 1'b0;
    end else if (frame) begin
      applied <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      iso_threshold <= '0;
      mip_min_layers <= 3'd0;
    end else if (core_ready && frame) begin
      iso_threshold <= core_cfg[SUM_W-1:0];
      mip_min_layers <= core_cfg[26:24];
    end
  end

  assign cfg_ready = applied && core_ready;

  // memory BIST
  logic bist_busy;
  logic bist_done;

  assign bist_start = core_strobe && core_cfg[CFG_BIST];
  assign lane_hold = bist_start || bist_busy;

  mic_bist_ctrl u_bist (
    .clk   (core_clk),
    .rst   (core_rst),
    .start (bist_start),
    .op    (bist_op),
    .busy  (bist_busy),
    .done  (bist_done)
  );

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      test_bist_busy <= 1'b0;
    end else begin
      test_bist_busy <= bist_busy;
    end
  end

  assign core_stat = {cfg_ready, bist_busy, bist_done, bist_fail};

endmodule
