module mic_top_registers
  import mic_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst,

  // ring in from the pins, out to u_extrap
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  // ring return from u_sector3 to the pins
  input  logic        return_in_valid,
  input  logic [15:0] return_in_data,
  output logic        return_out_valid,
  output logic [15:0] return_out_data,

  input  logic        core_clk,
  input  logic        core_rst,

  // configuration on the core side
  output logic        cfg_ready,
  output logic [4:0]  mu_delay,
  output logic        bist_start,
  output logic        realign_request,

  // status and error events on the core side
  input  logic        frame_error,
  input  logic        muon_error,
  input  logic        aligned,
  input  logic        realign_pending,
  input  logic        applied,
  input  logic        bist_busy,
  input  logic        bist_done
);

  localparam logic [11:0] ADDR_NODE_ID = 12'h000;
  localparam logic [11:0] ADDR_COMMAND = 12'h001;
  localparam logic [11:0] ADDR_STATUS = 12'h002;
  localparam logic [11:0] ADDR_ERROR = 12'h004;
  localparam logic [11:0] ADDR_MU_DELAY = 12'h010;

  localparam int CFG_W = 7;
  localparam int STAT_W = 7;

  // ring node
  logic reg_write;
  logic [11:0] reg_addr;
  // registers here are at most five bits wide
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] reg_wdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] reg_rdata;

  mic_ring_node u_node (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .node_id        (NODE_TOP),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata)
  );

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      return_out_valid <= 1'b0;
      return_out_data <= 16'd0;
    end else begin
      return_out_valid <= return_in_valid;
      return_out_data <= return_in_data;
    end
  end

  // configuration transfer
  logic [CFG_W-1:0] ring_cfg;
  logic ring_done;
  // only the command bits of a delivered transfer are cleared
  /* verilator lint_off UNUSEDSIGNAL */
  logic [CFG_W-1:0] ring_sent;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [STAT_W-1:0] ring_stat;
  logic core_strobe;
  logic [CFG_W-1:0] core_cfg;
  logic [STAT_W-1:0] core_stat;

  mic_cfg_link #(
    .CFG_W      (CFG_W),
    .STAT_W     (STAT_W),
    .CFG_RENEW  (5),
    .STAT_RENEW (7'b0000100)
  ) u_link (
    .ring_clk    (ring_clk),
    .ring_rst    (ring_rst),
    .ring_cfg    (ring_cfg),
    .ring_done   (ring_done),
    .ring_sent   (ring_sent),
    .ring_stat   (ring_stat),
    .core_clk    (core_clk),
    .core_rst    (core_rst),
    .core_strobe (core_strobe),
    .core_cfg    (core_cfg),
    .core_ready  (cfg_ready),
    .core_stat   (core_stat)
  );

  // ring side registers
  logic [4:0] mu_delay_reg;
  logic [1:0] command;
  logic [1:0] error;
  logic write_mu_delay;
  logic write_command;
  logic write_error;

  assign write_mu_delay = reg_write && reg_addr == ADDR_MU_DELAY && reg_wdata[4:0] >= 5'd1 && reg_wdata[4:0] <= 5'd18;
  assign write_command = reg_write && reg_addr == ADDR_COMMAND;
  assign write_error = reg_write && reg_addr == ADDR_ERROR;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      mu_delay_reg <= 5'd1;
    end else if (write_mu_delay) begin
      mu_delay_reg <= reg_wdata[4:0];
    end
  end

  // a command stays in the transfer until a completed transfer has carried it
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      command <= 2'd0;
    end else begin
      command <= (command & ~(ring_done ? ring_sent[6:5] : 2'd0)) | (write_command ? reg_wdata[1:0] : 2'd0);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      error <= 2'd0;
    end else begin
      error <= (error & ~(write_error ? reg_wdata[1:0] : 2'd0)) | (ring_done ? ring_stat[1:0] : 2'd0);
    end
  end

  assign ring_cfg = {command, mu_delay_reg};

  always_comb begin
    case (reg_addr)
      ADDR_NODE_ID: reg_rdata = {13'd0, NODE_TOP};
      ADDR_STATUS: reg_rdata = {10'd0, ring_stat[6:5], 1'b0, ring_stat[4:2]};
      ADDR_ERROR: reg_rdata = {14'd0, error};
      ADDR_MU_DELAY: reg_rdata = {11'd0, mu_delay_reg};
      default: reg_rdata = 16'd0;
    endcase
  end

  // core side
  assign mu_delay = core_cfg[4:0];
  assign bist_start = core_strobe && core_cfg[5];
  assign realign_request = core_strobe && core_cfg[6];

  // error events gather until a transfer has been captured and are then held
  // in the status for one transfer, so that the ring side sees each once
  logic [1:0] error_events;
  logic [1:0] error_gathered;
  logic [1:0] error_sent;

  assign error_events = {muon_error, frame_error};

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      error_gathered <= 2'd0;
      error_sent <= 2'd0;
    end else if (core_strobe) begin
      error_gathered <= 2'd0;
      error_sent <= error_gathered | error_events;
    end else begin
      error_gathered <= error_gathered | error_events;
    end
  end

  assign core_stat = {realign_pending, aligned, applied, bist_busy, bist_done, error_sent};

endmodule
