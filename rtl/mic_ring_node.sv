module mic_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic [2:0]  node_id,

  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  // register access of this node
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [15:0] reg_wdata,
  input  logic [15:0] reg_rdata
);
endmodule
