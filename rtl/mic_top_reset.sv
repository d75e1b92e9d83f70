module mic_top_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst,
  output logic rst_partition
);

  logic synchronized;
  logic [1:0] stage;

  mic_reset_sync u_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (synchronized)
  );

  // two distribution flops, the same depth to every partition and to the top
  // The partitions take the first stage and register it beside their reset pins, so that no
  // partition reset path crosses the strip and a tree inside the partition in one cycle.
  always_ff @(posedge clk) begin
    stage <= {stage[0], synchronized};
  end

  assign rst = stage[1];
  assign rst_partition = stage[0];

endmodule
