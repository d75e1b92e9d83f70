module mic_ring_node
  import mic_pkg::*;
(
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

  // header or data word
  logic data_phase;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      data_phase <= 1'b0;
    end else if (ring_in_valid) begin
      data_phase <= !data_phase;
    end
  end

  // header decode
  logic header;
  logic header_read;
  logic [2:0] header_node;
  logic read_hit;
  logic write_hit;

  assign header = ring_in_valid && !data_phase;
  assign header_read = ring_in_data[15];
  assign header_node = ring_in_data[14:12];
  assign read_hit = header_read && (header_node == node_id);
  assign write_hit = !header_read && (header_node == node_id || header_node == NODE_ALL);

  logic read_pending;
  logic write_pending;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      read_pending <= 1'b0;
      write_pending <= 1'b0;
    end else if (header) begin
      read_pending <= read_hit;
      write_pending <= write_hit;
    end else if (ring_in_valid) begin
      read_pending <= 1'b0;
      write_pending <= 1'b0;
    end
  end

  // the address stays until the next header of this node, so reg_rdata is
  // ready when the data word arrives and still valid with reg_write
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      reg_addr <= 12'd0;
    end else if (header && (read_hit || write_hit)) begin
      reg_addr <= ring_in_data[11:0];
    end
  end

  // register write
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      reg_write <= 1'b0;
    end else begin
      reg_write <= ring_in_valid && data_phase && write_pending;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_in_valid && data_phase && write_pending) begin
      reg_wdata <= ring_in_data;
    end
  end

  // word forwarding, with read data in place of the data word
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 16'd0;
    end else begin
      ring_out_valid <= ring_in_valid;
      if (ring_in_valid && data_phase && read_pending) begin
        ring_out_data <= reg_rdata;
      end else begin
        ring_out_data <= ring_in_data;
      end
    end
  end

endmodule
