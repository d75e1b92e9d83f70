module mic_sram
  import mic_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  // function
  input  logic                 ce,
  input  logic                 we,
  input  logic [7:0]           addr,
  input  logic [127:0]         wdata,
  output logic [127:0]         rdata,

  // BIST
  input  logic [BIST_OP_W-1:0] bist_op,
  output logic                 bist_fail
);
endmodule
