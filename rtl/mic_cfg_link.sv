module mic_cfg_link #(
  parameter int CFG_W = 16,
  parameter int STAT_W = 16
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
endmodule
