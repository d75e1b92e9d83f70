module mic_sync (
  input  logic clk,
  input  logic rst,
  input  logic d,
  output logic q
);
endmodule
