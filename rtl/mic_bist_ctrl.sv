module mic_bist_ctrl
  import mic_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 start,
  output logic [BIST_OP_W-1:0] op,
  output logic                 busy,
  output logic                 done
);
endmodule
