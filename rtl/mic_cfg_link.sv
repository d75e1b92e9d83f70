module mic_cfg_link #(
  parameter int CFG_W = 16,
  parameter int STAT_W = 16,
  // a command bit of the transfer that renews status bits, and those bits
  parameter int CFG_RENEW = 0,
  parameter logic [STAT_W-1:0] STAT_RENEW = '0
) (
  // ring side
  input  logic              ring_clk,
  input  logic              ring_rst,
  input  logic [CFG_W-1:0]  ring_cfg,
  output logic              ring_done,
  output logic [CFG_W-1:0]  ring_sent,
  output logic [STAT_W-1:0] ring_stat,

  // core side
  input  logic              core_clk,
  input  logic              core_rst,
  output logic              core_strobe,
  output logic [CFG_W-1:0]  core_cfg,
  output logic              core_ready,
  input  logic [STAT_W-1:0] core_stat
);

  logic request;
  logic acknowledge;
  logic request_core;
  logic acknowledge_ring;
  logic ring_rst_core;
  logic [CFG_W-1:0] snapshot;
  logic [STAT_W-1:0] status_hold;

  // ring side
  mic_sync u_sync_acknowledge (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (acknowledge),
    .q   (acknowledge_ring)
  );

  // a new transfer waits one cycle after ring_done, so that one-shot bits
  // cleared on ring_done are out of the next snapshot even when a core
  // reset has already dropped the acknowledge
  logic start;

  assign start = !request && !acknowledge_ring && !ring_done;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      request <= 1'b0;
      ring_done <= 1'b0;
    end else begin
      ring_done <= 1'b0;
      if (start) begin
        request <= 1'b1;
      end else if (request && acknowledge_ring) begin
        request <= 1'b0;
        ring_done <= 1'b1;
      end
    end
  end

  // the snapshot is held from the request until the acknowledge has fallen
  always_ff @(posedge ring_clk) begin
    if (!ring_rst && start) begin
      snapshot <= ring_cfg;
    end
  end

  assign ring_sent = snapshot;

  logic [STAT_W-1:0] status_copy;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      status_copy <= '0;
    end else if (request && acknowledge_ring) begin
      status_copy <= status_hold;
    end
  end

  // renewed status bits
  // A transfer samples the core side's status in the cycle before the core side acts on the
  // command that it carries. From the command's write until the transfer after the one that
  // carried it has returned, the renewed bits therefore read 0 instead of the previous values.
  logic renew_pending;
  logic renew_carried;
  logic renew_awaited;
  logic renew_fresh;

  assign renew_pending = ring_cfg[CFG_RENEW];

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      renew_carried <= 1'b0;
      renew_awaited <= 1'b0;
      renew_fresh <= 1'b0;
    end else if (start) begin
      renew_carried <= renew_pending;
      renew_fresh <= renew_awaited;
    end else if (request && acknowledge_ring) begin
      renew_awaited <= renew_carried || (renew_awaited && !renew_fresh);
    end
  end

  assign ring_stat = status_copy & ~((renew_pending || renew_carried || renew_awaited) ? STAT_RENEW : '0);

  // core side
  mic_sync u_sync_request (
    .clk (core_clk),
    .rst (core_rst),
    .d   (request),
    .q   (request_core)
  );

  mic_sync u_sync_ring_rst (
    .clk (core_clk),
    .rst (core_rst),
    .d   (ring_rst),
    .q   (ring_rst_core)
  );

  logic capture;

  assign capture = request_core && !acknowledge;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      acknowledge <= 1'b0;
      core_strobe <= 1'b0;
    end else begin
      core_strobe <= capture;
      if (capture) begin
        acknowledge <= 1'b1;
      end else if (!request_core) begin
        acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      core_cfg <= '0;
    end else if (capture) begin
      core_cfg <= snapshot;
    end
  end

  always_ff @(posedge core_clk) begin
    if (capture) begin
      status_hold <= core_stat;
    end
  end

  // ready from the first transfer captured after both resets have ended
  always_ff @(posedge core_clk) begin
    if (core_rst || ring_rst_core) begin
      core_ready <= 1'b0;
    end else if (capture) begin
      core_ready <= 1'b1;
    end
  end

  // handshake order
  always_ff @(posedge core_clk) begin
    if (!core_rst && core_strobe) begin
      one_capture_per_request: assert (acknowledge && !capture);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst && ring_done) begin
      request_dropped_at_done: assert (!request && !start);
    end
  end

endmodule
